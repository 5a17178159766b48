# Pins in the block's own order, sourced by the power grid stage after the straps are in.

proc bits {name width} {
    set names {}
    for {set index 0} {$index < $width} {incr index} { lappend names "$name\[$index\]" }
    return $names
}

# interfaces
set samples [concat [bits smp_data 32] smp_valid]
set decisions [concat [bits dec_data 16] dec_valid dec_ready]
set write_address [concat [bits axil_awaddr 13] axil_awvalid axil_awready]
set write_data [concat [bits axil_wdata 32] [bits axil_wstrb 4] axil_wvalid axil_wready]
set write_response [concat [bits axil_bresp 2] axil_bvalid axil_bready]
set read_address [concat [bits axil_araddr 13] axil_arvalid axil_arready]
set read_data [concat [bits axil_rdata 32] [bits axil_rresp 2] axil_rvalid axil_rready]
set clocks_and_resets {core_rst_n core_clk ctl_clk ctl_rst_n}
set test [concat [bits scan_in 8] [bits scan_out 8] scan_en scan_mode]

# supply straps that come within reach of an edge, as {low high} spans along it
proc strap_spans {edge layer reach} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                switch $edge {
                    west { set distance [expr {[$box xMin] - [$die xMin]}] }
                    east { set distance [expr {[$die xMax] - [$box xMax]}] }
                    north { set distance [expr {[$die yMax] - [$box yMax]}] }
                    south { set distance [expr {[$box yMin] - [$die yMin]}] }
                }
                if {$distance >= $reach} continue
                if {$edge in {north south}} {
                    lappend spans [list [$box xMin] [$box xMax]]
                } else {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $spans
}

# Each run of interfaces starts at its offset and leaves a gap of five pitches between interfaces.
# An interface that would meet a supply strap moves on by one track at a time until every pin is
# clear of it, so a bus always sits between two straps. The pin placer takes a track as blocked
# where a pin would come within one track of a strap, more than the spacing rule, so pins keep two.
set pin_pitch 0.096
set interface_gap [expr {5 * $pin_pitch}]
set placed_pins {}

proc pin_run {edge layer start args} {
    global pin_pitch interface_gap placed_pins
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set pitch [ord::microns_to_dbu $pin_pitch]
    if {[lindex $args 0] eq "-pitch"} {
        set pitch [ord::microns_to_dbu [lindex $args 1]]
        set args [lrange $args 2 end]
    }
    if {$pitch % $step} { error "pins: pitch [ord::dbu_to_microns $pitch] um is off the $layer tracks" }

    set keep_clear [expr {[$tech_layer getWidth] / 2 + 2 * $step}]
    set pin_length [expr {int(ceil(double([$tech_layer getArea]) / [$tech_layer getWidth]))}]
    set straps [strap_spans $edge $layer [expr {$pin_length + [$tech_layer getSpacing]}]]
    set die [$block getDieArea]
    set offset [ord::microns_to_dbu $start]
    foreach interface $args {
        set offset [expr {$origin + int(ceil(double($offset - $origin) / $step)) * $step}]
        while {1} {
            set clear 1
            for {set index 0} {$index < [llength $interface]} {incr index} {
                set centre [expr {$offset + $index * $pitch}]
                foreach span $straps {
                    lassign $span low high
                    if {$centre + $keep_clear > $low && $centre - $keep_clear < $high} { set clear 0 }
                }
            }
            if {$clear} break
            incr offset $step
        }
        foreach port $interface {
            if {[$block findBTerm $port] eq "NULL"} { error "pins: no port $port" }
            set along [ord::dbu_to_microns $offset]
            switch $edge {
                west { set location [list 0 $along] }
                east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
                north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
                south { set location [list $along 0] }
            }
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            lappend placed_pins [list $port $edge $offset]
            incr offset $pitch
        }
        set offset [expr {$offset - $pitch + [ord::microns_to_dbu $interface_gap]}]
    }
}

# Samples enter level with the middle of the writer, since its port registers fan the channel field
# out to the state of every channel.
pin_run west M4 98.004 $samples

# The AXI4-Lite channels sit over the configuration block, the clocks and resets east of them over
# the middle of the engine's registers.
pin_run north M5 114.060 $write_address $write_data $write_response $read_address $read_data
# Clock and reset pins stand 20 tracks apart, so that no clock pin runs beside another signal.
pin_run north M5 145.500 -pitch 1.92 $clocks_and_resets

# Decisions leave level with the output stage, under the slicer's end of the engine.
pin_run east M4 119.004 $decisions

# Test pins go east of the SRAM columns.
pin_run south M5 125.004 $test

# Every signal port placed, each where it was asked to go. place_pin moves a pin whose place is taken
# to the nearest free track, with only a note in the log.
set asked [dict create]
foreach entry $placed_pins {
    lassign $entry port edge offset
    if {[dict exists $asked $port]} { error "pins: $port placed twice" }
    dict set asked $port [list $edge $offset]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    if {![dict exists $asked $port]} { error "pins: $port has no place in the pin order" }
    lassign [dict get $asked $port] edge offset
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set centre [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$centre != $offset} {
        error "pins: $port at [ord::dbu_to_microns $centre] um on the $edge edge, not [ord::dbu_to_microns $offset]"
    }
}
puts "pins: [dict size $asked] placed in order"
