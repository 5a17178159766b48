# Where the cells and the power of a signed-off layout go: hold and repair buffers, power by group,
# leakage at SS, clock gating and SRAM use. RECOVERY_FLOW is the layout's build folder and
# RECOVERY_SIGNOFF its sign-off run; R10=DIR takes both from a release build folder DIR (the one that
# holds flow/ and signoff/). Tables go to RECOVERY_OUT.

RECOVERY_FLOW ?= $(if $(R10),$(R10)/flow,build/flow)
RECOVERY_SIGNOFF ?= $(if $(R10),$(R10)/signoff/bdm,build/signoff/bdm)
RECOVERY_OUT ?= build/recovery
RECOVERY_JOBS ?= 4

RECOVERY_DEF := $(RECOVERY_FLOW)/final/bdm.def
RECOVERY_DB := $(RECOVERY_FLOW)/final/bdm.odb
RECOVERY_PLATFORM := $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
RECOVERY_VTS := $(or $(FINAL_VTS),LVT SLVT RVT)
RECOVERY_LIB := scripts/recovery/layout.py
RECOVERY_PNR = env PLATFORM_DIR=$(RECOVERY_PLATFORM) FLOW_VTS="$(RECOVERY_VTS)" FLOW_THREADS=1 \
    FLOW_SDC=constraints/bdm_func.sdc FLOW_TOP=bdm FLOW_IN=$(RECOVERY_DB) $(PNR_RUN)

# $(call RECOVERY_LOG,LOG,COMMAND) runs COMMAND into LOG and fails with its tail.
RECOVERY_LOG = ( $(2) > $(1) 2>&1 || { grep -v 'STA-1212' $(1) | tail -20; echo "recovery: failed, see $(1)"; exit 1; } )

.PHONY: recovery recovery-inputs recovery-hold recovery-stages

recovery: recovery-hold recovery-stages

recovery-inputs:
	@for file in $(RECOVERY_DEF) $(RECOVERY_DB) $(RECOVERY_SIGNOFF)/report.json; do \
	    test -f $$file || { echo "recovery: $$file is missing"; exit 1; }; done

# hold buffers by endpoint class and stage
$(RECOVERY_OUT)/hold_classes.rst: $(RECOVERY_DEF) scripts/recovery/hold_classes.py $(RECOVERY_LIB) | recovery-inputs
	@mkdir -p $(@D)
	python3 scripts/recovery/hold_classes.py $(RECOVERY_FLOW) $(RECOVERY_PLATFORM) $(@D) > /dev/null

$(RECOVERY_OUT)/hold_%.buffers $(RECOVERY_OUT)/hold_%.endpoints: $(RECOVERY_OUT)/hold_classes.rst ;

# Hold slack of every endpoint at one corner, after the buffers of one class are taken out (none: the
# layout as it is). The nets that a removal joins are estimated from the placement, every other net
# keeps sign-off's extracted parasitics.
HOLD_TAGS := none scan sram data port mixed
HOLD_SPEF_slow := SS
HOLD_SPEF_fast := FF
hold_tag = $(firstword $(subst _, ,$(1)))
hold_corner = $(lastword $(subst _, ,$(1)))

$(RECOVERY_OUT)/hold/none_%.tsv: $(RECOVERY_DB) scripts/recovery/hold_slack.tcl | recovery-inputs
	@mkdir -p $(@D)
	@echo "hold slack, $*, layout as built"
	@$(call RECOVERY_LOG,$(basename $@).log,env FLOW_CORNERS=$* HOLD_REMOVE= HOLD_SCAN_EN=free \
	    HOLD_SPEF=$(RECOVERY_SIGNOFF)/parasitics/$(HOLD_SPEF_$*).spef HOLD_OUT=$@ $(RECOVERY_PNR) scripts/recovery/hold_slack.tcl)

$(RECOVERY_OUT)/hold/%.tsv: $(RECOVERY_OUT)/hold_classes.rst scripts/recovery/hold_slack.tcl scripts/recovery/spef_without.py
	@mkdir -p $(@D)
	@echo "hold slack, $(call hold_corner,$*), without the $(call hold_tag,$*) class"
	@if [ ! -s $(RECOVERY_OUT)/hold_$(call hold_tag,$*).buffers ]; then printf 'endpoint\tslack_ps\n' > $@; exit 0; fi; \
	    python3 scripts/recovery/spef_without.py $(RECOVERY_DEF) $(RECOVERY_PLATFORM) $(RECOVERY_OUT)/hold_$(call hold_tag,$*).buffers \
	        $(RECOVERY_SIGNOFF)/parasitics/$(HOLD_SPEF_$(call hold_corner,$*)).spef $(basename $@).spef && \
	    $(call RECOVERY_LOG,$(basename $@).log,env FLOW_CORNERS=$(call hold_corner,$*) HOLD_REMOVE=$(RECOVERY_OUT)/hold_$(call hold_tag,$*).buffers \
	        HOLD_SCAN_EN=free HOLD_SPEF=$(basename $@).spef HOLD_OUT=$@ $(RECOVERY_PNR) scripts/recovery/hold_slack.tcl); \
	    status=$$?; rm -f $(basename $@).spef; exit $$status

