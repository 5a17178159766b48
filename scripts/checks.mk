# Project checks beside sign-off, on the final layout of the build folder CHECK_BUILD

-include tools/xprop.mk

CHECK_BUILD ?= $(or $(BUILD),build/flow)
CHECK_DEF ?= $(CHECK_BUILD)/final/bdm.def
CHECK_FLOORPLAN_DEF ?= $(CHECK_BUILD)/1_floorplan.def
CHECK_CHAINS ?= $(CHECK_BUILD)/reports/scan_chains.rpt
CHECK_SIGNOFF ?= build/signoff/bdm
CHECK_DIR := build/checks
CHECK_THREADS ?= 4

CHECK_PLATFORM := $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
CHECK_VTS := $(or $(FINAL_VTS),LVT SLVT RVT)
CHECK_LIBS := $(foreach vt,$(CHECK_VTS),$(foreach lib,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(lib)))
CHECK_OPENROAD = env PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_VTS="$(CHECK_VTS)" openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Sign-off's slow-corner parasitics serve only if sign-off extracted them from this very DEF.
CHECK_SPEF = $(shell test -f $(CHECK_SIGNOFF)/parasitics/SS.spef && cmp -s $(CHECK_SIGNOFF)/layout/final.def $(CHECK_DEF) \
    && echo $(CHECK_SIGNOFF)/parasitics/SS.spef)

# $(call CHECK_RUN,LOG,COMMAND) runs COMMAND into LOG and shows the head and tail of it, without the
# tools' routine notes.
CHECK_QUIET := ^\[INFO |^\[WARNING STA-1212\]
CHECK_SHORTEN := { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) if (i <= 20 || i > NR - 20) print line[i]; else if (i == 21) print "..." }
CHECK_RUN = ( $(2) > $(1) 2>&1; status=$$?; grep -v -E '$(CHECK_QUIET)' $(1) | awk '$(CHECK_SHORTEN)'; exit $$status )

# $(call CHECK_EXPECT_FAIL,NAME,WHAT,COMMAND) passes only if COMMAND fails.
CHECK_EXPECT_FAIL = if $(3); then echo "$(1) passed $(2)"; exit 1; else echo "$(1) failed on $(2), as it must"; fi

.PHONY: project-checks check-insertion check-vt check-outline check-scan check-xprop check-async \
        project-checks-fail check-insertion-fails check-vt-fails check-outline-fails check-scan-fails check-xprop-fails \
        check-async-fails

project-checks: check-insertion check-vt check-outline check-scan check-xprop check-async

# every check once on a deliberately broken input
project-checks-fail: check-insertion-fails check-vt-fails check-outline-fails check-scan-fails check-xprop-fails \
    check-async-fails

