# ECO on the routed layout: slew, load and timing repaired on extracted wires, then the touched nets
# routed again.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted wires
# The kit has one set of extraction rules, so it serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extraction_options

# Electrical limits are counted with the scan enable's case lifted, as the tree is otherwise not timed.
proc report_limits {when} {
    unset_case_analysis [get_ports scan_en]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    puts [format "eco %s: %d slew and %d load violations, setup %.1f ps, hold %.1f ps" $when $slews $loads \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_limits before

remove_fillers

# Cells that keep their master and place are locked while the changed ones are legalized.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

global_route -start_incremental
repair_scan_enable {*}$::case_port_options

# Setup is repaired to 40 ps at the slow corner. Sign-off asks for 25 ps, and the flow keeps 35 ps
# after the ECO for a later leakage stage to spend, with 5 ps for the ECO's own wires. Without this
# margin the flow's setup after the ECO came out anywhere from 27 to 53 ps.
# Hold is repaired to 10 ps on these wires, with no padding of ends that meet. End by end, sign-off
# read hold at most 4.2 ps below this extraction (5.1 ps on the 1.0 layout), so its hold stays above
# the +5.2 ps of release 1.1.
slvt_for_setup
repair_timing -setup -setup_margin 40
repair_hold -hold_margin 10

# Shift mode times the scan enable from its port, which the tester may switch right at the clock edge,
# so the SE pins nearest the port need hold that the functional SDC never asks for. One more hold
# repair runs under the shift SDC, with the scan enable tree open to it.
foreach object [scan_enable_tree] { $object setDoNotTouch 0 }
read_sdc [file join [file dirname $::env(FLOW_SDC)] bdm_shift.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_hold -hold_margin 10
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach object [scan_enable_tree] { $object setDoNotTouch 1 }

set locked {}
dict for {name was} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $was} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { incr changed }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental -allow_congestion

# fill and wires
filler_placement $fill_cells
global_connect
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt {*}[route_time_options 1800]
check_placement
save_stage

# Extraction drops the router's patches, so the figures after the ECO come once the database is saved.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extraction_options
report_limits after
source [file join [file dirname [info script]] report.tcl]
