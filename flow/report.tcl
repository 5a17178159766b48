# Figures of a stage: slack per clock, area, cells and threshold mix, and the worst paths.

set stage [file rootname [file tail $::env(FLOW_OUT)]]
set summary [open $::env(FLOW_REPORTS)/$stage.summary w]

foreach clock {core_clk ctl_clk} {
    set worst 0.0
    set total 0.0
    foreach path_end [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [$path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    set worst_path [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0]
    set slack [expr {$worst_path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst_path slack]]]}]
    puts $summary "setup_slack_$clock $slack"
    puts $summary "setup_tns_$clock [format %.1f [sta::time_sta_ui $total]]"
}
puts $summary "hold_slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

set cells 0
set area 0.0
set slvt 0
set rvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match *_ASAP7_75t_R $name]} { incr rvt }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $summary "rvt_pct [format %.1f [expr {100.0 * $rvt / max($cells, 1)}]]"
close $summary

report_checks -path_group core_clk -group_path_count 5 -fields {fanout} -digits 1 > $::env(FLOW_REPORTS)/$stage.core_clk.paths
report_checks -path_group ctl_clk -group_path_count 5 -fields {fanout} -digits 1 > $::env(FLOW_REPORTS)/$stage.ctl_clk.paths
report_design_area
puts [read [open $::env(FLOW_REPORTS)/$stage.summary]]
