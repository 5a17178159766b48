# Sandfly-BDM build: synthesis, floorplan, power grid, scan, placement, clock trees, routing, checks
# and pictures.
# Each stage redoes when the content of its inputs changes: a stamp file holds their hashes and is
# rewritten only when these differ.

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
DESIGN_JSON ?= design.json
BUILD ?= build/flow
THREADS ?= 8
SYNTH_VTS ?= LVT
FLOW_VTS ?= LVT SLVT
# RVT cells come in at the leakage recovery stage. The stages before it never load the RVT Liberty:
# with it loaded, even as dont_use, timing-driven global placement took other decisions.
FINAL_VTS ?= $(FLOW_VTS) RVT

# RF_ENTRIES=N overrides the RTL's register-file size, for experiments only.
RF_ENTRIES ?=

include tools/tools.mk

export PLATFORM_DIR

# design
json = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d.get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)
TOP := $(call json,top)
RTL_FILES := $(call json,files)
RTL_INCLUDES := $(call json,inc)
RTL_PARAMS := $(if $(RF_ENTRIES),RF_ENTRIES=$(RF_ENTRIES))

SDC_FUNC := constraints/bdm_func.sdc
SDC_FILES := $(wildcard constraints/bdm_*.sdc)
FLOW_COMMON := flow/setup.tcl tools/layout_options.tcl $(SDC_FILES)

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_LIBS := $(foreach vt,$(FLOW_VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

PLACED := $(BUILD)/6_detail_place

.PHONY: all synth floorplan power-grid scan-swap global-place spares scan-stitch place clock-tree route eco leakage-recovery final \
        early equivalence check-floorplan check-floorplan-fails ci ci-flow picture picture-final versions clean FORCE
all: place

# stamps
# $(call stamp,FILES,SETTINGS) writes the hashes of FILES and the SETTINGS line to $@, if they changed.
define stamp
@mkdir -p $(@D)
@new=$@.new$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F) changed"; fi
endef

# $(call pnr_stage,SCRIPT,INPUT[,CORNERS[,THRESHOLDS[,REPORTS]]]) runs one layout stage from INPUT to $@ and
# checks its log.
define pnr_stage
@mkdir -p $(or $(5),$(BUILD)/reports)
@echo "stage $(1)"
@env FLOW_VTS="$(or $(4),$(FLOW_VTS))" FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC_FUNC) FLOW_TOP=$(TOP) FLOW_CORNERS="$(or $(3),slow)" \
    FLOW_IN=$(2) FLOW_OUT=$@ FLOW_REPORTS=$(or $(5),$(BUILD)/reports) \
    $(PNR_RUN) flow/$(1).tcl > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
@$(LOG_CHECK) $(basename $@).log
endef

# synthesis
synth: $(BUILD)/synth/bdm.v

$(BUILD)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	@test -n "$(TOP)" || { echo "$(DESIGN_JSON) is missing or names no top"; exit 1; }
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(TOP) $(RTL_INCLUDES) $(RTL_PARAMS) $(SYNTH_VTS))

$(BUILD)/synth/bdm.v: $(BUILD)/synth.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "stage synthesis"
	@env SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMS="$(RTL_PARAMS)" \
	    SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_VTS="$(SYNTH_VTS)" \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@$(LOG_CHECK) $(@D)/synth.log
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# layout stages, each writing a database and a DEF
floorplan: $(BUILD)/1_floorplan.odb
power-grid: $(BUILD)/2_power_grid.odb
scan-swap: $(BUILD)/3_scan_swap.odb
global-place: $(BUILD)/4_global_place.odb
spares: $(BUILD)/4_spares.odb
scan-stitch: $(BUILD)/5_scan_stitch.odb
place: $(PLACED).odb

$(BUILD)/1_floorplan.stamp: $(BUILD)/synth/bdm.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.stamp
	$(call pnr_stage,floorplan,$(BUILD)/synth/bdm.v)

$(BUILD)/2_power_grid.stamp: $(BUILD)/1_floorplan.odb flow/power_grid.tcl flow/pins.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/2_power_grid.odb: $(BUILD)/2_power_grid.stamp
	$(call pnr_stage,power_grid,$(BUILD)/1_floorplan.odb)

$(BUILD)/3_scan_swap.stamp: $(BUILD)/2_power_grid.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/3_scan_swap.odb: $(BUILD)/3_scan_swap.stamp
	$(call pnr_stage,scan_swap,$(BUILD)/2_power_grid.odb)

$(BUILD)/4_global_place.stamp: $(BUILD)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/4_global_place.odb: $(BUILD)/4_global_place.stamp
	$(call pnr_stage,global_place,$(BUILD)/3_scan_swap.odb)

# spare cells for metal-only fixes, off the scan chains
$(BUILD)/4_spares.stamp: $(BUILD)/4_global_place.odb flow/spares.tcl scripts/units.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/4_spares.odb: $(BUILD)/4_spares.stamp
	$(call pnr_stage,spares,$(BUILD)/4_global_place.odb)

$(BUILD)/5_scan_stitch.stamp: $(BUILD)/4_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/5_scan_stitch.odb: $(BUILD)/5_scan_stitch.stamp
	$(call pnr_stage,scan_stitch,$(BUILD)/4_spares.odb)

$(PLACED).stamp: $(BUILD)/5_scan_stitch.odb flow/detail_place.tcl flow/checks.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(PLACED).odb: $(PLACED).stamp
	$(call pnr_stage,detail_place,$(BUILD)/5_scan_stitch.odb)
$(PLACED).def $(PLACED).v: $(PLACED).odb

# clock trees and hold repair, at the slow and fast corners
clock-tree: $(BUILD)/7_clock_tree.odb

$(BUILD)/7_clock_tree.stamp: $(PLACED).odb flow/clock_tree.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/7_clock_tree.odb: $(BUILD)/7_clock_tree.stamp
	$(call pnr_stage,clock_tree,$(PLACED).odb,slow fast)

