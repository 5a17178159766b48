# Leakage of a routed database at one corner (FLOW_CORNERS), in all and by threshold.

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner [lindex $corners 0]
with_output_to_variable text { report_power -digits 4 }
puts $text
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    puts "leakage: FAIL, no Total line in the power report"
    exit 1
}
puts [format "leakage %s %.3f mW" $corner [expr {$total * 1e3}]]

# by threshold, SRAMs apart; fill, decap and taps are counted in the power but not as cells
set scene [sta::cmd_scene]
set power [dict create SRAM 0.0 SLVT 0.0 LVT 0.0 RVT 0.0]
set cells [dict create SRAM 0 SLVT 0 LVT 0 RVT 0]
set unknown {}
set spare_power 0.0
set spare_cells 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match spare_* [get_full_name $inst]]} {
        set spare_power [expr {$spare_power + [lindex [sta::instance_power $inst $scene] 2]}]
        incr spare_cells
    }
    switch -glob $master {
        fakeram_* { set vt SRAM }
        *_ASAP7_75t_SL { set vt SLVT }
        *_ASAP7_75t_L { set vt LVT }
        *_ASAP7_75t_R { set vt RVT }
        default {
            lappend unknown $master
            continue
        }
    }
    dict set power $vt [expr {[dict get $power $vt] + [lindex [sta::instance_power $inst $scene] 2]}]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} { dict incr cells $vt }
}
if {[llength $unknown]} {
    puts "leakage: FAIL, [llength $unknown] cells of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}

set sum 0.0
foreach vt {SRAM SLVT LVT RVT} {
    set sum [expr {$sum + [dict get $power $vt]}]
    puts [format "leakage %s %-4s %.3f mW in %d cells" $corner $vt [expr {[dict get $power $vt] * 1e3}] [dict get $cells $vt]]
}
puts [format "leakage %s spares %.4f mW in %d cells, counted above by threshold" $corner [expr {$spare_power * 1e3}] $spare_cells]
# The report gives four digits, so the cells' sum must come within a part in a thousand of it.
if {abs($sum - $total) > 1e-3 * $total} {
    puts [format "leakage: FAIL, the cells sum to %.4f mW against %.4f mW in the report" [expr {$sum * 1e3}] [expr {$total * 1e3}]]
    exit 1
}
