# Testbench runs of bdm, one per case folder, from the repository root

BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

BENCH_DIR := build/bench
BENCH_TOP := bdm_tb
BENCH_FILES := $(sort $(wildcard tests/bdm_tb*.sv))
BENCH_MODELS := $(sort $(wildcard tests/models/*.v))
BENCH_RTL := $(shell cat rtl/files.f 2>/dev/null)
BENCH_CASES ?= $(sort $(patsubst tests/cases/%/events.hex,%,$(wildcard tests/cases/*/events.hex)))
BENCH_PERIOD_NS := 1.0
BENCH_SEED := 1
BENCH_THREADS := 3
BENCH_RUN := tests/bench/run_cases.sh

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(BENCH_TOP) -j $(BENCH_THREADS)

-include tools/sim.mk

.PHONY: bench bench-rf24 bench-rf40 bench-fourstate bench-reset-fails bench-runner-fails bench-mutant-fails

bench: $(BENCH_DIR)/rtl/obj/V$(BENCH_TOP)
	$(BENCH_RUN) $(BENCH_DIR)/rtl/logs $(BENCH_PERIOD_NS) "$(BENCH_CASES)" $<

bench-rf24: $(BENCH_DIR)/rf24/obj/V$(BENCH_TOP)
	$(BENCH_RUN) $(BENCH_DIR)/rf24/logs $(BENCH_PERIOD_NS) "$(BENCH_CASES)" $<

bench-rf40: $(BENCH_DIR)/rf40/obj/V$(BENCH_TOP)
	$(BENCH_RUN) $(BENCH_DIR)/rf40/logs $(BENCH_PERIOD_NS) "$(BENCH_CASES)" $<

# The simulator compiles the sources at the start of every run.
bench-fourstate: $(BENCH_DIR)/fourstate/files.f
	@test -n '$(BENCH_SIM_COMMAND)' || { echo "bench: tools/sim.mk gives no simulator command"; exit 1; }
	$(BENCH_RUN) $(BENCH_DIR)/fourstate/logs $(BENCH_PERIOD_NS) "$(BENCH_CASES)" \
		$(call BENCH_SIM_COMMAND,$<,$(BENCH_TOP),$(BENCH_SEED),$(BENCH_DIR)/fourstate/cache)

# The reset-access runs must fail on bad inputs: expected data from a model that moves the reset
# edge by one or writes a second word or keeps the window halves over a control reset, read-backs
# that allow only one outcome of a cut write, and a control block whose readies are not cut by
# its reset or come out of it low. core_reset_window must fail on a core reset indication held
# longer and on a control block that forgets the indication seen at the taking edge, each on the
# check that the other answer was due.
BENCH_BAD_DIR := $(BENCH_DIR)/bad
BENCH_BAD_CASES := core_reset_access-write_at_reset core_reset_access-write_stops core_reset_access-address_kept \
	ctl_reset_access-holds_kept core_reset_access-always_dropped core_reset_access-always_done \
	ctl_reset_access-always_dropped ctl_reset_access-always_done

