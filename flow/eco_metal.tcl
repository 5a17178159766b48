# Metal-only ECO on the released layout. A patch (ECO_PATCH) takes spare cells that the base layers
# already hold and moves pins onto other nets. Only the nets whose pins changed are routed again, and
# cells, places and fill stay exactly as released: the stage fails if any of them differ at the end.

set step_start [clock milliseconds]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set patch_file $::env(ECO_PATCH)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# step times
set steps {}
proc step_done {name} {
    global steps step_start
    set now [clock milliseconds]
    lappend steps $name [expr {($now - $step_start) / 1000.0}]
    puts [format "eco_metal step %s: %.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}
step_done load

# patch lines
# Words are split on white space, and a # starts a comment. Names are written as the database holds
# them, escapes included (u_cfg.aw_addr\[3\]).
set patch {}
set number 0
set channel [open $patch_file]
foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words]} { lappend patch [list $number {*}$words] }
}
close $channel

set faults {}
proc fault {number text} { lappend ::faults "$::patch_file:$number: $text" }

proc spare_module {name} {
    if {[regexp {^(spare_.+_[0-9][0-9])_[a-z0-9_]+$} $name -> module]} { return $module }
    return ""
}

# INSTANCE/PIN of a signal pin, or "" after a fault
proc patch_pin {number word} {
    set slash [string last / $word]
    if {$slash < 1} {
        fault $number "$word is not INSTANCE/PIN"
        return ""
    }
    set name [string range $word 0 [expr {$slash - 1}]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fault $number "no instance $name"
        return ""
    }
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fault $number "[[$inst getMaster] getName] has no signal pin [string range $word [expr {$slash + 1}] end]"
        return ""
    }
    return $iterm
}

# A module's tie net holds every input of its spares low. It is dont_touch, like the gates.
proc tie_net {module} {
    set net [$::block findNet ${module}_tie]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# A spare is unused while every input but its clock is on its module's tie net and no output is
# connected. The flop's clock pin stays on its clock tree.
proc spare_faults {inst} {
    set module [spare_module [$inst getName]]
    set tie [tie_net $module]
    if {$tie eq ""} { return [list "$module has no tie net ${module}_tie"] }
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend found "output $pin drives [$net getName]"
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
            lappend found "input $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie"
        }
    }
    return $found
}

# Every name is checked, and every spare that the patch takes must be unused, before anything changes.
set spares {}
set takes {}
set new_nets {}
set named_nets {}
foreach entry $patch {
    set words [lassign $entry number command]
    switch -- $command {
        use {
            if {[llength $words] ni {1 3} || ([llength $words] == 3 && [lindex $words 1] ne "as")} {
                fault $number "use takes SPARE or SPARE as CELL"
                continue
            }
            lassign $words name - base
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fault $number "no instance $name"
            } elseif {[spare_module $name] eq ""} {
                fault $number "$name is not a spare cell (spare_UNIT_NN_KIND)"
            } elseif {[dict exists $spares $name]} {
                fault $number "$name is taken twice"
            } else {
                foreach text [spare_faults $inst] { fault $number "$name is in use: $text" }
                dict set spares $name $inst
            }
            if {$base ne ""} {
                if {[$block findInst $base] eq "NULL"} {
                    fault $number "no instance $base"
                } else {
                    dict lappend takes $base $name
                }
            }
        }
        net {
            if {[llength $words] != 1} {
                fault $number "net takes one name"
                continue
            }
            set name [lindex $words 0]
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                fault $number "net $name exists already"
            } else {
                lappend new_nets $name
            }
        }
        connect - disconnect {
            if {[llength $words] != ($command eq "connect" ? 2 : 1)} {
                fault $number [expr {$command eq "connect" ? "connect takes INSTANCE/PIN NET" : "disconnect takes INSTANCE/PIN"}]
                continue
            }
            set iterm [patch_pin $number [lindex $words 0]]
            if {$iterm ne ""} {
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[spare_module $name] ne "" && ![dict exists $spares $name]} {
                    fault $number "$name is a spare that no earlier use line takes"
                } elseif {[spare_module $name] eq "" && [$inst isDoNotTouch]} {
                    fault $number "$name is dont_touch"
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
                    fault $number "[lindex $words 0] is on a clock net"
                } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] && [spare_module [[$iterm getNet] getName]] eq ""} {
                    fault $number "[lindex $words 0] is on [[$iterm getNet] getName], which is dont_touch"
                } elseif {[$iterm getNet] ne "NULL"} {
                    dict set named_nets [[$iterm getNet] getName] 1
                }
            }
            if {$command eq "connect"} {
                set name [lindex $words 1]
                set net [$block findNet $name]
                if {$net eq "NULL" && $name ni $new_nets} {
                    fault $number "no net $name"
                } elseif {$net ne "NULL" && [$net getSigType] in {POWER GROUND CLOCK}} {
                    fault $number "net $name is a [string tolower [$net getSigType]] net"
                } elseif {$net ne "NULL" && [$net isDoNotTouch] && [spare_module $name] eq ""} {
                    fault $number "net $name is dont_touch"
                } elseif {$net ne "NULL"} {
                    dict set named_nets $name 1
                }
            }
        }
        default { fault $number "unknown command $command" }
    }
}
if {![dict size $spares]} { fault 0 "the patch takes no spare cell" }
if {[llength $faults]} {
    puts "FLOW CHECK FAILED patch\n[join $faults \n]"
    error "eco_metal: [llength $faults] faults in $patch_file"
}
puts "flow check passed: patch ([dict size $spares] spares, [llength $new_nets] new nets)"
foreach {base taken} $takes { puts "eco_metal: $base goes to [join $taken {, }]" }
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
    puts "eco_metal: patch checked, nothing changed"
    exit 0
}
step_done check

