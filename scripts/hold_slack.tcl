# Hold slack of every end at the fast corner of a routed database, on the flow's own extraction or,
# with HOLD_WIRES set to placement or global_routing, on the estimates of the earlier stages.
# HOLD_SLACK_OUT gets one line an end: slack in ns, end pin, start pin.

source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the same extraction as the ECO stage, or the same estimates as the clock-tree or routing stage
set wires [expr {[info exists ::env(HOLD_WIRES)] ? $::env(HOLD_WIRES) : "extracted"}]
if {$wires eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extraction_options
} elseif {$wires in {placement global_routing}} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -$wires
} else {
    puts "hold_slack: FAIL, HOLD_WIRES is $wires, not extracted, placement or global_routing"
    exit 1
}

# Port delays count from the mean clock arrival, which is measured again on these wires.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set corner [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]
set out [open $::env(HOLD_SLACK_OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max 1e6] {
    set slack [$path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $out [format "%.6f\t%s\t%s" [expr {$slack * 1e9}] [string map {\\ {}} $end] [string map {\\ {}} $start]]
    incr count
}
close $out
if {$count == 0} {
    puts "hold_slack: FAIL, no hold check found"
    exit 1
}
puts "hold_slack: $count ends at $corner on $wires wires, worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
