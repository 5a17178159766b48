# Leakage of every instance of a routed database at one corner (FLOW_CORNERS), written to LEAKAGE_OUT,
# with the total that report_power gives for the same session.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set corner [lindex $corners 0]

set out [open $::env(LEAKAGE_OUT) w]
puts $out "instance\tcell\tleakage_w"
set sum 0.0
foreach inst [sta::network_leaf_instances] {
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    set sum [expr {$sum + $leakage}]
    puts $out [format "%s\t%s\t%.9e" [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $leakage]
}
close $out

with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    puts "leakage_cells: FAIL, no Total line in the power report"
    exit 1
}
puts [format "leakage_cells: %s, sum of instances %.6f mW, report_power %.6f mW" $corner [expr {$sum * 1e3}] [expr {$total * 1e3}]]
if {abs($sum - $total) > 1e-6 * $total} {
    puts "leakage_cells: FAIL, the instances do not sum to the report's total"
    exit 1
}
puts [format "leakage %s %.3f mW" $corner [expr {$sum * 1e3}]]
