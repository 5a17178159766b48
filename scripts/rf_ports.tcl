# Register-file read ports of a routed database at one corner: worst slack from each port's address
# register through its read mux, and from the entries to the same capturing registers.

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner [lindex $corners 0]
set check [expr {$corner eq "fast" ? "min" : "max"}]

# As in the flow's stages after the clock tree, the constraints are read again with the tree marked as
# built, so that the port budgets count from the layout's clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted wires, as in the flow's ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extraction_options

# registers of the file by name
set address {}
set entries {}
foreach cell [get_cells *] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^u_engine\.u_regfile\.address\[([0-7])\]\[[0-9]+\]} $name -> port]} {
        dict lappend address $port $cell
    } elseif {[regexp {^u_engine\.u_regfile\.g_entry\[[0-9]+\]\.value\[} $name]} {
        lappend entries $cell
    }
}
if {[llength [dict keys $address]] != 8 || ![llength $entries]} {
    puts "rf_ports: FAIL, address registers of [llength [dict keys $address]] read ports and [llength $entries] entry registers found"
    exit 1
}

# A register's name without its bit and cell suffix names the register of the RTL.
proc register_of {pin} {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc worst {paths} {
    if {![llength $paths]} { return none }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# A read port's paths end at the data pins of its users' registers. Paths into scan inputs and the
# address register's own hold loop are left out.
proc read_port_paths {paths} {
    set kept {}
    foreach path $paths {
        set pin [$path pin]
        set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        if {[get_property $pin lib_pin_name] ne "D" || [string match u_engine.u_regfile.* $cell]} continue
        lappend kept $path
    }
    return $kept
}

set out [open $::env(RF_PORTS_OUT) w]
puts $out [format "corner %s, check %s, parasitics extracted, worst slack of the block %.1f ps" $corner $check \
              [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
puts $out [format "%-5s %9s %9s %9s  %s" port from_addr from_entry endpoints capturing_registers]
set worst_slack {}
for {set port 0} {$port < 8} {incr port} {
    set from [dict get $address $port]
    set paths [read_port_paths [find_timing_paths -from $from -path_delay $check -group_path_count 100000 \
                                    -endpoint_path_count 1 -unique_paths_to_endpoint]]
    if {![llength $paths]} {
        puts "rf_ports: FAIL, no timed path from the address register of R$port to a register outside the file"
        exit 1
    }
    set ends {}
    set registers {}
    foreach path $paths {
        set pin [$path pin]
        lappend ends $pin
        dict incr registers [register_of $pin]
    }
    set entry_paths [find_timing_paths -from $entries -to $ends -path_delay $check -group_path_count 1]
    set names {}
    dict for {register count} $registers { lappend names "$register ($count)" }
    puts $out [format "R%-4d %9s %9s %9d  %s" $port [worst $paths] [worst $entry_paths] [llength $ends] [join $names ", "]]
    set slack [[lindex $paths 0] slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_from $from
        set worst_to [lindex $ends 0]
    }
}
puts $out ""
close $out

# the worst port's path in full
report_checks -from $worst_from -to $worst_to -path_delay $check -fields {fanout cap slew} -digits 1 >> $::env(RF_PORTS_OUT)
puts [read [open $::env(RF_PORTS_OUT)]]