# The same sessions with the buffers left in and only their nets estimated show the error of the
# estimates at each class's endpoints.
$(RECOVERY_OUT)/hold/estimated_%.tsv: $(RECOVERY_OUT)/hold_classes.rst scripts/recovery/hold_slack.tcl scripts/recovery/spef_without.py
	@mkdir -p $(@D)
	@echo "hold slack, $(call hold_corner,$*), nets of the $(call hold_tag,$*) class estimated"
	@if [ ! -s $(RECOVERY_OUT)/hold_$(call hold_tag,$*).buffers ]; then printf 'endpoint\tslack_ps\n' > $@; exit 0; fi; \
	    python3 scripts/recovery/spef_without.py $(RECOVERY_DEF) $(RECOVERY_PLATFORM) $(RECOVERY_OUT)/hold_$(call hold_tag,$*).buffers \
	        $(RECOVERY_SIGNOFF)/parasitics/$(HOLD_SPEF_$(call hold_corner,$*)).spef $(basename $@).spef && \
	    $(call RECOVERY_LOG,$(basename $@).log,env FLOW_CORNERS=$(call hold_corner,$*) HOLD_REMOVE= \
	        HOLD_SCAN_EN=free HOLD_SPEF=$(basename $@).spef HOLD_OUT=$@ $(RECOVERY_PNR) scripts/recovery/hold_slack.tcl); \
	    status=$$?; rm -f $(basename $@).spef; exit $$status

HOLD_RESULTS := $(foreach tag,$(HOLD_TAGS),$(foreach corner,slow fast,$(RECOVERY_OUT)/hold/$(tag)_$(corner).tsv \
    $(if $(filter none,$(tag)),,$(RECOVERY_OUT)/hold/estimated_$(tag)_$(corner).tsv)))

$(RECOVERY_OUT)/hold_slack.rst: $(HOLD_RESULTS) scripts/recovery/hold_table.py
	python3 scripts/recovery/hold_table.py $(RECOVERY_OUT) > /dev/null

recovery-hold: $(RECOVERY_OUT)/hold_classes.rst $(RECOVERY_OUT)/hold_slack.rst
	@cat $^

# repair buffers and resized cells by stage
$(RECOVERY_OUT)/stages.rst: $(RECOVERY_DEF) scripts/recovery/stages.py $(RECOVERY_LIB) | recovery-inputs
	@mkdir -p $(@D)
	python3 scripts/recovery/stages.py $(RECOVERY_FLOW) $(@D) > /dev/null

recovery-stages: $(RECOVERY_OUT)/stages.rst
	@cat $<

# Leakage of every instance at SS, in the same set-up as make leakage, and power by group: TT on the
# workload from sign-off's instance table, SS leakage by threshold
$(RECOVERY_OUT)/leakage_slow.tsv: $(RECOVERY_DB) scripts/recovery/leakage_cells.tcl | recovery-inputs
	@mkdir -p $(@D)
	@$(call RECOVERY_LOG,$(basename $@).log,env FLOW_CORNERS=slow LEAKAGE_OUT=$@ $(RECOVERY_PNR) scripts/recovery/leakage_cells.tcl)
	@grep '^leakage' $(basename $@).log

$(RECOVERY_OUT)/power.rst: $(RECOVERY_OUT)/leakage_slow.tsv $(RECOVERY_SIGNOFF)/power/instances.tsv \
    scripts/recovery/power_groups.py $(RECOVERY_LIB) signoff/bdm.limits.toml
	python3 scripts/recovery/power_groups.py $(RECOVERY_DEF) $(RECOVERY_PLATFORM) $(RECOVERY_SIGNOFF) \
	    signoff/bdm.limits.toml $< $(@D) > /dev/null

.PHONY: recovery-power
recovery: recovery-power
recovery-power: $(RECOVERY_OUT)/power.rst
	@cat $<