# base layers at the start: every cell, its master, place and orientation
proc base_layers {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_start [base_layers]

# timing before, on extracted wires
# The kit has one set of extraction rules, so it serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
proc extract {} { extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$::extraction_options }

proc slack {min_max} { return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] }

# worst setup and hold slack through the driver of a net, or n/a where it has none or is untimed
proc net_slacks {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { return {n/a n/a} }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::db_to_sta_pin $iterm]
        set result {}
        foreach property {slack_max slack_min} {
            set value [get_property $pin $property]
            lappend result [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.1f $value] : "n/a"}]
        }
        return $result
    }
    return {n/a n/a}
}

extract
set setup_start [slack max]
set hold_start [slack min]
set nets_before {}
foreach name [dict keys $named_nets] { dict set nets_before $name [net_slacks $name] }
set antennas_start [check_antennas]
puts [format "eco_metal before: setup %.1f ps, hold %.1f ps, %d antenna violations" $setup_start $hold_start $antennas_start]
step_done timing_before

# edits
# Spares and their tie nets are dont_touch, which bars every change of their pins, so it is lifted for
# the edits alone.
set held {}
foreach object [concat [dict values $spares] [lmap name [dict keys $spares] { $block findNet [tie_net [spare_module $name]] }] \
                    [lmap name [dict keys $named_nets] { $block findNet $name }]] {
    if {[$object isDoNotTouch]} { lappend held $object }
}
set held [lsort -unique $held]
global_route -start_incremental
foreach name $new_nets { odb::dbNet_create $block $name }
foreach object $held { $object setDoNotTouch 0 }
set touched {}
foreach entry $patch {
    set words [lassign $entry number command]
    if {$command ni {connect disconnect}} continue
    set iterm [patch_pin $number [lindex $words 0]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$command eq "connect"} {
        set net [$block findNet [lindex $words 1]]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}
foreach object $held { $object setDoNotTouch 1 }

# Each net the patch touched must have one driver and keep no open input of a patched cell.
proc net_faults {net} {
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { incr drivers -1; incr loads }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers > 1} { return "[$net getName] has $drivers drivers" }
    if {$drivers == 0 && $loads > 0} { return "[$net getName] has loads and no driver" }
    if {$loads == 0} { puts "eco_metal: [$net getName] has no load left" }
    return ""
}
set faults {}
foreach name [dict keys $touched] {
    set text [net_faults [$block findNet $name]]
    if {$text ne ""} { lappend faults $text }
}
foreach entry $patch {
    set words [lassign $entry number command]
    if {$command ni {connect disconnect}} continue
    set inst [[patch_pin $number [lindex $words 0]] getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
foreach name [dict keys $spares] {
    set tie [tie_net [spare_module $name]]
    foreach iterm [[dict get $spares $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $tie} {
            puts "eco_metal: $name/[[$iterm getMTerm] getName] stays on $tie"
        }
    }
}
if {[llength $faults]} {
    puts "FLOW CHECK FAILED patched nets\n[join [lsort -unique $faults] \n]"
    error "eco_metal: the patch leaves faulty nets"
}
puts "flow check passed: patched nets ([dict size $touched] touched)"

# The touched nets lose their wires, so that no piece of an old connection is left on a moved pin.
proc destroy_wires {names} {
    foreach name $names {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
destroy_wires [dict keys $touched]
global_route -end_incremental -allow_congestion
step_done edit_global_route

# detailed route
# The router can stop on a pin that it finds no way into, on a net that the patch did not touch. Those
# nets lose their wires as well, and the route runs once more.
set route_options [list -output_drc $reports/eco_metal_drc.rpt {*}[route_time_options 1800] {*}$::metal_only_route_options]
if {[catch { detailed_route {*}$route_options } message]} {
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
        if {[$block findNet $word] ne "NULL"} { lappend stuck $word }
    }
    if {![llength $stuck]} { error "eco_metal: detailed route stopped and named no net: $message" }
    puts "eco_metal: detailed route stopped on [join [lsort -unique $stuck] {, }], routed again without their wires"
    destroy_wires [lsort -unique $stuck]
    detailed_route {*}$route_options
}
step_done detailed_route

# checks of the routed patch
proc base_faults {start} {
    set faults {}
    set now [base_layers]
    dict for {name was} $start {
        if {![dict exists $now $name]} {
            lappend faults "$name was removed"
        } elseif {[lrange [dict get $now $name] 0 3] ne [lrange $was 0 3]} {
            lappend faults "$name changed from $was to [dict get $now $name]"
        }
    }
    dict for {name is} $now {
        if {![dict exists $start $name]} { lappend faults "$name ([lindex $is 0]) was added" }
    }
    if {[llength $faults] > 20} { set faults [concat [lrange $faults 0 19] "... [llength $faults] in all"] }
    return [join $faults \n]
}
proc check_base_layers {} { return [base_faults $::cells_start] }

proc check_route {} {
    set faults {}
    set report $::reports/eco_metal_drc.rpt
    if {![file exists $report]} {
        lappend faults "no router report $report"
    } elseif {[file size $report]} {
        set channel [open $report]
        set count [regexp -all -line {^violation type} [read $channel]]
        close $channel
        lappend faults [expr {$count ? "$count violations left by the router" : "$report is not empty but lists no violation type"}]
    }
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend faults "$name has no wire"
        }
    }
    set open [wiring_fault_count]
    if {$open} { lappend faults "$open wiring faults" }
    set antennas [check_antennas]
    if {$antennas > $::antennas_start} { lappend faults "$antennas antenna violations, $::antennas_start before" }
    return [join $faults \n]
}

check_placement
run_checks check_base_layers check_route check_macros check_supplies
save_stage
step_done checks_save

# timing after, on extracted wires
extract
set setup_end [slack max]
set hold_end [slack min]
puts [format "eco_metal after: setup %.1f ps, hold %.1f ps" $setup_end $hold_end]
set channel [open $reports/eco_metal.nets w]
puts $channel "net setup_before hold_before setup_after hold_after"
set nets_after {}
foreach name [lsort [concat [dict keys $named_nets] $new_nets]] {
    set before [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {n/a n/a}}]
    dict set nets_after $name [net_slacks $name]
    puts $channel "$name $before [dict get $nets_after $name]"
}
close $channel
source [file join [file dirname [info script]] report.tcl]