# global and detailed routing
route: $(BUILD)/8_route.odb

$(BUILD)/8_route.stamp: $(BUILD)/7_clock_tree.odb flow/route.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/8_route.odb: $(BUILD)/8_route.stamp
	$(call pnr_stage,route,$(BUILD)/7_clock_tree.odb,slow fast)

# ECO on the routed layout: repairs on extracted wires, then the touched nets routed again
eco: $(BUILD)/9_eco.odb

$(BUILD)/9_eco.stamp: $(BUILD)/8_route.odb flow/eco.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_VTS))
$(BUILD)/9_eco.odb: $(BUILD)/9_eco.stamp
	$(call pnr_stage,eco,$(BUILD)/8_route.odb,slow fast)

# leakage recovery: cells with setup slack to spare moved to a higher threshold, timed on extracted wires
leakage-recovery: $(BUILD)/10_leakage.odb

$(BUILD)/10_leakage.stamp: $(BUILD)/9_eco.odb flow/leakage.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FINAL_VTS))
$(BUILD)/10_leakage.odb: $(BUILD)/10_leakage.stamp
	$(call pnr_stage,leakage,$(BUILD)/9_eco.odb,slow fast,$(FINAL_VTS))

# final database, DEF and GDS
# The stream-out joins the cells' layouts to the routed DEF. The kit ships no layout of the fakeram
# SRAMs, so their cells stay empty in the GDS, and the run-time copy of the layer file names the
# LEF files by their full paths, since its own paths count from the flow's folder.
final: $(BUILD)/final/bdm.gds

$(BUILD)/final.stamp: $(BUILD)/10_leakage.odb flow/final.tcl flow/checks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FINAL_VTS))
$(BUILD)/final/bdm.odb: $(BUILD)/final.stamp
	@mkdir -p $(@D)
	$(call pnr_stage,final,$(BUILD)/10_leakage.odb,,$(FINAL_VTS))
$(BUILD)/final/bdm.def: $(BUILD)/final/bdm.odb

# the kit's file tag of each threshold: L, SL, R
vt_tag = $(subst VT,,$(subst LVT,L,$(1)))
FINAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(FINAL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FINAL_GDS := $(foreach vt,$(FINAL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# $(call stream_gds,DEF) merges a routed DEF with the cells' layouts into $@.
define stream_gds
sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FINAL_LEFS),<lef-files>$(lef)</lef-files>)|' \
    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/asap7.lyt
GDS_ALLOW_EMPTY='fakeram_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(1) \
    -rd in_files="$(FINAL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/asap7.lyt \
    -r $(or $(FLOW_HOME),/opt/orfs/flow)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
endef

# The GDS follows the database, since the DEF beside it has no rule of its own that make could date.
$(BUILD)/final/bdm.gds: $(BUILD)/final/bdm.odb
	$(call stream_gds,$(BUILD)/final/bdm.def)

# Metal-only ECO: a patch from eco/ takes spare cells of the final layout and moves pins onto other
# nets, and the touched nets are routed again. Each patch builds a layout of its own in
# build/eco/NAME, with its reports there.
ECO_PATCH ?= eco/rehearsal.patch
ECO_NAME = $(basename $(notdir $(ECO_PATCH)))
ECO_BUILD = build/eco/$(ECO_NAME)

.PHONY: eco-metal eco-metal-check eco-metal-fails
eco-metal: $(ECO_BUILD)/final/bdm.gds

$(ECO_BUILD)/final.stamp: $(BUILD)/final/bdm.odb $(ECO_PATCH) flow/eco_metal.tcl flow/checks.tcl flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FINAL_VTS))
$(ECO_BUILD)/final/bdm.odb: export ECO_PATCH := $(ECO_PATCH)
$(ECO_BUILD)/final/bdm.odb: $(ECO_BUILD)/final.stamp
	@mkdir -p $(@D)
	$(call pnr_stage,eco_metal,$(BUILD)/final/bdm.odb,slow fast,$(FINAL_VTS),$(ECO_BUILD)/reports)
	@cat $(ECO_BUILD)/reports/eco_metal.summary
$(ECO_BUILD)/final/bdm.def: $(ECO_BUILD)/final/bdm.odb

$(ECO_BUILD)/final/bdm.gds: $(ECO_BUILD)/final/bdm.odb
	$(call stream_gds,$(ECO_BUILD)/final/bdm.def)

# picture of the patched layout around its spares: rerouted nets red, tie nets orange, spares taken
# green; ECO_WINDOW is the window in um (x0 y0 x1 y1)
ECO_WINDOW ?= 105 95 145 150
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/bdm.gds scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_BUILD)/final/bdm.gds $(ECO_BUILD)/final/bdm.def \
	    $(ECO_BUILD)/reports/eco_metal.nets $(ECO_BUILD)/eco.png $(ECO_WINDOW)

# the patch's names and spares against a layout (ECO_LAYOUT, the final one unless given), with no edit
ECO_LAYOUT ?= $(BUILD)/final/bdm.odb
eco_check = env ECO_PATCH=$(1) ECO_CHECK_ONLY=$(2) FLOW_VTS="$(FINAL_VTS)" FLOW_THREADS=$(THREADS) FLOW_SDC=$(SDC_FUNC) \
    FLOW_TOP=$(TOP) FLOW_CORNERS=slow FLOW_IN=$(ECO_LAYOUT) FLOW_OUT=build/eco/check/none.odb FLOW_REPORTS=build/eco/check \
    $(PNR_RUN) flow/eco_metal.tcl

eco-metal-check: $(ECO_LAYOUT)
	@mkdir -p build/eco/check
	$(call eco_check,$(ECO_PATCH),1) > build/eco/check/$(ECO_NAME).log 2>&1 || { grep -A40 '^FLOW CHECK FAILED' build/eco/check/$(ECO_NAME).log; exit 1; }
	@grep '^flow check passed: patch' build/eco/check/$(ECO_NAME).log

