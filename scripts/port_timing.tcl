# Worst setup and hold slack of each port group at one corner, on the flat routed block or on its
# timing model, and at the flat block the clock arrival at the flops and SRAM clock pins.
# PORTS_SOURCE is flat or model, PORTS_OUT the result file; see the views section of the Makefile.

set source $::env(PORTS_SOURCE)
set out $::env(PORTS_OUT)
set corner $::env(FLOW_CORNERS)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)

if {$source eq "flat"} {
    # the final database with the flow's constraints and the views' parasitics
    source [file join [file dirname [info script]] .. flow setup.tcl]
    read_spef $::env(PORTS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
} elseif {$source eq "model"} {
    # The model stands as the one instance of a wrapper with the block's ports. The kit's buffers
    # are read for the driving cell that the integration SDC names.
    set_thread_count $::env(FLOW_THREADS)
    foreach vt $::env(FLOW_VTS) {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    read_liberty $::env(PORTS_MODEL)
    read_verilog $::env(PORTS_WRAPPER)
    link_design $::env(FLOW_TOP)_model
    set bdm_corner $corner
    read_sdc $::env(FLOW_SDC)
} else {
    error "PORTS_SOURCE must be flat or model, not $source"
}

# port groups
set port_groups [list \
    smp [list [get_ports {smp_valid smp_data[*]}] {}] \
    dec [list [get_ports dec_ready] [get_ports {dec_valid dec_data[*]}]] \
    axil [list [get_ports axil_* -filter "direction == input"] [get_ports axil_* -filter "direction == output"]] \
    scan [list [get_ports {scan_in[*] scan_mode scan_en}] [get_ports {scan_out[*]}]] \
    reset [list [get_ports {core_rst_n ctl_rst_n}] {}]]

# worst path of one group and side: slack in ps and the far end, or "none"
proc worst_path {side ports delay} {
    if {![llength $ports]} { return {} }
    set option [expr {$side eq "in" ? "-from" : "-to"}]
    set worst {}
    foreach path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set far [expr {$side eq "in" ? [$path pin] : [$path startpoint]}]
            set worst [list $slack [get_full_name $far]]
        }
    }
    return $worst
}

set result [open $out w]
puts $result "# $source $tag"
foreach {group sides} $port_groups {
    foreach side {in out} ports $sides {
        if {![llength $ports]} continue
        foreach {check delay} {setup max hold min} {
            set worst [worst_path $side $ports $delay]
            if {$worst eq ""} {
                puts $result "port $group $side $check none"
            } else {
                puts $result [format "port %s %s %s %.1f %s" $group $side $check {*}$worst]
            }
        }
    }
}

if {$source eq "flat"} {
    set srams [get_cells -filter "ref_name=~fakeram*"]
    set sram_pins [get_pins -of_objects $srams -filter "is_clock==1"]
    if {[llength $sram_pins] != 6} { error "[llength $sram_pins] SRAM clock pins, the block has six SRAMs" }

    # Port paths into or out of an SRAM rest on its typical-only view.
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    foreach {group sides} $port_groups {
        foreach side {in out} ports $sides {
            if {![llength $ports]} continue
            set ends [expr {$side eq "in" ? [list -from $ports -to $sram_inputs] : [list -from $srams -to $ports]}]
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                set slacks [lmap path $paths { sta::time_sta_ui [$path slack] }]
                if {[llength $slacks]} {
                    puts $result [format "sram %s %s %s %.1f" $group $side $check [tcl::mathfunc::min {*}$slacks]]
                } else {
                    puts $result "sram $group $side $check none"
                }
            }
        }
    }

    # clock arrival, late and rising, at the flops and at the SRAM clock pins
    set flop_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend flop_pins $pin }
    }
    foreach kind {flops srams} pins [list $flop_pins $sram_pins] {
        set arrivals {}
        foreach pin $pins {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} { error "[get_full_name $pin] has [llength $clocks] clocks" }
            dict lappend arrivals [get_name $clocks] [get_property $pin arrival_max_rise]
        }
        dict for {clock values} $arrivals {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $result [format "arrival %s %s %d %.1f %.1f %.1f" $clock $kind [llength $values] \
                [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
        }
    }
}
close $result
puts [read [open $out]]