# registers behind clock gates and each gate's enable duty on the workload
$(RECOVERY_OUT)/clock_gating.rst: $(RECOVERY_DEF) $(RECOVERY_SIGNOFF)/power/instances.tsv scripts/recovery/clock_gating.py \
    scripts/recovery/power_groups.py $(RECOVERY_LIB) | recovery-inputs
	@mkdir -p $(@D)
	python3 scripts/recovery/clock_gating.py $(RECOVERY_DEF) $(RECOVERY_PLATFORM) $(RECOVERY_SIGNOFF) $(@D) > /dev/null

.PHONY: recovery-gating
recovery: recovery-gating
recovery-gating: $(RECOVERY_OUT)/clock_gating.rst
	@cat $<

# SRAM use on the workload, from the RTL bench run with tests/sram_use.sv bound in, and how sign-off's
# SRAM power is formed
RECOVERY_SIM := $(RECOVERY_OUT)/sram_use
RECOVERY_CASE ?= workload

$(RECOVERY_SIM)/obj/V$(BENCH_TOP): rtl/files.f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tests/sram_use.sv
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) -Mdir $(@D) -f rtl/files.f $(BENCH_MODELS) $(BENCH_FILES) tests/sram_use.sv \
	    > $(RECOVERY_SIM)/build.log 2>&1 || { tail -n 40 $(RECOVERY_SIM)/build.log; exit 1; }

$(RECOVERY_SIM)/$(RECOVERY_CASE).log: $(RECOVERY_SIM)/obj/V$(BENCH_TOP)
	$< +test=$(RECOVERY_CASE) +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	@grep -qx 'BENCH PASS' $@ || { echo "recovery: the $(RECOVERY_CASE) run did not pass, see $@"; exit 1; }

$(RECOVERY_OUT)/sram.rst: $(RECOVERY_SIM)/$(RECOVERY_CASE).log scripts/recovery/sram_power.py $(RECOVERY_LIB) \
    signoff/bdm.limits.toml | recovery-inputs
	python3 scripts/recovery/sram_power.py $(RECOVERY_PLATFORM) $(RECOVERY_SIGNOFF) signoff/bdm.limits.toml $< $(@D) > /dev/null

.PHONY: recovery-sram
recovery: recovery-sram
recovery-sram: $(RECOVERY_OUT)/sram.rst
	@cat $<

# The power and SRAM tables must fail on a sign-off instance table that has lost its first hold
# buffer's row and whose filter-state RAM draws 1% more internal power.
RECOVERY_BAD := $(RECOVERY_OUT)/bad_signoff

.PHONY: recovery-fails
recovery-fails: $(RECOVERY_OUT)/leakage_slow.tsv $(RECOVERY_SIM)/$(RECOVERY_CASE).log
	@rm -rf $(RECOVERY_BAD) && mkdir -p $(RECOVERY_BAD)/power
	@ln -s $(abspath $(RECOVERY_SIGNOFF))/report.json $(abspath $(RECOVERY_SIGNOFF))/activity $(RECOVERY_BAD)/
	@ln -s $(abspath $(RECOVERY_SIGNOFF))/power/macro0.lib $(abspath $(RECOVERY_SIGNOFF))/power/macro1.lib $(RECOVERY_BAD)/power/
	@awk -F'\t' -v OFS='\t' '$$1 ~ /^hold[0-9]+$$/ && !dropped { dropped = 1; next } $$1 == "u_fs_ram.u_macro" { $$3 = $$3 * 1.01 } { print }' \
	    $(RECOVERY_SIGNOFF)/power/instances.tsv > $(RECOVERY_BAD)/power/instances.tsv
	@$(call CHECK_EXPECT_FAIL,power_groups,an instance table without one row,python3 scripts/recovery/power_groups.py \
	    $(RECOVERY_DEF) $(RECOVERY_PLATFORM) $(RECOVERY_BAD) signoff/bdm.limits.toml $< $(RECOVERY_BAD) > $(RECOVERY_BAD)/power.log 2>&1)
	@tail -1 $(RECOVERY_BAD)/power.log
	@$(call CHECK_EXPECT_FAIL,sram_power,an SRAM with 1% more internal power,python3 scripts/recovery/sram_power.py \
	    $(RECOVERY_PLATFORM) $(RECOVERY_BAD) signoff/bdm.limits.toml $(RECOVERY_SIM)/$(RECOVERY_CASE).log $(RECOVERY_BAD) \
	    > $(RECOVERY_BAD)/sram.log 2>&1)
	@tail -1 $(RECOVERY_BAD)/sram.log