# The patch check must fail on each marked line of a patch with wrong names and uses, and on no other,
# and on the patch applied a second time to its own result, whose spares are then in use. The check of
# the patched nets must fail on a patch that leaves a net with two drivers and an open input, and the
# base-layer and route checks on a route after which a base cell has changed and a net lost its wires,
# and the timing check on a patch that takes a critical net through a far spare, leaving no layout.
ECO_BAD_PATCH := tests/cases/eco_bad_names.patch
ECO_BAD_NETS := tests/cases/eco_bad_nets.patch
ECO_DISTURBED := tests/cases/eco_disturbed_route.tcl
ECO_SLOW_PATH := tests/cases/eco_slow_path.patch
eco-metal-fails: $(ECO_BUILD)/final/bdm.odb $(ECO_BAD_PATCH) $(ECO_BAD_NETS) $(ECO_DISTURBED) $(ECO_SLOW_PATH)
	@if $(MAKE) --no-print-directory eco-metal-check ECO_PATCH=$(ECO_BAD_PATCH) > build/eco/bad_names.out 2>&1; then \
	    echo "the patch check passed $(ECO_BAD_PATCH)"; exit 1; fi
	@grep '^$(ECO_BAD_PATCH):' build/eco/bad_names.out
	@for line in $$(grep -n '# fails' $(ECO_BAD_PATCH) | cut -d: -f1); do \
	    grep -q '^$(ECO_BAD_PATCH):'$$line': ' build/eco/bad_names.out || { echo "no fault on line $$line"; exit 1; }; done
	@test "$$(grep -c '^$(ECO_BAD_PATCH):' build/eco/bad_names.out)" = "$$(grep -c '# fails' $(ECO_BAD_PATCH))" || \
	    { echo "the patch check found other faults than those of the marked lines"; exit 1; }
	@echo "the patch check failed on $(ECO_BAD_PATCH), as it must"
	@if $(MAKE) --no-print-directory eco-metal-check ECO_LAYOUT=$(ECO_BUILD)/final/bdm.odb > build/eco/applied_twice.out 2>&1; then \
	    echo "the patch check passed $(ECO_PATCH) on its own result"; exit 1; fi
	@grep -q 'is in use: ' build/eco/applied_twice.out || { echo "the patch check failed on its own result, but found no spare in use"; exit 1; }
	@echo "$$(grep -c 'is in use: ' build/eco/applied_twice.out) pins of spares in use"
	@echo "the patch check failed on $(ECO_PATCH) applied to its own result, as it must"
	@mkdir -p build/eco/check
	@if $(call eco_check,$(ECO_BAD_NETS),0) > build/eco/bad_nets.out 2>&1; then echo "the stage passed $(ECO_BAD_NETS)"; exit 1; fi
	@grep -A3 '^FLOW CHECK FAILED patched nets' build/eco/bad_nets.out
	@grep -q '^_018017_ has 2 drivers' build/eco/bad_nets.out && grep -q '^_077757_/B is left open' build/eco/bad_nets.out || \
	    { echo "the stage failed on $(ECO_BAD_NETS), but not on its two faulty nets"; exit 1; }
	@echo "the check of the patched nets failed on $(ECO_BAD_NETS), as it must"
	@if ECO_SWAPPED_CELL=_077757_ ECO_CUT_NET=_018017_ $(subst flow/eco_metal.tcl,$(ECO_DISTURBED),$(call eco_check,$(ECO_PATCH),0)) \
	    > build/eco/disturbed.out 2>&1; then echo "the stage passed a disturbed route"; exit 1; fi
	@grep -A2 '^FLOW CHECK FAILED' build/eco/disturbed.out
	@grep -A1 '^FLOW CHECK FAILED check_base_layers' build/eco/disturbed.out | grep -q '^_077757_ changed' && \
	    grep -A3 '^FLOW CHECK FAILED check_route' build/eco/disturbed.out | grep -q '^_018017_ has no wire' || \
	    { echo "the stage failed on a disturbed route, but not on the changed cell and the cut net"; exit 1; }
	@echo "the base-layer and route checks failed on a disturbed route, as they must"
	@rm -f build/eco/check/none.odb build/eco/check/none.def
	@if $(call eco_check,$(ECO_SLOW_PATH),0) > build/eco/slow_path.out 2>&1; then echo "the stage passed $(ECO_SLOW_PATH)"; exit 1; fi
	@grep -A4 '^FLOW CHECK FAILED check_timing' build/eco/slow_path.out
	@grep -q '^func: _059388_ setup slack -' build/eco/slow_path.out && ! test -e build/eco/check/none.odb || \
	    { echo "the stage failed on $(ECO_SLOW_PATH), but not on the detoured net's setup, or left its layout"; exit 1; }
	@echo "the timing check failed on $(ECO_SLOW_PATH), as it must"

# DRC over the whole die with the flow's KLayout deck, its rules split into parts that run side by
# side (scripts/drc_deck.py says why). DRC_GDS names another GDS to check, and DRC_DEF the DEF it was
# streamed from, which tells the window check which sign-off draws judged the same layout.
DRC_GDS ?= $(BUILD)/final/bdm.gds
DRC_DEF ?= $(basename $(DRC_GDS)).def
DRC_DIR := $(BUILD)/drc
DRC_JOBS ?= $(THREADS)
DRC_PARTS ?= $(DRC_JOBS)
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
DRC_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
DRC_SECONDS ?= scripts/drc_deck_seconds.txt

.PHONY: drc-deck drc-windows drc-deck-fails
drc-deck: $(DRC_DIR)/bdm.lyrdb

