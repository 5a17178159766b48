# Final database, DEF and netlist of the routed block, under the names that sign-off reads.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

check_placement
save_stage
run_checks check_macros check_supplies
