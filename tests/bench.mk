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

.PHONY: bench bench-rf24 bench-rf40 bench-fourstate bench-reset-fails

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
# its reset or come out of it low.
BENCH_BAD_DIR := $(BENCH_DIR)/bad
BENCH_BAD_CASES := core_reset_access-write_at_reset core_reset_access-write_stops core_reset_access-address_kept \
	ctl_reset_access-holds_kept core_reset_access-always_dropped core_reset_access-always_done \
	ctl_reset_access-always_dropped ctl_reset_access-always_done

bench-reset-fails: $(BENCH_DIR)/rtl/obj/V$(BENCH_TOP) $(BENCH_DIR)/readies/obj/V$(BENCH_TOP) \
		$(BENCH_DIR)/late-readies/obj/V$(BENCH_TOP)
	rm -rf $(BENCH_BAD_DIR)/cases && mkdir -p $(BENCH_BAD_DIR)/cases
	python3 -c 'import sys; sys.path.insert(0, "tests/cases"); import generate; \
		generate.reset_access_variants("$(BENCH_BAD_DIR)/cases")'
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_BAD_DIR)/logs $(BENCH_PERIOD_NS) \
		"$(addprefix ../../$(BENCH_BAD_DIR)/cases/,$(BENCH_BAD_CASES))" $(BENCH_DIR)/rtl/obj/V$(BENCH_TOP)
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/readies/logs $(BENCH_PERIOD_NS) "ctl_reset_access" \
		$(BENCH_DIR)/readies/obj/V$(BENCH_TOP)
	BENCH_EXPECT=fail $(BENCH_RUN) $(BENCH_DIR)/late-readies/logs $(BENCH_PERIOD_NS) "ctl_reset_access" \
		$(BENCH_DIR)/late-readies/obj/V$(BENCH_TOP)

# file lists
.SECONDARY: $(BENCH_DIR)/rf24/files.f $(BENCH_DIR)/rf40/files.f $(BENCH_DIR)/readies/files.f \
	$(BENCH_DIR)/late-readies/files.f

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
