# Hold slack of every timed endpoint of a routed database at one corner, with chosen hold buffers taken
# out first. HOLD_REMOVE lists the buffers (empty for none). With HOLD_SPEF the nets take that file's
# parasitics and the rest keep estimates from the placement; HOLD_OUT gets one line an endpoint.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set corner [lindex $corners 0]

# The flow's timing after the clock tree. HOLD_SCAN_EN=free lifts the scan enable's case.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SCAN_EN) eq "free"} {
    unset_case_analysis [get_ports scan_en]
}

# buffers out
set removed 0
if {$::env(HOLD_REMOVE) ne ""} {
    set buffers {}
    set listing [open $::env(HOLD_REMOVE)]
    foreach name [split [string trim [read $listing]] \n] {
        if {[$block findInst $name] eq "NULL"} { error "hold_slack: no instance $name" }
        lappend buffers [get_cells $name]
    }
    close $listing
    set before [llength [$block getInsts]]
    remove_buffers $buffers
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $buffers]} {
        error "hold_slack: [llength $buffers] buffers listed, $removed taken out"
    }
}
puts "hold_slack: $removed buffers taken out"

# parasitics
estimate_parasitics -placement
if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
}

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tslack_ps"
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [string map {\\ {}} [get_full_name [$path_end pin]]]
    puts $out [format "%s\t%.2f" $pin [sta::time_sta_ui [$path_end slack]]]
    incr count
}
close $out
puts [format "hold_slack: %s, %d endpoints, worst %.2f ps" $corner $count [sta::time_sta_ui [sta::worst_slack_cmd min]]]
