# Legal placement with the scan chains closed, design rules and setup repaired.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Every port that switches meets a buffer of its own, so that its load and drive stay as budgeted.
# The port nets are then kept from repair, which once took the buffer off ctl_rst_n again to speed up
# its synchronizer's paths. The clock ports are left to the tree builder. The scan enable switches in
# shift mode, so its case is lifted here, or it would get no buffer.
unset_case_analysis [get_ports scan_en]
buffer_ports
read_sdc $::env(FLOW_SDC)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    [$bterm getNet] setDoNotTouch 1
}

# scan_en and the reset nets reach every register: design repair builds their buffer trees. It keeps a
# fifth of each slew limit in hand, since the scan enable's long wires come out longer once routed.
estimate_parasitics -placement
repair_scan_enable {*}$::case_port_options -slew_margin 20
detailed_placement

estimate_parasitics -placement
slvt_for_setup
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] report.tcl]
save_stage

# netlist for the equivalence check, without the taps, which have no function
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} { lappend taps [$master getName] }
    }
}
write_verilog -remove_cells $taps [file rootname $::env(FLOW_OUT)].v
run_checks check_constraints check_macros check_supplies