$(BUILD)/drc.stamp: $(DRC_GDS) $(DRC_DECK) $(DRC_LAYERS) $(DRC_MACRO_LEFS) scripts/drc_layout.py scripts/drc_deck.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)
$(DRC_DIR)/bdm.lyrdb: $(BUILD)/drc.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "stage drc-deck"
	@sha256sum $(DRC_GDS) $(wildcard $(DRC_DEF)) > $(@D)/source.txt
	@python3 scripts/drc_layout.py $(DRC_GDS) $(@D)/bdm.gds $(DRC_LAYERS) $(@D)/black_boxes.txt $(DRC_MACRO_LEFS) \
	    > $(@D)/layout.log 2>&1 || { cat $(@D)/layout.log; exit 1; }
	@python3 scripts/drc_deck.py $(DRC_DECK) $(@D)/bdm.gds $(@D) $(DRC_JOBS) $(DRC_PARTS) $(DRC_SECONDS) \
	    > $(@D)/deck.log 2>&1 || { tail -20 $(@D)/deck.log; exit 1; }
	@tail -1 $(@D)/deck.log

# Windows that sign-off's draws left unjudged, and the deck's markers in them. DRC_DRAWS lists the
# draws' --out folders, each of a run on the same layout.
DRC_GRID := 226.044 150.930 23 16
DRC_DRAWS ?=

drc-windows: $(DRC_DIR)/bdm.lyrdb scripts/drc_windows.py
	@test -n "$(DRC_DRAWS)" || { echo "drc-windows: DRC_DRAWS names no sign-off drc folder"; exit 1; }
	@python3 scripts/drc_windows.py --deck $(DRC_DIR) $(DRC_GRID) $(DRC_DRAWS) > $(DRC_DIR)/windows.txt 2>&1; \
	    status=$$?; cat $(DRC_DIR)/windows.txt; exit $$status

# The deck on the windows that sign-off's draws left, clip by clip, where the whole-die run takes too
# long (scripts/drc_clips.py), then judged as the whole-die run is. DRC_DRAWS lists the draws' --out
# folders, each of a run on the same layout.
DRC_CLIPS_DIR := $(BUILD)/drc_clips
DRC_MARGIN ?= 1.0

.PHONY: drc-clips
drc-clips: $(DRC_GDS) scripts/drc_clips.py scripts/drc_layout.py scripts/drc_deck.py scripts/drc_windows.py
	@test -n "$(DRC_DRAWS)" || { echo "drc-clips: DRC_DRAWS names no sign-off drc folder"; exit 1; }
	@mkdir -p $(DRC_CLIPS_DIR)/judged
	@sha256sum $(DRC_GDS) $(wildcard $(DRC_DEF)) > $(DRC_CLIPS_DIR)/source.txt
	@python3 scripts/drc_layout.py $(DRC_GDS) $(DRC_CLIPS_DIR)/bdm.gds $(DRC_LAYERS) $(DRC_CLIPS_DIR)/black_boxes.txt \
	    $(DRC_MACRO_LEFS) > $(DRC_CLIPS_DIR)/layout.log 2>&1 || { cat $(DRC_CLIPS_DIR)/layout.log; exit 1; }
	python3 scripts/drc_clips.py $(DRC_DECK) $(DRC_CLIPS_DIR)/bdm.gds $(DRC_CLIPS_DIR)/judged $(DRC_JOBS) $(DRC_MARGIN) \
	    $(DRC_GRID) $(DRC_DRAWS)
	@python3 scripts/drc_windows.py --deck $(DRC_CLIPS_DIR)/judged $(DRC_GRID) $(DRC_DRAWS) > $(DRC_CLIPS_DIR)/windows.txt 2>&1; \
	    status=$$?; cat $(DRC_CLIPS_DIR)/windows.txt; exit $$status

# The window check must fail on the deck's markers with an M2.S.1 marker added in the middle of every
# window, on a deck run said to be of another layout, and on a marker database cut short.
DRC_FAILS := $(DRC_DIR)/fails

