# Leakage recovery on the routed layout: cells with setup slack to spare move to a higher threshold of
# the same footprint (SLVT to LVT, LVT to RVT), so that no wire changes.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted wires, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extraction_options

proc worst_slack {min_max} { return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] }

proc leakage_mw {} {
    with_output_to_variable text { report_power -corner slow -digits 4 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> leakage]} { error "leakage: no Total line in the power report" }
    return [expr {$leakage * 1e3}]
}

# Slew and load limits are counted with the scan enable's case lifted, as in the ECO stage, and the
# failing pins are returned. The case is set again by hand: reading the SDC again would pick new
# reference registers for the port budgets, and move port paths that no swap touched.
proc limit_violators {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set_case_analysis 0 [get_ports scan_en]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

# The flow's extracted setup at SS came 4 to 8 ps under sign-off's, so 32 ps here keeps sign-off's
# setup at the +35.3 ps of release 1.1 or better. Hold keeps the ECO's 10 ps margin at FF. A path meets a bar to within a
# thousandth of a ps, so that one that starts on it is not counted as failing.
set setup_start [worst_slack max]
set hold_start [worst_slack min]
set limits_start [llength [limit_violators]]
set setup_bar [expr {min(32.0, $setup_start)}]
set hold_bar [expr {min(10.0, $hold_start)}]
set leakage_start [leakage_mw]
puts [format "leakage recovery: setup %.1f ps (bar %.1f), hold %.1f ps (bar %.1f), %d limit violations, leakage %.3f mW at SS" \
          $setup_start $setup_bar $hold_start $hold_bar $limits_start $leakage_start]

# Each threshold steps up one place. The twin must match the cell in size and pins, as the routed
# wires stay where they are.
set db [ord::get_db]
set next_vt {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
set twins {}
proc twin {master} {
    global db next_vt twins
    set name [$master getName]
    if {[dict exists $twins $name]} { return [dict get $twins $name] }
    set twin ""
    foreach {from to} $next_vt {
        if {[string match *$from $name]} {
            set other [$db findMaster [string range $name 0 end-[string length $from]]$to]
            if {$other ne "NULL" && [footprint $master] eq [footprint $other]} { set twin $other }
            if {$other ne "NULL" && $twin eq ""} { puts "leakage recovery: $name and [$other getName] differ in footprint" }
        }
    }
    dict set twins $name $twin
    return $twin
}

# Candidates: placed cells with a timed path and a twin, neither in the clock network nor
# dont_touch (the scan enable tree, spare gates). The reset synchronizer flops keep their threshold, as
# a higher one resolves metastability more slowly, and so do the spare flops, whose fixes need the speed.
proc candidates {} {
    global block frozen
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $frozen $inst]} continue
        if {[regexp {^u_(core|ctl)_rst_sync[./]|^spare_} [$inst getName]]} continue
        if {[twin $master] eq ""} continue
        set slack ""
        set clock 0
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} { set slack $pin_slack }
            if {[get_property $pin direction] eq "output" && [get_property $pin clocks] ne ""} { set clock 1 }
        }
        if {$clock || $slack eq "" || $slack > 1e6} continue
        lappend found [list $inst $slack]
    }
    return [lsort -real -decreasing -index 1 $found]
}

# A swap goes back to the cell's last threshold. A cell taken back is tried no more, unless it went
# back with half of its batch.
proc undo {inst {freeze 1}} {
    global swapped history frozen
    if {[dict exists $swapped $inst]} {
        $inst swapMaster [dict get $swapped $inst]
        dict unset swapped $inst
    } else {
        $inst swapMaster [dict get $history $inst]
        dict unset history $inst
    }
    if {$freeze} { dict set frozen $inst 1 }
}

proc path_insts {path_end} {
    set insts {}
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL"} { lappend insts [$iterm getInst] }
    }
    return $insts
}

# A swap also moves the paths beside it: a lighter load speeds up its driver, and a lighter flop clock
# pin makes its clock leaf earlier. These are the cells on the nets that a path drives, and on the
# clock nets from its end point back to the root, through leaf buffers and clock gates.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [sta::db_to_sta_pin $iterm] clocks] ne ""} {
            return $iterm
        }
    }
    return ""
}

proc near_insts {path_end} {
    set nets {}
    set insts [path_insts $path_end]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    set iterm ""
    set end_pin [sta::sta_to_db_pin [[$path_end path] pin]]
    if {$end_pin ne "" && $end_pin ne "NULL"} { set iterm [clock_input [$end_pin getInst]] }
    while {$iterm ne "" && ![dict exists $nets [$iterm getNet]]} {
        set net [$iterm getNet]
        dict set nets $net 1
        set iterm ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set iterm [clock_input [$driver getInst]] }
        }
    }
    set found {}
    foreach net [dict keys $nets] {
        foreach iterm [$net getITerms] { dict set found [$iterm getInst] 1 }
    }
    return [dict keys $found]
}

