# Checks that stop the flow: timing constraints, SRAM placement and supplies.

# Every endpoint constrained, no unclocked register, loop or odd generated clock. The reset pins have
# no input delay, as their set_max_delay bounds them.
# The reset pins are asynchronous and have no input delay, so the timer lists the synchronizers'
# first stages as unconstrained although the pins' bound covers them. Such an endpoint passes only if
# a path delay constraint reaches it.
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_output_delay -loops -generated_clocks
    }
    set left {}
    set bounded 0
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} continue
        if {[regexp {^\s+(\S+)$} $line -> pin] && [llength [get_pins -quiet $pin]] == 1} {
            with_output_to_variable path { report_checks -to [get_pins $pin] -path_delay max -format end }
            if {[string match "*max_delay/setup group path delay*" $path]} {
                incr bounded
                continue
            }
        }
        if {[string trim $line] ne ""} { lappend left $line }
    }
    if {$bounded} { puts "constraints: $bounded endpoints bounded only by a path delay" }
    if {[llength $left]} {
        puts [join $left "\n"]
        return "constraints: check_setup is not clean"
    }
    return ""
}

# SRAMs inside the core, on the manufacturing grid, placed for good and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 6} { lappend faults "[llength $macros] SRAMs in place of 6" }
    return [join $faults "\n"]
}

# Every supply pin on VDD or VSS, and each net one connected grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend faults "$net: $message" }
    }
    if {[llength $faults] > 20} { set faults [concat [lrange $faults 0 19] "... [llength $faults] in all"] }
    return [join $faults "\n"]
}

proc run_checks {args} {
    set failed 0
    foreach check $args {
        set faults [$check]
        if {$faults ne ""} {
            puts "FLOW CHECK FAILED $check\n$faults"
            set failed 1
        } else {
            puts "flow check passed: $check"
        }
    }
    if {$failed} { error "flow checks failed" }
}