# Shift mode: the tester's SDC with the scan enable timed, as the flow's ECO stage times it.
read_sdc [file join [file dirname $::env(FLOW_SDC)] bdm_shift.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set setup_shift [slack max]
set hold_shift [slack min]
puts [format "eco_metal after, shift: setup %.1f ps, hold %.1f ps" $setup_shift $hold_shift]
set nets_shift {}
foreach name [dict keys $nets_after] { dict set nets_shift $name [net_slacks $name] }
step_done timing_after

# A metal-only fix repairs timing only as its patch does, with spare buffers or stronger spares on a
# path, so the stage fails a patch after which a touched net misses setup or hold at either corner in
# either mode, or the block's worst slack in a mode turns negative. The layout it wrote is removed.
proc check_timing {} {
    set faults {}
    foreach {mode setup hold nets} [list func $::setup_end $::hold_end $::nets_after shift $::setup_shift $::hold_shift $::nets_shift] {
        if {$setup < 0} { lappend faults [format "%s: worst setup slack %.1f ps" $mode $setup] }
        if {$hold < 0} { lappend faults [format "%s: worst hold slack %.1f ps" $mode $hold] }
        dict for {name slacks} $nets {
            foreach kind {setup hold} value $slacks {
                if {$value ne "n/a" && $value < 0} { lappend faults "$mode: $name $kind slack $value ps" }
            }
        }
    }
    return [join $faults \n]
}

set channel [open $reports/eco_metal.summary w]
puts $channel "patch $patch_file"
puts $channel "spares_used [dict size $spares]"
puts $channel "nets_touched [dict size $touched]"
puts $channel [format "setup_before_ps %.1f\nsetup_after_ps %.1f\nhold_before_ps %.1f\nhold_after_ps %.1f" \
                   $setup_start $setup_end $hold_start $hold_end]
puts $channel [format "setup_shift_after_ps %.1f\nhold_shift_after_ps %.1f" $setup_shift $hold_shift]
foreach {name seconds} $steps { puts $channel "step_${name}_s $seconds" }
close $channel

if {[catch { run_checks check_timing }]} {
    file delete $::env(FLOW_OUT) [file rootname $::env(FLOW_OUT)].def
    error "eco_metal: the patched layout misses timing"
}
