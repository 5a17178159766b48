# Clock trees for core_clk and ctl_clk from the north edge, the scan chains stitched again by clock
# leaf, then hold repair at the fast corner.

source [file join [file dirname [info script]] setup.tcl]

# Each SRAM is clocked through its own clock gate. The gates leave the clock net while the tree is
# built, so that the tree builder gives the SRAMs no macro tree of their own clocked far ahead of the
# registers. They join the register tree after.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock tree: [$inst getName] is not clocked through a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates $pin $gate [$gate_clock getNet]
    $gate_clock disconnect
}

# Clock wires go on M5, which has a third of the resistance that the platform estimates for clocks.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}[tree_skew_options 30]

# Each SRAM's clock gate moves beside its clock pin and is fed two levels above the nearest tree buffer
# that drives registers of its clock. Hung on the leaf net itself, an SRAM pin of 25 fF and its wire
# slowed the leaf's register clocks past the clock slew limit; a gate of four times the drive keeps the
# SRAM clock edge sharp. Fed two levels up, the SRAM is clocked about 45 ps before the registers that
# feed it rather than 5 ps after. The fakeram inputs ask for 50 ps of hold at every corner, which took
# over 500 hold cells with the SRAM at the leaf's level, while their setup keeps over 45 ps to spare.
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set registers 0
                foreach load [[$out getNet] getITerms] {
                    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { incr registers }
                }
                if {$registers} { lappend leaves $inst [$out getNet] }
                lappend nets [$out getNet]
            }
        }
    }
    return $leaves
}
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach {pin gate root} $sram_gates {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach {buffer net} [tree_leaves $root] {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set leaf $buffer }
    }
    if {$best eq ""} { error "clock tree: no register leaf for [[$pin getInst] getName]" }

    set feed [[$leaf findITerm A] getNet]
    for {set level 0} {$level < 2} {incr level} {
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set feed [[[$iterm getInst] findITerm A] getNet]
                break
            }
        }
    }

    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "clock tree: [[$pin getInst] getName] gated by [$gate getName] beside [$leaf getName], [format %.1f [ord::dbu_to_microns $best]] um away, fed from [$feed getName]"
}
global_connect

# Port budgets count from the registers' mean clock arrival from here on.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The two trees are balanced to each other, as the crossings between them are timed edge to edge.
# Buffers at the root of the tree that starts shallower make up the difference, one at a time while
# that tree is still more than 10 ps behind. Only that tree takes buffers: one buffer is worth about
# 24 ps, so buffering whichever tree is behind can swap which tree is ahead at every step and never settle.
set late_port [expr {[mean_clock_arrival core_clk slow] > [mean_clock_arrival ctl_clk slow] ? "ctl_clk" : "core_clk"}]
for {set added 0} {$added < 24} {incr added} {
    set core_arrival [mean_clock_arrival core_clk slow]
    set ctl_arrival [mean_clock_arrival ctl_clk slow]
    puts [format "clock tree: mean arrival core_clk %.1f, ctl_clk %.1f" $core_arrival $ctl_arrival]
    set behind [expr {$late_port eq "ctl_clk" ? $core_arrival - $ctl_arrival : $ctl_arrival - $core_arrival}]
    if {$behind <= 10} break
    set root [[$block findBTerm $late_port] getNet]
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${late_port}_balance -net_name ${late_port}_balance
    estimate_parasitics -placement
}
if {$added == 24} { error "clock tree: $late_port still more than 10 ps behind after 24 buffers" }
report_clock_skew
report_clock_latency -include_internal_latency

# SRAM clocks against the registers that feed them
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "clock tree: no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}
foreach {pin gate root} $sram_gates {
    set ram [[$pin getInst] getName]
    set clock_pin [get_pins $ram/clk]
    set times {}
    foreach start [get_fanin -to [get_pins $ram/* -filter "direction == input"] -startpoints_only] {
        if {[get_property $start direction] eq "input" && $start ne $clock_pin} { lappend times [clock_arrival $start fast] }
    }
    puts [format "clock tree: %s clocked at %.1f ps, its %d feeding registers at %.1f ps on average, at the fast corner" \
              $ram [clock_arrival $clock_pin fast] [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# scan chains stitched again by clock leaf
# A shift path between two flops of one leaf net needs no hold cell, but a step to a leaf that the
# clock reaches later may, so each chain takes the flops of a leaf one after another. A chain keeps
# its flops, its first and last flop and, roughly, the way that the stitch by location gave it.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} { return "" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV)} $master]} { lappend nets [[$inst findITerm Y] getNet] }
        }
    }
    error "scan: chain from [$net getName] ends nowhere"
}

# A repeater that drove nothing but a scan input goes, with its net.
proc scan_drop_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    scan_drop_unloaded $input
}

# Steps between leaves, and the length of the steps in um, along a chain.
proc chain_steps {flops} {
    set leaves 0
    set length 0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr leaves }
        lassign [$previous getLocation] x0 y0
        lassign [$next getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    list $leaves [ord::dbu_to_microns $length]
}

set restitched 0
set before {0 0}
set after {0 0}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[set flop [scan_successor $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # A run is the flops of one leaf that follow each other within 200 places on the first stitch, so
    # that a leaf met again further on starts a run of its own and the chain takes no long way back.
    # The runs go in the order of their flops' mean place, and within a run each step goes to the
    # nearest flop left.
    set runs [dict create]
    set groups {}
    set position 0
    foreach flop [lrange $flops 1 end-1] {
        incr position
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {[dict exists $runs $leaf] && $position - [lindex [dict get $runs $leaf] end 0] > 200} {
            lappend groups [dict get $runs $leaf]
            dict unset runs $leaf
        }
        dict lappend runs $leaf [list $position $flop]
    }
    lappend groups {*}[dict values $runs]
    set groups [lmap run $groups {
        set sum 0
        foreach member $run { incr sum [lindex $member 0] }
        list [expr {double($sum) / [llength $run]}] [lmap member $run { lindex $member 1 }]
    }]
    set order [list $first]
    foreach group [lsort -real -index 0 $groups] {
        set left [lindex $group 1]
        while {[llength $left]} {
            lassign [[lindex $order end] getLocation] x0 y0
            set best ""
            set index 0
            foreach flop $left {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$best eq "" || $distance < $best} { set best $distance; set nearest $index }
                incr index
            }
            lappend order [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
        }
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} { error "scan: chain $chain lost flops while stitched again" }

    set before [lmap total $before add [chain_steps $flops] { expr {$total + $add} }]
    set after [lmap total $after add [chain_steps $order] { expr {$total + $add} }]
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        set si [$next findITerm SI]
        set old [$si getNet]
        set new [[$previous findITerm QN] getNet]
        if {$old eq $new} continue
        $si disconnect
        $si connect $new
        incr restitched
        scan_drop_unloaded $old
    }
}
puts [format "scan: %d scan inputs stitched again; steps between leaves %d before, %d after; step length %.0f um before, %.0f um after" \
          $restitched [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]

# Hold is repaired at the fast corner only where an end misses on these estimates, with no margin and
# no padding of ends that meet, and setup at the slow corner. The estimates came within 5 ps of the
# extracted wires, either way, for 98% of the ends near the worst, so the ECO adds the rest where it
# knows the wires.
repair_hold -hold_margin 0
slvt_for_setup
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] report.tcl]
save_stage
