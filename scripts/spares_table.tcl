# Spare cells of a layout by unit and by kind, their reach to the registers and their clock leaves.
# SPARES_SPEF optionally names extracted parasitics for the clock arrivals (slow corner).

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] units.tcl]

set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares and registers
set modules [dict create]
set kinds [dict create]
set spare_area 0.0
set spare_cells 0
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_([a-z_]+)_([0-9]+)_([a-z0-9_]+)$} $name -> unit number kind]} {
        dict lappend modules "$unit $number" $inst
        dict set kinds $kind [$master getName]
        dict incr kind_count $kind
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr spare_cells
        continue
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    if {[regsub {^unit:} [cell_class $name $master] {} unit] && $unit ni {SRAMs {reset synchronizers}}} {
        lappend registers [list {*}[centre $inst] $unit]
    }
}
if {![dict size $modules]} {
    puts "spares_table: FAIL, no spare cells in $::env(FLOW_IN)"
    exit 1
}

# module centres
set centres {}
dict for {key cells} $modules {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend centres [list {*}$key $x $y]
}

set out [open $::env(SPARES_OUT) w]
puts $out "Spare cells of $::env(FLOW_IN)"
puts $out ""
puts $out [format "%-12s %8s %6s %6s %6s %9s" unit modules gates flops ties area_um2]
set units_seen [lsort -unique [lsearch -all -inline -index 0 -subindices $centres *]]
foreach unit $units_seen {
    set gates 0
    set flops 0
    set ties 0
    set area 0.0
    set count 0
    dict for {key cells} $modules {
        if {[lindex $key 0] ne $unit} continue
        incr count
        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            switch -glob [$master getName] {
                DFF* { incr flops }
                TIE* { incr ties }
                default { incr gates }
            }
        }
    }
    puts $out [format "%-12s %8d %6d %6d %6d %9.2f" $unit $count $gates $flops $ties $area]
}
puts $out [format "%-12s %8d %27s %9.2f" total [dict size $modules] "$spare_cells cells" $spare_area]
puts $out ""
puts $out [format "%-8s %-22s %6s" kind cell count]
dict for {kind cell} $kinds {
    puts $out [format "%-8s %-22s %6d" $kind $cell [dict get $kind_count $kind]]
}

# reach: each register's nearest module, of any unit and of its own
set worst_any 0.0
set worst_own 0.0
set distances {}
foreach register $registers {
    lassign $register x y unit
    set any 1e9
    set own 1e9
    foreach module $centres {
        lassign $module module_unit number mx my
        set d [expr {hypot($mx - $x, $my - $y)}]
        set any [expr {min($any, $d)}]
        if {[dict exists $::unit_tags $unit] && [dict get $::unit_tags $unit] eq $module_unit} {
            set own [expr {min($own, $d)}]
        }
    }
    lappend distances $any
    set worst_any [expr {max($worst_any, $any)}]
    if {$own < 1e9} { set worst_own [expr {max($worst_own, $own)}] }
}
set sorted [lsort -real $distances]
puts $out ""
puts $out [format "registers %d: nearest module at most %.1f um (99%% within %.1f um), nearest module of the own unit at most %.1f um" \
    [llength $registers] $worst_any [lindex $sorted [expr {int(0.99 * [llength $sorted])}]] $worst_own]

# clock leaves of the spare flops
if {[info exists ::env(SPARES_SPEF)] && $::env(SPARES_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPARES_SPEF)
}
puts $out ""
puts $out [format "%-24s %-28s %6s %10s %10s" flop leaf_driver sinks arrival_ps leaf_mean_ps]
set spread 0.0
dict for {key cells} $modules {
    foreach inst $cells {
        if {![string match DFF* [[$inst getMaster] getName]]} continue
        set clock_iterm [$inst findITerm CLK]
        set net [$clock_iterm getNet]
        set driver "-"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        set arrivals {}
        set own_arrival ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::db_inst_to_sta [$iterm getInst]]
            set sta_pin [get_pins -quiet [get_full_name $pin]/[[$iterm getMTerm] getName]]
            if {$sta_pin eq ""} continue
            set arrival [get_property $sta_pin arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            if {[$iterm getInst] eq $inst} { set own_arrival $arrival } else { lappend arrivals $arrival }
        }
        set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}]
        if {$own_arrival ne "" && $mean ne ""} { set spread [expr {max($spread, abs($own_arrival - $mean))}] }
        puts $out [format "%-24s %-28s %6d %10s %10s" [$inst getName] $driver [llength [$net getITerms]] \
            [expr {$own_arrival eq "" ? "-" : [format %.1f $own_arrival]}] [expr {$mean eq "" ? "-" : [format %.1f $mean]}]]
    }
}
puts $out [format "spare flops: clock arrival at most %.1f ps from the mean of their leaf's other sinks" $spread]
close $out
puts [read [open $::env(SPARES_OUT)]]
