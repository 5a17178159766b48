# Global and detailed routing of signals and clocks on M2 to M7, with timing kept after each.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# global route
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
slvt_for_setup
repair_timing -setup
# Hold only where an end misses on the global routes' estimates, with no margin and no padding of
# ends that meet: the ECO adds the rest on extracted wires.
repair_hold -hold_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# fill the rows before the wires go in
filler_placement $fill_cells
global_connect

detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt {*}[route_time_options 1800]
check_placement

source [file join [file dirname [info script]] report.tcl]
save_stage