proc in_pool {insts pool} {
    set found {}
    foreach inst $insts {
        if {[dict exists $pool $inst]} { dict set found $inst 1 }
    }
    return [dict keys $found]
}

# The paths under a bar take back the batch's swaps on them. Where they have none, they take back
# those beside them, or else the earlier batches' swaps on or beside them. The paths are timed again
# in full each round until none is left. Where nothing of the kind is found, the half of the batch
# with the least slack goes back, free to be tried again.
proc undo_failing {} {
    global swapped history setup_bar hold_bar
    set undone 0
    while {[dict size $swapped]} {
        sta::delays_invalid
        set ends [concat \
            [find_timing_paths -path_delay max -slack_max [expr {$setup_bar - 0.001}] -group_path_count 100000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay min -slack_max [expr {$hold_bar - 0.001}] -group_path_count 100000 -endpoint_path_count 1]]
        if {![llength $ends]} break
        set on_paths {}
        set near {}
        foreach path_end $ends { lappend on_paths {*}[path_insts $path_end] }
        set found [in_pool $on_paths $swapped]
        if {![llength $found]} {
            foreach path_end $ends { lappend near {*}[near_insts $path_end] }
            set found [in_pool $near $swapped]
        }
        if {![llength $found]} { set found [in_pool [concat $on_paths $near] $history] }
        if {[llength $found]} {
            foreach inst $found { undo $inst }
            incr undone [llength $found]
            continue
        }
        set last [lrange [dict keys $swapped] [expr {[dict size $swapped] / 2}] end]
        puts [format "leakage recovery: %d paths under the bar with no swapped cell on or beside them (first %s, %.2f ps), %d cells taken back" \
                  [llength $ends] [get_full_name [[[lindex $ends 0] path] pin]] [sta::time_sta_ui [[lindex $ends 0] slack]] [llength $last]]
        foreach inst $last { undo $inst 0; incr undone }
    }
    return $undone
}

# Slew and load faults take back the swapped drivers of their nets.
proc undo_limits {} {
    global swapped limits_start
    set undone 0
    while {[dict size $swapped]} {
        set pins [limit_violators]
        if {[llength $pins] <= $::limits_start} break
        set before $undone
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                set inst [$driver getInst]
                if {[$driver isOutputSignal] && [dict exists $swapped $inst]} {
                    undo $inst
                    incr undone
                }
            }
        }
        if {$undone == $before} {
            puts "leakage recovery: [llength $pins] limit violations with no swapped driver, batch taken back"
            foreach inst [dict keys $swapped] { undo $inst 0; incr undone }
        }
    }
    return $undone
}

# batches by slack, the widest first
set frozen {}
set history {}
set batch_slacks {400 300 200 150 120 100 85 70 60 52 46 40}
set iteration 0
foreach least $batch_slacks {
    incr iteration
    set leakage_before [leakage_mw]
    set swapped {}
    foreach candidate [candidates] {
        lassign $candidate inst slack
        if {$slack < $least} break
        dict set swapped $inst [$inst getMaster]
        $inst swapMaster [twin [$inst getMaster]]
    }
    set tried [dict size $swapped]
    set undone [expr {[undo_failing] + [undo_limits]}]
    set kept [dict size $swapped]
    set history [dict merge $history $swapped]
    puts [format "leakage recovery %2d: slack from %3d ps, %5d of %5d cells swapped, %3d earlier swaps taken back, setup %.2f ps, hold %.2f ps, leakage %.3f to %.3f mW" \
              $iteration $least $kept $tried [expr {$undone - ($tried - $kept)}] [worst_slack max] [worst_slack min] $leakage_before [leakage_mw]]
}

# threshold mix and bars at the end
set mix {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
    dict incr mix $vt
}
puts "leakage recovery: cells by threshold $mix"
sta::delays_invalid
set setup_end [worst_slack max]
set hold_end [worst_slack min]
set limits_end [llength [limit_violators]]
puts [format "leakage recovery: setup %.2f ps, hold %.2f ps, %d limit violations, leakage %.3f to %.3f mW at SS" \
          $setup_end $hold_end $limits_end $leakage_start [leakage_mw]]
if {$setup_end < $setup_bar - 0.001 || $hold_end < $hold_bar - 0.001 || $limits_end > $limits_start} {
    error "leakage recovery: the layout misses a bar"
}

check_placement
save_stage
source [file join [file dirname [info script]] report.tcl]
