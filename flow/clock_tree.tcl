# Clock trees for core_clk and ctl_clk from the north edge, then hold repair at the fast corner.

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
    -max_skew 30

# Each SRAM's clock gate moves beside its clock pin and is fed from the input of the nearest tree
# buffer that drives registers of its clock. Hung on the leaf net itself, an SRAM pin of 25 fF and its
# wire slowed the leaf's register clocks past the clock slew limit; a gate of four times the drive
# keeps the SRAM clock edge sharp.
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

    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "clock tree: [[$pin getInst] getName] gated by [$gate getName] beside [$leaf getName], [format %.1f [ord::dbu_to_microns $best]] um away"
}
global_connect

# Port budgets count from the registers' mean clock arrival from here on.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The two trees are balanced to each other, as the crossings between them are timed edge to edge.
# Buffers at the root of the shallower tree make up the difference, one at a time while it is over 10 ps.
for {set added 0} {$added < 24} {incr added} {
    set core_arrival [mean_clock_arrival core_clk slow]
    set ctl_arrival [mean_clock_arrival ctl_clk slow]
    set gap [expr {$core_arrival - $ctl_arrival}]
    puts [format "clock tree: mean arrival core_clk %.1f, ctl_clk %.1f" $core_arrival $ctl_arrival]
    if {abs($gap) <= 10} break
    set late_port [expr {$gap > 0 ? "ctl_clk" : "core_clk"}]
    set root [[$block findBTerm $late_port] getNet]
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${late_port}_balance -net_name ${late_port}_balance
    estimate_parasitics -placement
}
report_clock_skew
report_clock_latency -include_internal_latency

# Hold is repaired at the fast corner with 15 ps in hand, since sign-off on extracted wires found
# 9 ps less than these estimates; setup is kept at the slow corner.
repair_timing -hold -hold_margin 15
slvt_for_setup
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] report.tcl]
save_stage