drc-deck-fails: $(DRC_DIR)/bdm.lyrdb scripts/drc_windows.py
	@test -n "$(DRC_DRAWS)" || { echo "drc-deck-fails: DRC_DRAWS names no sign-off drc folder"; exit 1; }
	@rm -rf $(DRC_FAILS) && mkdir -p $(DRC_FAILS)/injected $(DRC_FAILS)/other_layout $(DRC_FAILS)/cut_short
	@cp $(DRC_DIR)/black_boxes.txt $(DRC_DIR)/source.txt $(DRC_FAILS)/injected/
	@awk -v grid="$(DRC_GRID)" 'BEGIN { split(grid, g, " ") } \
	    /^ <\/items>$$/ { for (c = 0; c < g[3]; c++) for (r = 0; r < g[4]; r++) { x = (c + 0.5) * g[1] / g[3]; \
	    y = (r + 0.5) * g[2] / g[4]; printf "  <item>\n   <category>\047M2.S.1\047</category>\n   <cell>bdm</cell>\n" \
	    "   <values>\n    <value>box: (%.3f,%.3f;%.3f,%.3f)</value>\n   </values>\n  </item>\n", x, y, x + 0.018, y + 0.018 } } \
	    { print }' $(DRC_DIR)/bdm.lyrdb > $(DRC_FAILS)/injected/bdm.lyrdb
	@if python3 scripts/drc_windows.py --deck $(DRC_FAILS)/injected $(DRC_GRID) $(DRC_DRAWS) > $(DRC_FAILS)/injected.log 2>&1; then \
	    echo "drc_windows passed the injected M2.S.1 markers"; exit 1; fi
	@tail -1 $(DRC_FAILS)/injected.log
	@tail -1 $(DRC_FAILS)/injected.log | grep -q '^drc_windows: FAIL, .* outside the stock rules .*M2\.S\.1 [0-9]' || \
	    { echo "drc_windows failed on the injected markers, but without naming them"; exit 1; }
	@echo "drc_windows failed on the injected M2.S.1 markers, as it must"
	@cp $(DRC_DIR)/bdm.lyrdb $(DRC_DIR)/black_boxes.txt $(DRC_FAILS)/other_layout/
	@awk '{ print "0", $$2 }' $(DRC_DIR)/source.txt > $(DRC_FAILS)/other_layout/source.txt
	@if python3 scripts/drc_windows.py --deck $(DRC_FAILS)/other_layout $(DRC_GRID) $(DRC_DRAWS) > $(DRC_FAILS)/other_layout.log 2>&1; then \
	    echo "drc_windows passed draws of another layout"; exit 1; fi
	@tail -1 $(DRC_FAILS)/other_layout.log
	@tail -1 $(DRC_FAILS)/other_layout.log | grep -q '^drc_windows: FAIL, .* judged another layout' || \
	    { echo "drc_windows failed on draws of another layout, but not for that"; exit 1; }
	@echo "drc_windows failed on draws of another layout, as it must"
	@cp $(DRC_DIR)/black_boxes.txt $(DRC_DIR)/source.txt $(DRC_FAILS)/cut_short/
	@head -c $$(( $$(stat -c %s $(DRC_DIR)/bdm.lyrdb) / 2 )) $(DRC_DIR)/bdm.lyrdb > $(DRC_FAILS)/cut_short/bdm.lyrdb
	@if python3 scripts/drc_windows.py --deck $(DRC_FAILS)/cut_short $(DRC_GRID) $(DRC_DRAWS) > $(DRC_FAILS)/cut_short.log 2>&1; then \
	    echo "drc_windows passed a marker database cut short"; exit 1; fi
	@tail -1 $(DRC_FAILS)/cut_short.log
	@tail -1 $(DRC_FAILS)/cut_short.log | grep -q "^drc_windows: FAIL, .*bdm.lyrdb can't be read" || \
	    { echo "drc_windows failed on a marker database cut short, but not for that"; exit 1; }
	@echo "drc_windows failed on a marker database cut short, as it must"

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence.stamp: $(PLACED).v $(RTL_FILES) $(EQUIV_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(TOP) $(RTL_PARAMS))
$(BUILD)/equivalence/passed: $(BUILD)/equivalence.stamp
	@echo "stage equivalence"
	@$(EQUIV_SCRIPT) $(@D) $(PLACED).v $(BUILD)/synth/stages $(TOP) $(THREADS) "$(FLOW_LIBS)" \
	    "$(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(RTL_PARAMS))" $(RTL_FILES) > $(BUILD)/equivalence.log 2>&1 \
	    || { tail -30 $(BUILD)/equivalence.log; exit 1; }
	@tail -3 $(BUILD)/equivalence.log
	@touch $@

# sign-off's early checks on the placed DEF
early: $(PLACED).def
	signoff run signoff/bdm.toml --early $(PLACED).def --out build/signoff-early -j $(THREADS)

# floorplan and scan targets
check-floorplan: $(PLACED).def
	CHECK_DEF=$(PLACED).def CHECK_FLOORPLAN_DEF=$(BUILD)/1_floorplan.def CHECK_PIN_TABLE=doc/integration.rst openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on a layout whose clock pin has left the north edge, and on one with two bits of
# the sample bus swapped, where only the pin order may fail and it must name both bits.
check-floorplan-fails: $(PLACED).def
	@sed -e '/- core_clk + NET/,/;/ s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 42 ) N/' $(PLACED).def > $(BUILD)/moved_pin.def
	@if CHECK_DEF=$(BUILD)/moved_pin.def CHECK_FLOORPLAN_DEF=$(BUILD)/1_floorplan.def openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a moved pin"; exit 1; else echo "check_floorplan failed on the moved pin, as it must"; fi
	@sed -e '/^PINS/,/^END PINS/ { s/smp_data\[3\]/smp_data[swap]/g; s/smp_data\[4\]/smp_data[3]/g; s/smp_data\[swap\]/smp_data[4]/g }' \
	    $(PLACED).def > $(BUILD)/swapped_bits.def
	@if CHECK_DEF=$(BUILD)/swapped_bits.def CHECK_FLOORPLAN_DEF=$(BUILD)/1_floorplan.def CHECK_PIN_TABLE=doc/integration.rst \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/swapped_bits.log 2>&1; then \
	    echo "check_floorplan passed two swapped bits"; exit 1; fi
	@grep '^FAIL' $(BUILD)/swapped_bits.log | tee $(BUILD)/swapped_bits.fail
	@test "$$(wc -l < $(BUILD)/swapped_bits.fail)" = 1 && grep -q 'of the pin table.*smp_data\[3\] west' $(BUILD)/swapped_bits.fail && \
	    grep -q 'smp_data\[4\] west' $(BUILD)/swapped_bits.fail || \
	    { echo "check_floorplan failed on the swapped bits, but not on their pin order alone"; exit 1; }
	@echo "check_floorplan failed on the swapped bits, as it must"

# CI: the model's unit tests, sign-off's checks on the sources and the bench, then the flow
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
# The sign-off's bench takes at most twelve runs, those that design.json lists, so the testbench
# target runs every case.
ci:
	python3 -m pytest -q tests/model
	$(MAKE) bench
	$(MAKE) bench-mutant-fails
	signoff run signoff/bdm.toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS)
	$(MAKE) ci-flow

# the flow through detailed placement, equivalence, early sign-off checks and the floorplan check
ci-flow:
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

# Whole sign-off: the layout to GDS, every check of the sign-off command in both modes at every
# corner, then the project's own checks. Both parts run even if the first fails; either failing
# fails the target. Four jobs keep a whole run of this size within the machine's memory.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) final
	status=0; \
	signoff run signoff/bdm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status

