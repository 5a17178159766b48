# Leakage of a routed database at one corner (FLOW_CORNERS), by group of cells.

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner [lindex $corners 0]
with_output_to_variable text { report_power }
puts $text
foreach line [split $text \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        puts [format "leakage %s %.3f mW" $corner [expr {$leakage * 1e3}]]
        exit 0
    }
}
puts "leakage: FAIL, no Total line in the power report"
exit 1
