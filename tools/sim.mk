# Four-state simulator for the testbench runs
# $(call BENCH_SIM_COMMAND,FILE_LIST,TOP,SEED,CACHE_DIR) compiles and runs in one call, plusargs follow.

BENCH_SIM_COMMAND = poppy sim --timescale 1ns/1ps --cache $(4) -f $(1) --top $(2) --seed $(3)