bench-reset-fails: $(BENCH_DIR)/rtl/obj/V$(BENCH_TOP) $(BENCH_DIR)/readies/obj/V$(BENCH_TOP) \
		$(BENCH_DIR)/late-readies/obj/V$(BENCH_TOP) $(BENCH_DIR)/long-indication/obj/V$(BENCH_TOP) \
		$(BENCH_DIR)/no-reset-last/obj/V$(BENCH_TOP)
	rm -rf $(BENCH_BAD_DIR)/cases && mkdir -p $(BENCH_BAD_DIR)/cases
	python3 -c 'import sys; sys.path.insert(0, "tests/cases"); import generate; \
		generate.reset_access_variants("$(BENCH_BAD_DIR)/cases")'
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_BAD_DIR)/logs $(BENCH_PERIOD_NS) \
		"$(addprefix ../../$(BENCH_BAD_DIR)/cases/,$(BENCH_BAD_CASES))" $(BENCH_DIR)/rtl/obj/V$(BENCH_TOP)
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/readies/logs $(BENCH_PERIOD_NS) "ctl_reset_access" \
		$(BENCH_DIR)/readies/obj/V$(BENCH_TOP)
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/late-readies/logs $(BENCH_PERIOD_NS) "ctl_reset_access" \
		$(BENCH_DIR)/late-readies/obj/V$(BENCH_TOP)
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/long-indication/logs $(BENCH_PERIOD_NS) "core_reset_window" \
		$(BENCH_DIR)/long-indication/obj/V$(BENCH_TOP)
	grep -q 'answered SLVERR, expected OKAY' $(BENCH_DIR)/long-indication/logs/core_reset_window.log
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/no-reset-last/logs $(BENCH_PERIOD_NS) "core_reset_window" \
		$(BENCH_DIR)/no-reset-last/obj/V$(BENCH_TOP)
	grep -q 'answered OKAY, expected SLVERR' $(BENCH_DIR)/no-reset-last/logs/core_reset_window.log

# A simulator reports a failed assertion and still lets the bench print BENCH PASS; the run must
# count as failed on its exit status alone.
bench-runner-fails:
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/runner/logs $(BENCH_PERIOD_NS) "workload" \
		sh -c 'echo "Error: assertion failed"; echo "BENCH PASS"; exit 1' run

# One-line mutants of the RTL that a listed run must catch, each on the check named in the grep. The
# queue mutant writes the second of two records that join a queue at one edge one position low.
bench-mutant-fails: $(BENCH_DIR)/queue-second/obj/V$(BENCH_TOP)
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/queue-second/logs $(BENCH_PERIOD_NS) "aborts" $<
	grep -q 'BENCH FAIL at cycle [0-9]*: channel 6 word 41: received' $(BENCH_DIR)/queue-second/logs/aborts.log

# file lists
.SECONDARY: $(BENCH_DIR)/rf24/files.f $(BENCH_DIR)/rf40/files.f $(BENCH_DIR)/readies/files.f \
	$(BENCH_DIR)/late-readies/files.f $(BENCH_DIR)/long-indication/files.f $(BENCH_DIR)/no-reset-last/files.f \
	$(BENCH_DIR)/queue-second/files.f

$(BENCH_DIR)/rtl/files.f: rtl/files.f
	mkdir -p $(@D)
	cp $< $@

# The bench cannot set parameters, so these variants build from a copy of the top with another default.
$(BENCH_DIR)/rf%/files.f: rtl/files.f rtl/bdm.sv
	mkdir -p $(@D)
	test "$$(grep -cE 'RF_ENTRIES[[:space:]]*=[[:space:]]*[0-9]+' rtl/bdm.sv)" = 1 || \
		{ echo "bench: rtl/bdm.sv must set the RF_ENTRIES default exactly once"; exit 1; }
	sed -E 's/(RF_ENTRIES[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' rtl/bdm.sv > $(@D)/bdm.sv
	grep -qE 'RF_ENTRIES[[:space:]]*=[[:space:]]*$*\b' $(@D)/bdm.sv
	sed 's#^rtl/bdm\.sv$$#$(@D)/bdm.sv#' $< > $@
	grep -qx '$(@D)/bdm.sv' $@

# a copy of the control block whose AXI4-Lite readies ignore the synchronized reset
$(BENCH_DIR)/readies/files.f: rtl/files.f rtl/bdm_cfg.sv
	mkdir -p $(@D)
	sed -E 's/^(  assign axil_(aw|w|ar)ready = [a-z_]+) && rst_n;/\1;/' rtl/bdm_cfg.sv > $(@D)/bdm_cfg.sv
	test "$$(grep -cE '^  assign axil_(aw|w|ar)ready = [a-z_]+;' $(@D)/bdm_cfg.sv)" = 3
	sed 's#^rtl/bdm_cfg\.sv$$#$(@D)/bdm_cfg.sv#' $< > $@
	grep -qx '$(@D)/bdm_cfg.sv' $@

