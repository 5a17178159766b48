# Scan chains stitched by location after the first global placement.
# Chains 0 to 6 take the core_clk flops and chain 7 the ctl_clk flops, each cut into strips from west to
# east and run north on the strip's west half and back south on its east half. SDFH has only QN, so
# every flop inverts the shifted data.

source [file join [file dirname [info script]] setup.tcl]

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk}

# The clock port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops up one half of a strip and down the other, in bands of 5 um that alternate direction.
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set band [ord::microns_to_dbu 5.0]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set keyed {}
        foreach item $part {
            lassign $item inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 -[expr {$direction eq "up" ? "increasing" : "decreasing"}] $keyed]
        foreach item $keyed { lappend order [lindex $item 0] }
    }
    return $order
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc net_of {iterm prefix} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block ${prefix}_[[$iterm getInst] getName]]
        $iterm connect $net
    }
    return $net
}

# Buffers and ties that drove a scan output before the stitch drive nothing now.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dangling $input }
}

# flops by clock
set flops_of [dict create core_clk {} ctl_clk {}]
set left_out {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_(core|ctl)_rst_sync[./]} [$inst getName]]} {
        lappend left_out [$inst getName]
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of $clock]} {
        error "scan: [$inst getName] has no clock from core_clk or ctl_clk"
    }
    dict lappend flops_of $clock $inst
}
if {[llength $left_out]} { error "scan: reset synchronizer flops are scan flops: $left_out" }

set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
foreach clock {core_clk ctl_clk} {
    set chains [lsearch -all $chain_clocks $clock]
    set flops [lsort -integer -index 1 [lmap inst [dict get $flops_of $clock] { list $inst {*}[center $inst] }]]
    set count [llength $flops]
    set part 0
    foreach chain $chains {
        set first [expr {$part * $count / [llength $chains]}]
        set last [expr {($part + 1) * $count / [llength $chains] - 1}]
        set order [strip_order [lmap item [lrange $flops $first $last] { lindex $item 0 }]]

        set previous [port_net scan_in\[$chain\]]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] scan_q]
        }
        set out [$block findBTerm scan_out\[$chain\]]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL"} { remove_dangling $old }

        puts $report [format "chain %d %s %d flops, first %s, last %s" $chain $clock [llength $order] \
                          [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr part
    }
}
close $report
save_stage