# no register with an asynchronous set or clear
CHECK_SEQ_LIBS := $(foreach vt,$(CHECK_VTS),$(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

check-async: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@echo "check-async: $(CHECK_DEF)"
	@python3 scripts/check_async.py $(CHECK_DEF) $(CHECK_SEQ_LIBS)

# The first plain or scan flop of the layout given a cell with an asynchronous set and clear.
check-async-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && $$3 ~ /^(SDFH|DFFHQN)x[0-9]_ASAP7_75t_[LR]$$/ { sub(/ (SDFH|DFFHQN)x[0-9]_ASAP7_75t_[LR] /, " DFFASRHQNx1_ASAP7_75t_L "); done = 1 } \
	    { print }' $< > $(CHECK_DIR)/async_flop.def
	@! cmp -s $< $(CHECK_DIR)/async_flop.def || { echo "check-async-fails: no plain flop in $<"; exit 1; }
	@$(call CHECK_EXPECT_FAIL,check-async,a layout with an asynchronous flop,python3 scripts/check_async.py $(CHECK_DIR)/async_flop.def $(CHECK_SEQ_LIBS) > $(CHECK_DIR)/async_fails.log 2>&1)

# clock insertion delay
CHECK_INSERTION_SPEF := $(CHECK_DIR)/insertion/bdm.spef
CHECK_INSERTION = $(call CHECK_RUN,$(2),env CHECK_DEF=$(1) CHECK_SDC=constraints/bdm_func.sdc CHECK_SPEF=$(3) \
    CHECK_SPEF_OUT=$(CHECK_INSERTION_SPEF) $(CHECK_OPENROAD) scripts/check_insertion.tcl)

check-insertion: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/insertion
	@echo "check-insertion: $(CHECK_DEF)"
	@$(call CHECK_INSERTION,$(CHECK_DEF),$(CHECK_DIR)/insertion/check.log,$(CHECK_SPEF))

# Every clock-tree buffer swapped for the weakest one, BUFx2, on the parasitics of the real layout.
check-insertion-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/insertion
	@test -f "$(or $(CHECK_SPEF),$(CHECK_INSERTION_SPEF))" || \
	    { echo "check-insertion-fails: no parasitics of $<, run check-insertion first"; exit 1; }
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$2 ~ /^clkbuf_/ { sub(/ BUFx[0-9]+f?_ASAP7_75t_S?L /, " BUFx2_ASAP7_75t_L ") } { print }' \
	    $< > $(CHECK_DIR)/insertion/weak_tree.def
	@! cmp -s $< $(CHECK_DIR)/insertion/weak_tree.def || { echo "check-insertion-fails: no clock buffer in $<"; exit 1; }
	@$(call CHECK_EXPECT_FAIL,check-insertion,a clock tree of BUFx2,$(call CHECK_INSERTION,$(CHECK_DIR)/insertion/weak_tree.def,$(CHECK_DIR)/insertion/fails.log,$(or $(CHECK_SPEF),$(CHECK_INSERTION_SPEF))))

# SLVT share
CHECK_VT = $(call CHECK_RUN,$(2),env CHECK_DEF=$(1) $(CHECK_OPENROAD) scripts/check_vt.tcl)

check-vt: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@echo "check-vt: $(CHECK_DEF)"
	@$(call CHECK_VT,$(CHECK_DEF),$(CHECK_DIR)/vt.log)

# Every third LVT or RVT cell swapped for its SLVT twin.
check-vt-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$3 ~ /_ASAP7_75t_[LR]$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ && ++count % 3 == 0 { sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ") } \
	    { print }' $< > $(CHECK_DIR)/slvt_swapped.def
	@! cmp -s $< $(CHECK_DIR)/slvt_swapped.def || { echo "check-vt-fails: no cell swapped in $<"; exit 1; }
	@$(call CHECK_EXPECT_FAIL,check-vt,a netlist with SLVT swapped in,$(call CHECK_VT,$(CHECK_DIR)/slvt_swapped.def,$(CHECK_DIR)/vt_fails.log))

# Outline and starting utilization: the floorplan check already holds the core to 1.5:1 wide
# east-west and the floorplan stage to 52%, so it runs here on the final layout.
CHECK_OUTLINE = $(call CHECK_RUN,$(3),env CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(2) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-outline: $(CHECK_DEF) $(CHECK_FLOORPLAN_DEF)
	@mkdir -p $(CHECK_DIR)
	@echo "check-outline: $(CHECK_DEF), floorplan $(CHECK_FLOORPLAN_DEF)"
	@$(call CHECK_OUTLINE,$(CHECK_DEF),$(CHECK_FLOORPLAN_DEF),$(CHECK_DIR)/outline.log)

# The ten top rows (of 0.27 um) taken out of the final layout, so that the core is no longer 1.5:1.
check-outline-fails: $(CHECK_DEF) $(CHECK_FLOORPLAN_DEF)
	@mkdir -p $(CHECK_DIR)
	@awk 'NR == FNR { if (/^ROW / && $$5 > top) top = $$5; next } /^ROW / && $$5 > top - 2700 { next } { print }' \
	    $< $< > $(CHECK_DIR)/short_core.def
	@! cmp -s $< $(CHECK_DIR)/short_core.def || { echo "check-outline-fails: no row taken out of $<"; exit 1; }
	@$(call CHECK_EXPECT_FAIL,check-outline,a core ten rows short,$(call CHECK_OUTLINE,$(CHECK_DIR)/short_core.def,$(CHECK_FLOORPLAN_DEF),$(CHECK_DIR)/outline_fails.log))

# scan shift through every chain of the final netlist
CHECK_SCAN_DIR := $(CHECK_DIR)/scan_shift
CHECK_SCAN_FILES := scripts/scan_shift/scan_shift_tb.sv tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v

$(CHECK_SCAN_DIR)/cells.v: scripts/scan_shift/cells.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift/cells.py $@ $(CHECK_LIBS)

$(CHECK_SCAN_DIR)/bdm.v: $(CHECK_DEF) scripts/scan_shift/netlist.tcl
	@mkdir -p $(@D)
	@$(call CHECK_RUN,$(@D)/netlist.log,env CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECK_OPENROAD) scripts/scan_shift/netlist.tcl)

# $(call CHECK_SCAN,NETLIST,DIR)
CHECK_SCAN = python3 scripts/scan_shift/chains.py $(1) $(CHECK_CHAINS) $(2)/chains.svh && \
    $(call CHECK_RUN,$(2)/sim.log,$(call CHECK_SIM,$(CHECK_SCAN_DIR)/cache,scan_shift_tb) $(CHECK_SIM_GATES) +incdir+$(2) \
        $(CHECK_SCAN_DIR)/cells.v $(1) $(CHECK_SCAN_FILES)) && \
    { grep -q '^scan_shift: passed' $(2)/sim.log || { echo "check-scan: the run ended without its result"; false; }; }

check-scan: $(CHECK_SCAN_DIR)/bdm.v $(CHECK_SCAN_DIR)/cells.v
	@echo "check-scan: $(CHECK_DEF), chains of $(CHECK_CHAINS)"
	@$(call CHECK_SCAN,$<,$(CHECK_SCAN_DIR))

# The scan enable of the 1000th scan flop in the netlist tied low, so that it captures its data input.
check-scan-fails: $(CHECK_SCAN_DIR)/bdm.v $(CHECK_SCAN_DIR)/cells.v
	@mkdir -p $(CHECK_SCAN_DIR)/broken
	@awk '/^ SDFH/ { count++ } count == 1000 && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
	    $< > $(CHECK_SCAN_DIR)/broken/bdm.v
	@! cmp -s $< $(CHECK_SCAN_DIR)/broken/bdm.v || { echo "check-scan-fails: no scan enable tied in $<"; exit 1; }
	@$(call CHECK_EXPECT_FAIL,check-scan,a flop whose scan enable is tied low,$(call CHECK_SCAN,$(CHECK_SCAN_DIR)/broken/bdm.v,$(CHECK_SCAN_DIR)/broken))

# X after reset, RTL from an unknown state
CHECK_XPROP_DIR := $(CHECK_DIR)/xprop
CHECK_XPROP_FILES = $(shell cat rtl/files.f) $(sort $(wildcard tests/models/*.v)) scripts/xprop/xprop_tb.sv
CHECK_XPROP = $(call CHECK_RUN,$(1),$(call CHECK_SIM,$(CHECK_XPROP_DIR)/cache,xprop_tb) $(CHECK_XPROP_FILES) $(2)) && \
    { grep -q '^xprop: passed' $(1) || { echo "check-xprop: the run ended without its result"; false; }; }

check-xprop:
	@mkdir -p $(CHECK_XPROP_DIR)
	@echo "check-xprop: RTL of rtl/files.f"
	@$(call CHECK_XPROP,$(CHECK_XPROP_DIR)/sim.log,)

# The decision output's valid register forced unknown 40 ns into the run.
check-xprop-fails:
	@mkdir -p $(CHECK_XPROP_DIR)
	@$(call CHECK_EXPECT_FAIL,check-xprop,an unknown dec_valid register,$(call CHECK_XPROP,$(CHECK_XPROP_DIR)/sim_fails.log,$(call CHECK_SIM_DEFINE,XPROP_FORCE_X=xprop_tb.dut.u_dec_out.dec_valid)))

# Register-file report: cells and area by unit of the layout database RF_DB and of the synthesized
# netlist RF_NETLIST, the read ports' worst slack at SS and hold at FF, and the cell count at each
# register-file size of RF_SIZES, each synthesized in build/rf<size>.
RF_DB ?= $(CHECK_BUILD)/final/bdm.odb
RF_NETLIST ?= $(CHECK_BUILD)/synth/bdm.v
RF_SIZES ?= 24 32 40
RF_DIR ?= build/rf
RF_THREADS ?= 4
RF_LOG = ( $(2) > $(1) 2>&1 || { tail -20 $(1); echo "rf-report: failed, see $(1)"; exit 1; } )
RF_RUN = env PLATFORM_DIR=$(CHECK_PLATFORM) FLOW_VTS="$(CHECK_VTS)" FLOW_THREADS=$(RF_THREADS) \
    FLOW_SDC=constraints/bdm_func.sdc FLOW_TOP=$(or $(TOP),bdm) $(PNR_RUN)

.PHONY: rf-report rf-inputs rf-units rf-ports rf-sizes rf-alone rf-units-fails
rf-report: rf-units rf-ports rf-sizes rf-alone
	@echo "== cells by unit, layout $(RF_DB)"
	@cat $(RF_DIR)/units_layout.txt
	@echo "== cells by unit, synthesis $(RF_NETLIST)"
	@cat $(RF_DIR)/units_synth.txt
	@echo "== read ports, worst setup slack at SS (ps), layout $(RF_DB)"
	@sed -n '1,/^$$/p' $(RF_DIR)/ports_slow.txt
	@echo "== read ports, worst hold slack at FF (ps), layout $(RF_DB)"
	@sed -n '1,/^$$/p' $(RF_DIR)/ports_fast.txt
	@echo "== register-file size at synthesis"
	@printf '%-10s %8s %10s %10s %14s %8s\n' RF_ENTRIES cells registers area_um2 register_file share
	@for size in $(RF_SIZES); do \
	    log=build/rf$$size/synth/synth.log; units=$(RF_DIR)/units_rf$$size.txt; \
	    cells=$$(awk '$$1 == "cells" { print $$2 }' $$log); registers=$$(awk '$$1 == "registers" { print $$2 }' $$log); \
	    area=$$(awk '$$1 == "area" { print $$2 }' $$log); file=$$(awk '$$1 == "register_file" { print $$2, $$4 }' $$units); \
	    test -n "$$cells" -a -n "$$registers" -a -n "$$file" || { echo "rf-report: no figures in $$log or $$units"; exit 1; }; \
	    printf '%-10s %8s %10s %10s %14s %7s%%\n' $$size $$cells $$registers $$area $$file; \
	done
	@echo "== register file synthesized on its own, RF_ENTRIES 24"
	@grep -E '^(cells|registers|area) ' build/rf_alone/synth/synth.log

# The report only reads the database and netlist, so that it never starts a layout build.
rf-inputs:
	@for file in $(RF_DB) $(RF_NETLIST); do test -f $$file || { echo "rf-report: $$file is missing"; exit 1; }; done

rf-units: rf-inputs
	@mkdir -p $(RF_DIR)
	@$(call RF_LOG,$(RF_DIR)/units_layout.log,env FLOW_CORNERS=slow FLOW_IN=$(RF_DB) RF_UNITS_OUT=$(RF_DIR)/units_layout.txt \
	    RF_UNITS_MAP=$(RF_DIR)/cells_layout.map $(RF_RUN) scripts/unit_cells.tcl)
	@$(call RF_LOG,$(RF_DIR)/units_synth.log,env FLOW_CORNERS=slow FLOW_IN=$(RF_NETLIST) RF_UNITS_OUT=$(RF_DIR)/units_synth.txt \
	    $(RF_RUN) scripts/unit_cells.tcl)

# one corner a session, the slow one first
rf-ports: rf-inputs
	@mkdir -p $(RF_DIR)
	@for corner in slow fast; do \
	    $(call RF_LOG,$(RF_DIR)/ports_$$corner.log,env FLOW_CORNERS=$$corner FLOW_IN=$(RF_DB) RF_PORTS_OUT=$(RF_DIR)/ports_$$corner.txt \
	        $(RF_RUN) scripts/rf_ports.tcl) || exit 1; \
	done

# Each size is synthesized by the Makefile's own target, which redoes it only when its inputs change.
rf-sizes: $(foreach size,$(RF_SIZES),$(RF_DIR)/units_rf$(size).txt)

$(RF_DIR)/units_rf%.txt: FORCE
	@$(MAKE) --no-print-directory synth RF_ENTRIES=$* BUILD=build/rf$* THREADS=$(RF_THREADS)
	@mkdir -p $(@D)
	@$(call RF_LOG,$(@D)/units_rf$*.log,env FLOW_CORNERS=slow FLOW_IN=build/rf$*/synth/bdm.v RF_UNITS_OUT=$@ $(RF_RUN) scripts/unit_cells.tcl)

# The file alone has no neighbours to prune or absorb its logic, so its count bounds the attributed one
# from above.
rf-alone:
	@mkdir -p $(RF_DIR)
	@printf '{"top": "bdm_regfile", "files": ["rtl/clock_gate.sv", "rtl/bdm_regfile.sv"], "inc": []}\n' > $(RF_DIR)/regfile.json
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(RF_DIR)/regfile.json SDC_FUNC=scripts/rf_alone.sdc BUILD=build/rf_alone \
	    THREADS=$(RF_THREADS)

# One unnamed gate of the netlist renamed, so that its cell fits no class and the count must stop.
rf-units-fails: rf-inputs
	@mkdir -p $(RF_DIR)
	@awk '!done && /^ +[A-Za-z0-9]+_ASAP7_75t_S?L _[0-9]+_ \(/ { sub(/ _[0-9]+_ \(/, " stray_cell ("); done = 1 } { print }' \
	    $(RF_NETLIST) > $(RF_DIR)/stray_cell.v
	@! cmp -s $(RF_NETLIST) $(RF_DIR)/stray_cell.v || { echo "rf-units-fails: no unnamed gate in $(RF_NETLIST)"; exit 1; }
	@$(call CHECK_EXPECT_FAIL,unit_cells,a netlist with a cell of no known class,env FLOW_CORNERS=slow \
	    FLOW_IN=$(RF_DIR)/stray_cell.v RF_UNITS_OUT=$(RF_DIR)/stray_cell.txt $(RF_RUN) scripts/unit_cells.tcl > $(RF_DIR)/stray_cell.log 2>&1)
	@grep 'unit_cells: FAIL' $(RF_DIR)/stray_cell.log

# Hold cells of the layout by kind of end and the stage that added them, and the flow's hold slack per
# end at FF on the ECO's extraction. With HOLD_SIGNOFF, the output folder of a sign-off slack run on the
# same layout, the two are compared end by end.
HOLD_DIR ?= build/hold
HOLD_SIGNOFF ?=
.PHONY: hold-report
hold-report:
	@for stage in 7_clock_tree 8_route 9_eco; do test -f $(CHECK_BUILD)/$$stage.def || { echo "hold-report: $(CHECK_BUILD)/$$stage.def is missing"; exit 1; }; done
	@mkdir -p $(HOLD_DIR)
	python3 scripts/hold_buffers.py $(foreach stage,7_clock_tree 8_route 9_eco,$(stage)=$(CHECK_BUILD)/$(stage).def) \
	    > $(HOLD_DIR)/cells.txt && cat $(HOLD_DIR)/cells.txt
	@env PLATFORM_DIR=$(CHECK_PLATFORM) FLOW_VTS="$(CHECK_VTS)" FLOW_THREADS=$(CHECK_THREADS) FLOW_SDC=constraints/bdm_func.sdc \
	    FLOW_TOP=bdm FLOW_CORNERS="slow fast" FLOW_IN=$(CHECK_BUILD)/9_eco.odb HOLD_SLACK_OUT=$(HOLD_DIR)/flow.tsv \
	    $(PNR_RUN) scripts/hold_slack.tcl > $(HOLD_DIR)/slack.log 2>&1 || { tail -5 $(HOLD_DIR)/slack.log; exit 1; }
	@grep '^hold_slack' $(HOLD_DIR)/slack.log
	$(if $(HOLD_SIGNOFF),python3 scripts/hold_correlation.py $(HOLD_DIR)/flow.tsv \
	    $(or $(wildcard $(HOLD_SIGNOFF)/timing/*/FF/sta.tsv),$(HOLD_SIGNOFF)/timing/func/FF/sta.tsv) \
	    > $(HOLD_DIR)/correlation.txt && cat $(HOLD_DIR)/correlation.txt)

# Leakage of the final layout at the slow and typical corners, in all and by threshold, one session each
LEAKAGE_DB ?= $(CHECK_BUILD)/final/bdm.odb
.PHONY: leakage
leakage:
	@test -f $(LEAKAGE_DB) || { echo "leakage: $(LEAKAGE_DB) is missing"; exit 1; }
	@for corner in slow typical; do \
	    env PLATFORM_DIR=$(CHECK_PLATFORM) FLOW_VTS="$(CHECK_VTS)" FLOW_THREADS=2 FLOW_SDC=constraints/bdm_func.sdc FLOW_TOP=bdm \
	        FLOW_CORNERS=$$corner FLOW_IN=$(LEAKAGE_DB) $(PNR_RUN) scripts/leakage.tcl > $(CHECK_BUILD)/leakage_$$corner.log 2>&1 \
	        || { tail -5 $(CHECK_BUILD)/leakage_$$corner.log; exit 1; }; \
	    grep '^leakage' $(CHECK_BUILD)/leakage_$$corner.log; \
	done

# Surviving mutants argued equivalent, each proved equal to the RTL from reset in the module given with
# it, and a mutant that the bench catches, for which the proof must find a difference
MUTANT_DIR := build/mutant-proofs
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 1200

# $(call MUTANT_PROOF,NAME,TOP,CLOCKS,RESETS,CONSTANTS) proves tools/mutants/NAME.patch, applied to a copy of
# its RTL file; the status is the equivalence script's.
MUTANT_PROOF = mkdir -p $(MUTANT_DIR)/$(1) && \
    file=$$(sed -n '1s|^--- ||p' tools/mutants/$(1).patch) && \
    patch -s -o - $$file tools/mutants/$(1).patch > $(MUTANT_DIR)/$(1)/$$(basename $$file) && \
    tools/mutant_equiv.sh $(MUTANT_DIR)/$(1)/work $(MUTANT_DIR)/$(1)/$$(basename $$file) $(2) $(MUTANT_THREADS) \
        $(MUTANT_BUDGET_S) "$(3)" "$(4)" "$(5)" > $(MUTANT_DIR)/$(1).log 2>&1

.PHONY: mutant-proofs mutant-proofs-fail mutant-proof-bdm_writer_282 mutant-proof-bdm_engine_start_211

mutant-proofs: mutant-proof-bdm_writer_282 mutant-proof-bdm_engine_start_211

mutant-proof-bdm_writer_282:
	@echo "mutant-proof: bdm_writer.sv:282 in bdm_writer"
	@$(call MUTANT_PROOF,bdm_writer_282,bdm_writer,clk,rst_n=0,scan_en=0); status=$$?; \
	    tail -2 $(MUTANT_DIR)/bdm_writer_282.log; exit $$status

mutant-proof-bdm_engine_start_211:
	@echo "mutant-proof: bdm_engine_start.sv:211 in bdm"
	@$(call MUTANT_PROOF,bdm_engine_start_211,bdm,core_clk ctl_clk,core_rst_n=0 ctl_rst_n=0,scan_en=0 scan_mode=0); \
	    status=$$?; tail -2 $(MUTANT_DIR)/bdm_engine_start_211.log; exit $$status

# bdm_window.sv:139, which the window run catches, must end with a difference (status 1), not only with no proof.
mutant-proofs-fail:
	@echo "mutant-proofs-fail: bdm_window.sv:139 in bdm_window"
	@$(call MUTANT_PROOF,bdm_window_139,bdm_window,clk,rst_n=0,); status=$$?; \
	    tail -2 $(MUTANT_DIR)/bdm_window_139.log; \
	    if [ $$status -eq 1 ]; then echo "mutant-proofs-fail: a difference, as there must be"; \
	    else echo "mutant-proofs-fail: status $$status, where a difference was due"; exit 1; fi

# spare cells by unit and kind, their reach to the registers and their clock leaves
SPARES_SPEF ?=
.PHONY: spares-table
spares-table: $(BUILD)/final/bdm.odb scripts/spares_table.tcl scripts/units.tcl
	@mkdir -p $(BUILD)/reports
	env FLOW_VTS="$(FINAL_VTS)" FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC_FUNC) FLOW_TOP=$(TOP) FLOW_IN=$(BUILD)/final/bdm.odb \
	    SPARES_SPEF=$(SPARES_SPEF) SPARES_OUT=$(BUILD)/reports/spares_table.txt \
	    $(PNR_RUN) scripts/spares_table.tcl > $(BUILD)/reports/spares_table.log 2>&1 || { tail -20 $(BUILD)/reports/spares_table.log; exit 1; }
	@cat $(BUILD)/reports/spares_table.txt
