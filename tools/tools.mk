# The tools behind each step, their options and the messages that stop the flow.
# The Makefile at the root names none of them; it uses the variables below.

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# placement and routing (takes OpenROAD's Tcl)
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit
# Hold repair keeps nothing in hand at ends that already meet its margin. Without this option the
# layout tool pads ends that meet narrowly, for up to 0.6% of the cell area in each call.
PNR_HOLD_OPTIONS := -hold_missed_only

# equivalence of the placed netlist with the RTL
EQUIV_TOOL := eqcheck
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_INPUTS := tools/equiv.sh tools/eqcheck.yaml.in
EQUIV_REF = $(SYNTH_TOOL) ref
EQUIV_RUN = $(EQUIV_TOOL) --config

# messages in a stage log that fail the stage: constraints that match nothing (OpenSTA's
# not-found and does-nothing warnings, and the synthesis tool's dropped SDC commands)
LOG_CHECK = tools/hooks/check_log.sh

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version; poppy --version

# proof of a frozen netlist against the RTL (make equivalence-frozen)
include tools/frozen.mk