# a copy whose readies come out of the reset low, so the first transfer waits one ctl_clk edge
$(BENCH_DIR)/late-readies/files.f: rtl/files.f rtl/bdm_cfg.sv
	mkdir -p $(@D)
	sed -E "s/^(      (aw|w|ar)_ready_reg <= )1'b1;/\11'b0;/" rtl/bdm_cfg.sv > $(@D)/bdm_cfg.sv
	test "$$(grep -cE "^      (aw|w|ar)_ready_reg <= 1'b0;" $(@D)/bdm_cfg.sv)" = 3
	sed 's#^rtl/bdm_cfg\.sv$$#$(@D)/bdm_cfg.sv#' $< > $@
	grep -qx '$(@D)/bdm_cfg.sv' $@

# A copy whose core reset indication stays high for six core_clk edges after the reset, not three.
# Nine would already refuse the first firmware write after power-up.
$(BENCH_DIR)/long-indication/files.f: rtl/files.f rtl/bdm_window.sv
	mkdir -p $(@D)
	sed -E "s/logic \[1:0\] reset_tail;/logic [2:0] reset_tail;/; s/reset_tail <= 2'd3;/reset_tail <= 3'd6;/; \
		s/reset_tail != 2'd0/reset_tail != 3'd0/; s/reset_tail - 2'd1/reset_tail - 3'd1/" rtl/bdm_window.sv > $(@D)/bdm_window.sv
	test "$$(grep -cE "logic \[2:0\] reset_tail|reset_tail.*3'd[016]" $(@D)/bdm_window.sv)" = 5
	sed 's#^rtl/bdm_window\.sv$$#$(@D)/bdm_window.sv#' $< > $@
	grep -qx '$(@D)/bdm_window.sv' $@

# a copy whose control block keeps no indication from the edge that takes an access
$(BENCH_DIR)/no-reset-last/files.f: rtl/files.f rtl/bdm_cfg.sv
	mkdir -p $(@D)
	sed -E "s/^(      reset_last <= )core_in_reset;/\11'b0;/" rtl/bdm_cfg.sv > $(@D)/bdm_cfg.sv
	test "$$(grep -c "^      reset_last <= 1'b0;" $(@D)/bdm_cfg.sv)" = 2
	sed 's#^rtl/bdm_cfg\.sv$$#$(@D)/bdm_cfg.sv#' $< > $@
	grep -qx '$(@D)/bdm_cfg.sv' $@

# a copy of the span queue that puts the second joining record at the first one's position
$(BENCH_DIR)/queue-second/files.f: rtl/files.f rtl/bdm_sched_queue.sv
	mkdir -p $(@D)
	sed "s/if (take_second \&\& base + 3'd1 == 3'(i)) begin/if (take_second \&\& base + 3'd0 == 3'(i)) begin/" \
		rtl/bdm_sched_queue.sv > $(@D)/bdm_sched_queue.sv
	test "$$(diff rtl/bdm_sched_queue.sv $(@D)/bdm_sched_queue.sv | grep -c "^> .*base + 3'd0 == 3'(i)")" = 1
	sed 's#^rtl/bdm_sched_queue\.sv$$#$(@D)/bdm_sched_queue.sv#' $< > $@
	grep -qx '$(@D)/bdm_sched_queue.sv' $@

$(BENCH_DIR)/fourstate/files.f: rtl/files.f $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(@D)
	cat rtl/files.f > $@
	printf '%s\n' $(BENCH_MODELS) $(BENCH_FILES) >> $@

# one build per variant
$(BENCH_DIR)/%/obj/V$(BENCH_TOP): $(BENCH_DIR)/%/files.f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) -Mdir $(@D) -f $< $(BENCH_MODELS) $(BENCH_FILES) > $(@D)/../build.log 2>&1 || \
		{ tail -n 40 $(@D)/../build.log; exit 1; }

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
