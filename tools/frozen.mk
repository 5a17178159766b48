# Proof of a frozen synthesized netlist against the RTL as it stands, for RTL edits under a freeze
# that must keep the logic. FROZEN_NETLIST and FROZEN_STAGES name the netlist and the stages folder
# of its synthesis run.
# usage: make equivalence-frozen FROZEN_NETLIST=FILE FROZEN_STAGES=DIR THREADS=N

FROZEN_SAVED_GOAL := $(.DEFAULT_GOAL)

FROZEN_NETLIST ?=
FROZEN_STAGES ?=

.PHONY: equivalence-frozen
equivalence-frozen:
	@test -f "$(FROZEN_NETLIST)" && test -d "$(FROZEN_STAGES)" || \
	    { echo "equivalence-frozen: FROZEN_NETLIST must name a netlist and FROZEN_STAGES its stages folder"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "stage equivalence of $(FROZEN_NETLIST) with the RTL"
	@start=$$(date +%s); \
	    $(EQUIV_SCRIPT) $(BUILD)/equivalence-frozen $(FROZEN_NETLIST) $(FROZEN_STAGES) $(TOP) $(THREADS) "$(FLOW_LIBS)" \
	    "$(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(RTL_PARAMS))" $(RTL_FILES) > $(BUILD)/equivalence-frozen.log 2>&1 \
	    || { tail -30 $(BUILD)/equivalence-frozen.log; exit 1; }; \
	    echo "passed in $$(( $$(date +%s) - start )) s"
	@tail -3 $(BUILD)/equivalence-frozen.log

# An included target must not become the default goal.
.DEFAULT_GOAL := $(FROZEN_SAVED_GOAL)
