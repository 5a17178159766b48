# Four-state simulator for the project checks: X after reset on the RTL, scan shift on the netlist
# $(call CHECK_SIM,CACHE_DIR,TOP) compiles the sources and options that follow it and runs them in
# one call; it exits non-zero on $error.

CHECK_SIM = poppy sim --timescale 1ns/1ps --cache $(1) --top $(2)

# gate level: zero delay, the cells' timing blocks left out
CHECK_SIM_GATES := -nospecify

# $(call CHECK_SIM_DEFINE,NAME=VALUE)
CHECK_SIM_DEFINE = +define+$(1)