# Release: the hand-off views and their check, then the whole sign-off with the release bars, under
# which nothing may stay open. Run after make signoff on the same checkout.
.PHONY: release
release:
	$(MAKE) final
	$(MAKE) views views-check
	signoff run signoff/bdm.toml --release -j $(SIGNOFF_JOBS)

# Hand-off views of the final layout, in $(VIEWS): the GDS, the LEF abstract and a Liberty model at
# each corner in the pin order of $(VIEW_TABLE), the netlists, the parasitics at each corner and the
# integration SDC of each mode. Each corner's model comes from a session of its own.
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_TABLE ?= doc/integration.rst
VIEW_TAGS := SS TT FF
VIEW_MODES := func shift
# Model check limits (ps): a model may read at most VIEW_KINDER kinder than the flat block, and more
# pessimistic by at most the clock reconvergence credit that the flat block takes against the
# budget's reference register and a model cannot (derived in the integration notes).
VIEW_KINDER ?= 1
VIEW_SETUP_PESSIMISM ?= 37
VIEW_HOLD_PESSIMISM ?= 22
VIEW_LIMITS = --kinder $(VIEW_KINDER) --setup-pessimism $(VIEW_SETUP_PESSIMISM) --hold-pessimism $(VIEW_HOLD_PESSIMISM)
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

.PHONY: views views-check views-check-fails abstract-check abstract-check-fails
views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(foreach tag,$(VIEW_TAGS),$(VIEWS)/$(TOP)_$(tag).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) views-check abstract-check

$(VIEWS)/$(TOP).gds: $(BUILD)/final/bdm.gds
	@mkdir -p $(@D)
	cp $< $@

# the flow's functional SDC without port drivers, for the models
$(VIEW_WORK)/model_func.sdc: $(SDC_FILES) scripts/integration_sdc.py
	@mkdir -p $(@D)
	python3 scripts/integration_sdc.py model $(SDC_FUNC) $@

# one session a corner: parasitics, model, the budgets' reference arrival, and at SS the LEF and netlists
$(VIEW_WORK)/%.done: $(BUILD)/final/bdm.odb flow/views.tcl $(FLOW_COMMON) $(VIEW_WORK)/model_func.sdc
	@mkdir -p $(VIEWS)
	@echo "views $(call view_corner,$*)"
	@env FLOW_VTS="$(FINAL_VTS)" FLOW_THREADS=$(THREADS) FLOW_SDC=$(VIEW_WORK)/model_func.sdc FLOW_BUDGET_SDC=$(SDC_FUNC) \
	    FLOW_TOP=$(TOP) FLOW_CORNERS=$(call view_corner,$*) FLOW_IN=$< FLOW_VIEWS=$(VIEWS) FLOW_VIEWS_RAW=$(VIEW_WORK) \
	    $(PNR_RUN) flow/views.tcl > $(VIEW_WORK)/$*.log 2>&1 || { tail -30 $(VIEW_WORK)/$*.log; exit 1; }
	@$(LOG_CHECK) $(VIEW_WORK)/$*.log
	@touch $@
	@touch $(VIEW_WORK)/written_$*.lib $(VIEW_WORK)/arrival_$*.txt $(VIEWS)/$(TOP)_$*.spef \
	    $(if $(filter SS,$*),$(VIEW_WORK)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_supplies.v)
$(VIEW_WORK)/written_%.lib $(VIEW_WORK)/arrival_%.txt $(VIEWS)/$(TOP)_%.spef: $(VIEW_WORK)/%.done ;
$(VIEW_WORK)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_supplies.v: $(VIEW_WORK)/SS.done ;
.SECONDARY: $(foreach tag,$(VIEW_TAGS),$(VIEW_WORK)/$(tag).done $(VIEW_WORK)/written_$(tag).lib $(VIEW_WORK)/$(TOP)_$(tag).lib \
    $(VIEW_WORK)/arrival_$(tag).txt $(VIEWS)/$(TOP)_$(tag).spef)

# The model's clock-to-output arcs take the derates of the SDC it was written with, as on the flat
# block (see the integration notes).
$(VIEW_WORK)/$(TOP)_%.lib: $(VIEW_WORK)/written_%.lib $(VIEW_WORK)/model_func.sdc scripts/derate_model.py
	python3 scripts/derate_model.py $(VIEW_WORK)/model_func.sdc $< $@

# Pin order of the abstract and the models, all at once: if any view fails it, none is left.
VIEW_ORDERED := $(VIEWS)/$(TOP).lef $(foreach tag,$(VIEW_TAGS),$(VIEWS)/$(TOP)_$(tag).lib)

$(VIEW_WORK)/table.stamp: $(VIEW_TABLE) FORCE
	$(call stamp,$(VIEW_TABLE),$(VIEW_TABLE))

$(VIEW_WORK)/ordered.done: $(patsubst $(VIEWS)/%,$(VIEW_WORK)/%,$(VIEW_ORDERED)) $(VIEW_WORK)/table.stamp scripts/order_pins.py
	@rm -f $@ $(VIEW_ORDERED)
	cp $(patsubst $(VIEWS)/%,$(VIEW_WORK)/%,$(VIEW_ORDERED)) $(VIEWS)/
	python3 scripts/order_pins.py $(VIEW_TABLE) $(VIEW_ORDERED) || { rm -f $(VIEW_ORDERED); exit 1; }
	@touch $@
	@touch $(VIEW_ORDERED)
$(VIEW_ORDERED): $(VIEW_WORK)/ordered.done ;

$(VIEWS)/$(TOP)_%.sdc: constraints/bdm_%.sdc $(SDC_FILES) $(foreach tag,$(VIEW_TAGS),$(VIEW_WORK)/arrival_$(tag).txt) \
    scripts/integration_sdc.py
	python3 scripts/integration_sdc.py integration $< $@ $(foreach tag,$(VIEW_TAGS),$(VIEW_WORK)/arrival_$(tag).txt)

