# Clock insertion delay at every flop and SRAM clock pin, slow corner, propagated clocks

set platform $::env(PLATFORM_DIR)
set limit 350.0

# slow corner libraries and the layout
foreach vt $::env(CHECK_VTS) {
    foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CHECK_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics: those given, else extracted from the routed wires, else estimated from the placement.
# The estimate ran about 70 ps over the extracted figure on the routed layout, so it serves only a layout
# that has no wires yet.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: $::env(CHECK_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF_OUT)
    read_spef $::env(CHECK_SPEF_OUT)
    puts "parasitics: extracted from the routed wires, $::env(CHECK_SPEF_OUT)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement, no routed wires"
}

# clock pins of the flops and SRAMs
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "is_clock==1"]
if {[llength $sram_pins] != 6} {
    puts "check_insertion: FAIL, [llength $sram_pins] SRAM clock pins found, the block has six SRAMs"
    exit 1
}
set pins {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $sram_pins] {
    dict set pins [get_full_name $pin] $pin
}

set arrivals {}
set unclocked {}
dict for {name pin} $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked "$name ([llength $clocks] clocks)"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unclocked "$name (no arrival)"
        continue
    }
    dict lappend arrivals [get_name $clocks] [list $arrival $name]
}

set failures 0
if {[llength $unclocked]} {
    puts "check_insertion: FAIL, [llength $unclocked] clock pins without exactly one clock: [lrange $unclocked 0 4]"
    incr failures
}

foreach clock {core_clk ctl_clk} {
    if {![dict exists $arrivals $clock]} {
        puts "check_insertion: FAIL, no clock pin reached by $clock"
        incr failures
        continue
    }
    set sorted [lsort -real -decreasing -index 0 [dict get $arrivals $clock]]
    set total 0.0
    foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
    set worst [lindex $sorted 0 0]
    puts [format "%s: %d pins, insertion delay max %.1f ps, mean %.1f ps, min %.1f ps (limit %.0f ps)" \
        $clock [llength $sorted] $worst [expr {$total / [llength $sorted]}] [lindex $sorted end 0] $limit]
    foreach entry [lrange $sorted 0 4] {
        puts [format "  %.1f ps  %s" {*}$entry]
    }
    if {$worst > $limit} {
        puts [format "check_insertion: FAIL, %s reaches %.1f ps, over %.0f ps" $clock $worst $limit]
        incr failures
    }
}

foreach pin $sram_pins {
    puts [format "  SRAM %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

if {$failures} {
    exit 1
}
puts "check_insertion: passed"
