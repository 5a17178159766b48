# Cells and area by unit of a synthesized netlist or a layout database.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] units.tcl]

set out [open $::env(RF_UNITS_OUT) w]

# classes
set logic {}
set kind {}
set unknown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set class [cell_class $name $master]
    dict set kind $inst $class
    if {$class eq "unknown"} {
        lappend unknown "$name ([$master getName])"
    } elseif {$class eq "logic" || [string match repair:* $class]} {
        lappend logic $inst
    }
}
if {[llength $unknown]} {
    puts "unit_cells: FAIL, [llength $unknown] cells of no known class, such as [lrange $unknown 0 4]"
    exit 1
}

# Cone sets are bit masks of units, built by walking through unnamed logic and repair buffers from the
# named cells that bound it. SRAMs, ports and the clock tree add no unit.
interp recursionlimit {} 1000000
set unit_bit {}
foreach unit $units { dict set unit_bit $unit [expr {1 << [llength [dict keys $unit_bit]]}] }

proc cell_bit {inst} {
    set class [dict get $::kind $inst]
    if {[string match unit:* $class]} {
        set unit [string range $class 5 end]
        if {$unit in {SRAMs}} { return 0 }
        return [dict get $::unit_bit $unit]
    }
    return {}
}

proc fan_in {inst} {
    if {[info exists ::fan_in($inst)]} { return $::fan_in($inst) }
    set ::fan_in($inst) 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set bit [cell_bit $source]
            if {$bit eq ""} {
                set class [dict get $::kind $source]
                set bit [expr {$class eq "logic" || [string match repair:* $class] ? [fan_in $source] : 0}]
            }
            set mask [expr {$mask | $bit}]
        }
    }
    set ::fan_in($inst) $mask
    return $mask
}

proc fan_out {inst} {
    if {[info exists ::fan_out($inst)]} { return $::fan_out($inst) }
    set ::fan_out($inst) 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set sink [$load getInst]
            set bit [cell_bit $sink]
            if {$bit eq ""} {
                set class [dict get $::kind $sink]
                set bit [expr {$class eq "logic" || [string match repair:* $class] ? [fan_out $sink] : 0}]
            }
            set mask [expr {$mask | $bit}]
        }
    }
    set ::fan_out($inst) $mask
    return $mask
}

proc single_unit {mask} {
    if {$mask == 0 || ($mask & ($mask - 1)) != 0} { return "" }
    dict for {unit bit} $::unit_bit {
        if {$bit == $mask} { return $unit }
    }
}

# Unnamed logic goes to the one unit of registers that feed it, else to the one unit that its output
# reaches, else to the shared row. The reverse order is counted for comparison.
set figures {}
proc figure {column row what} {
    set key "$column,$row,$what"
    return [expr {[dict exists $::figures $key] ? [dict get $::figures $key] : 0}]
}

proc add {column row inst} {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr ::figures "$column,$row,cells"
    dict set ::figures "$column,$row,area" [expr {[figure $column $row area] + $area}]
}

# The map for the floorplan picture colours a repair buffer by the unit that it drives.
set map [expr {[info exists ::env(RF_UNITS_MAP)] ? [open $::env(RF_UNITS_MAP) w] : ""}]
proc map_cell {row inst} {
    if {$::map eq "" || $row in {{taps and fill} SRAMs}} return
    set box [$inst getBBox]
    puts $::map [format "cell %.3f %.3f %.3f %.3f %s" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [string map {" " _} $row]]
}

foreach inst [$block getInsts] {
    set class [dict get $kind $inst]
    if {[string match unit:* $class]} {
        set row [string range $class 5 end]
        map_cell $row $inst
        add named $row $inst
        add main $row $inst
        add reverse $row $inst
        add by_load $row $inst
        continue
    }
    if {$class eq "logic" || [string match repair:* $class]} {
        set source [single_unit [fan_in $inst]]
        set sink [single_unit [fan_out $inst]]
        set first [expr {$source ne "" ? $source : ($sink ne "" ? $sink : "shared logic")}]
        set second [expr {$sink ne "" ? $sink : ($source ne "" ? $source : "shared logic")}]
        if {$class eq "logic"} {
            add main $first $inst
            add reverse $second $inst
            add by_load $first $inst
        } else {
            set row [string range $class 7 end]
            add main $row $inst
            add reverse $row $inst
            add by_load [expr {$sink ne "" ? $sink : "shared logic"}] $inst
        }
        map_cell [expr {$class eq "logic" ? $first : ($sink ne "" ? $sink : "shared logic")}] $inst
        continue
    }
    map_cell $class $inst
    add main $class $inst
    add reverse $class $inst
    add by_load $class $inst
}

if {$map ne ""} {
    set die [$block getDieArea]
    puts $map [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $map [format "macro %.3f %.3f %.3f %.3f %s" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [string map {\\ {}} [$inst getName]]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $map [format "pin %.3f %.3f %s" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$bterm getName]]
            }
        }
    }
    close $map
}

# table
set rows [concat $units {{shared logic}} $added_rows]
set total_cells 0
set total_area 0.0
foreach row $rows {
    if {$row in $physical_rows} continue
    incr total_cells [figure main $row cells]
    set total_area [expr {$total_area + [figure main $row area]}]
}
puts $out [format "%-22s %7s %10s %7s %7s %7s %8s %8s" unit cells area_um2 cells% area% named reverse by_load]
foreach row $rows {
    set cells [figure main $row cells]
    set area [figure main $row area]
    if {$row in $physical_rows} {
        set shares {- -}
    } else {
        set shares [list [format %.1f [expr {100.0 * $cells / $total_cells}]] [format %.1f [expr {100.0 * $area / $total_area}]]]
    }
    puts $out [format "%-22s %7d %10.1f %7s %7s %7d %8d %8d" [string map {" " _} $row] $cells $area {*}$shares \
        [figure named $row cells] [figure reverse $row cells] \
        [figure by_load $row cells]]
}
puts $out [format "%-22s %7d %10.1f" total $total_cells $total_area]
close $out
puts [read [open $::env(RF_UNITS_OUT)]]