# Abstract check: the outline and every pin of the abstract as in release 1.0, so that the block
# drops into the chip unchanged. ABSTRACT_LEF names another LEF to check.
ABSTRACT_RECORD := tests/cases/abstract_1.0.txt
ABSTRACT_LEF ?= $(VIEWS)/$(TOP).lef

abstract-check: $(ABSTRACT_LEF) $(ABSTRACT_RECORD) scripts/compare_abstract.py
	python3 scripts/compare_abstract.py $(ABSTRACT_RECORD) $(ABSTRACT_LEF)

# The check must fail on a copy with smp_data[5] one M4 track (0.048 um) higher, naming that pin
# alone, and on one with smp_data[3] and smp_data[4] swapped, naming both and no other.
abstract-check-fails: $(ABSTRACT_LEF) $(ABSTRACT_RECORD) scripts/compare_abstract.py
	@mkdir -p $(VIEW_WORK)
	@awk '/^ *PIN smp_data\[5\]$$/,/^ *END smp_data\[5\]$$/ { if ($$1 == "RECT") { $$3 = sprintf("%.3f", $$3 + 0.048); \
	    $$5 = sprintf("%.3f", $$5 + 0.048) } } 1' $(ABSTRACT_LEF) > $(VIEW_WORK)/moved_pin.lef
	@if python3 scripts/compare_abstract.py $(ABSTRACT_RECORD) $(VIEW_WORK)/moved_pin.lef > $(VIEW_WORK)/moved_pin.log; then \
	    echo "compare_abstract passed a moved pin"; exit 1; fi
	@grep '^FAIL' $(VIEW_WORK)/moved_pin.log
	@test "$$(grep -c '^FAIL' $(VIEW_WORK)/moved_pin.log)" = 1 && grep -q '^FAIL pin smp_data\[5\]: moved by (+0.000, +0.048)' \
	    $(VIEW_WORK)/moved_pin.log || { echo "compare_abstract failed on the moved pin, but not on that pin alone"; exit 1; }
	@echo "compare_abstract failed on the moved pin, as it must"
	@sed -e '/^MACRO/,/^END LIBRARY/ { s/smp_data\[3\]/smp_data[swap]/g; s/smp_data\[4\]/smp_data[3]/g; s/smp_data\[swap\]/smp_data[4]/g }' \
	    $(ABSTRACT_LEF) > $(VIEW_WORK)/swapped_pins.lef
	@if python3 scripts/compare_abstract.py $(ABSTRACT_RECORD) $(VIEW_WORK)/swapped_pins.lef > $(VIEW_WORK)/swapped_pins.log; then \
	    echo "compare_abstract passed two swapped pins"; exit 1; fi
	@grep '^FAIL' $(VIEW_WORK)/swapped_pins.log
	@grep -q '^FAIL pin smp_data\[3\]: moved' $(VIEW_WORK)/swapped_pins.log && grep -q '^FAIL pin smp_data\[4\]: moved' \
	    $(VIEW_WORK)/swapped_pins.log && ! grep '^FAIL' $(VIEW_WORK)/swapped_pins.log | grep -v 'smp_data\[[34]\]' | grep -q . \
	    || { echo "compare_abstract failed on the swapped pins, but not on those two alone"; exit 1; }
	@echo "compare_abstract failed on the swapped pins, as it must"

# Model check: the port groups' setup at SS and hold at FF, from the models under a wrapper with the
# integration SDC, against the flat routed block with its extracted parasitics.
$(VIEW_WORK)/wrapper.v: $(VIEWS)/$(TOP).v scripts/model_wrapper.py
	python3 scripts/model_wrapper.py $< $(TOP) $@

# $(call view_ports,SOURCE,TAG,SDC,extra variables)
define view_ports
@env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VTS="$(FINAL_VTS)" FLOW_THREADS=$(THREADS) FLOW_TOP=$(TOP) FLOW_IN=$(BUILD)/final/bdm.odb \
    FLOW_CORNERS=$(call view_corner,$(2)) FLOW_SDC=$(3) PORTS_SOURCE=$(1) PORTS_OUT=$@ $(4) \
    $(PNR_RUN) scripts/port_timing.tcl > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
@$(LOG_CHECK) $(basename $@).log
endef

$(VIEW_WORK)/flat_%.txt: $(BUILD)/final/bdm.odb $(VIEWS)/$(TOP)_%.spef scripts/port_timing.tcl $(FLOW_COMMON)
	@echo "flat port timing $*"
	$(call view_ports,flat,$*,$(SDC_FUNC),PORTS_SPEF=$(VIEWS)/$(TOP)_$*.spef)

$(VIEW_WORK)/model_%.txt: $(VIEWS)/$(TOP)_%.lib $(VIEW_WORK)/wrapper.v $(VIEWS)/$(TOP)_func.sdc scripts/port_timing.tcl
	@echo "model port timing $*"
	$(call view_ports,model,$*,$(VIEWS)/$(TOP)_func.sdc,PORTS_MODEL=$< PORTS_WRAPPER=$(VIEW_WORK)/wrapper.v)

VIEW_RESULTS := $(foreach tag,SS FF,$(VIEW_WORK)/flat_$(tag).txt $(VIEW_WORK)/model_$(tag).txt)

# The shift SDC is only read on the SS model, for names that match nothing: the models are written in
# functional mode, so their figures say nothing of shift.
$(VIEW_WORK)/model_shift_SS.txt: $(VIEWS)/$(TOP)_SS.lib $(VIEW_WORK)/wrapper.v $(VIEWS)/$(TOP)_shift.sdc scripts/port_timing.tcl
	$(call view_ports,model,SS,$(VIEWS)/$(TOP)_shift.sdc,PORTS_MODEL=$< PORTS_WRAPPER=$(VIEW_WORK)/wrapper.v)

views-check: $(VIEW_RESULTS) $(VIEW_WORK)/model_shift_SS.txt scripts/compare_views.py
	@python3 scripts/compare_views.py $(VIEW_LIMITS) $(VIEW_RESULTS) > $(VIEWS)/check.rst; \
	    status=$$?; cat $(VIEWS)/check.rst; exit $$status

# The check must fail on the models as the timer wrote them, whose clock-to-output arcs lack the
# derates, and only for reading too kindly. It must also fail on an SS model whose late
# clock-to-output arcs are 10% too slow (derated by 1.15, not 1.05), and only for pessimism.
VIEW_WRITTEN := $(foreach tag,SS FF,$(VIEW_WORK)/model_written_$(tag).txt)

$(VIEW_WRITTEN): $(VIEW_WORK)/model_written_%.txt: $(VIEW_WORK)/written_%.lib $(VIEW_WORK)/wrapper.v $(VIEWS)/$(TOP)_func.sdc \
    scripts/port_timing.tcl
	$(call view_ports,model,$*,$(VIEWS)/$(TOP)_func.sdc,PORTS_MODEL=$< PORTS_WRAPPER=$(VIEW_WORK)/wrapper.v)

$(VIEW_WORK)/slow_arcs.sdc: $(VIEW_WORK)/model_func.sdc
	sed -e 's/^set_timing_derate -late 1.05 /set_timing_derate -late 1.15 /' $< > $@
	@test "$$(grep -c '^set_timing_derate -late 1.15 ' $@)" = 2 || { echo "$< has no late derate of 1.05"; rm $@; exit 1; }

$(VIEW_WORK)/slow_arcs_SS.lib: $(VIEW_WORK)/written_SS.lib $(VIEW_WORK)/slow_arcs.sdc scripts/derate_model.py
	python3 scripts/derate_model.py $(VIEW_WORK)/slow_arcs.sdc $< $@

$(VIEW_WORK)/model_slow_arcs_SS.txt: $(VIEW_WORK)/slow_arcs_SS.lib $(VIEW_WORK)/wrapper.v $(VIEWS)/$(TOP)_func.sdc \
    scripts/port_timing.tcl
	$(call view_ports,model,SS,$(VIEWS)/$(TOP)_func.sdc,PORTS_MODEL=$< PORTS_WRAPPER=$(VIEW_WORK)/wrapper.v)

views-check-fails: $(VIEW_RESULTS) $(VIEW_WRITTEN) $(VIEW_WORK)/model_slow_arcs_SS.txt scripts/compare_views.py
	@if python3 scripts/compare_views.py $(VIEW_LIMITS) $(VIEW_WORK)/flat_SS.txt $(VIEW_WORK)/model_written_SS.txt \
	    $(VIEW_WORK)/flat_FF.txt $(VIEW_WORK)/model_written_FF.txt > $(VIEW_WORK)/check_written.rst; then \
	    echo "compare_views passed the models as written"; exit 1; fi
	@tail -1 $(VIEW_WORK)/check_written.rst
	@grep -q '^compare_views: FAIL, .* kinder than' $(VIEW_WORK)/check_written.rst && \
	    ! grep -q '^compare_views: FAIL, .*pessimistic' $(VIEW_WORK)/check_written.rst || \
	    { echo "compare_views failed on the models as written, but not for reading too kindly alone"; exit 1; }
	@echo "compare_views failed on the models as written, as it must"
	@if python3 scripts/compare_views.py $(VIEW_LIMITS) $(VIEW_WORK)/flat_SS.txt $(VIEW_WORK)/model_slow_arcs_SS.txt \
	    $(VIEW_WORK)/flat_FF.txt $(VIEW_WORK)/model_FF.txt > $(VIEW_WORK)/check_slow_arcs.rst; then \
	    echo "compare_views passed the model with slow arcs"; exit 1; fi
	@tail -1 $(VIEW_WORK)/check_slow_arcs.rst
	@grep -q '^compare_views: FAIL, .*more pessimistic' $(VIEW_WORK)/check_slow_arcs.rst && \
	    ! grep -q '^compare_views: FAIL, .*kinder' $(VIEW_WORK)/check_slow_arcs.rst || \
	    { echo "compare_views failed on the model with slow arcs, but not for pessimism alone"; exit 1; }
	@echo "compare_views failed on the model with slow arcs, as it must"

# layout picture, and a copy in 16 colours small enough for runs/ and the README
picture: $(PLACED).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_PNG=$(abspath $(BUILD))/placed.png openroad -exit -no_init flow/picture.tcl
	convert $(BUILD)/placed.png -resize 640x -colors 16 $(BUILD)/placed_small.png

# the routed layout, with the signal wires of M2 to M4
picture-final: $(BUILD)/final/bdm.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $(BUILD))/final.png PICTURE_LAYERS="M2 M3 M4" \
	    openroad -exit -no_init flow/picture.tcl
	convert $(BUILD)/final.png -resize 640x -colors 16 $(BUILD)/final_small.png

# Floorplan of the final layout for the README: cells coloured by unit (a repair buffer by the unit
# that it drives), SRAMs named and pins on their edges, in 32 colours.
.PHONY: picture-units
picture-units: rf-units
	python3 scripts/floorplan_picture.py $(RF_DIR)/cells_layout.map $(BUILD)/floorplan.ppm $(BUILD)/floorplan.mvg "Cells by unit"
	convert $(BUILD)/floorplan.ppm -font DejaVu-Sans -draw "$$(cat $(BUILD)/floorplan.mvg)" -colors 32 -strip png8:$(BUILD)/floorplan_small.png
	@identify $(BUILD)/floorplan_small.png

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) build/signoff-early

# project checks beside sign-off (insertion delay, threshold mix, outline, scan shift, unknowns after reset)
-include scripts/checks.mk

# bench targets
-include tests/bench.mk

# cells and power of a signed-off layout
-include scripts/recovery.mk
