# Spare cells for metal-only fixes, placed after the first global placement.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts units.tcl]

set dbu [$block getDbUnitsPerMicron]

# One module serves a fix of about a dozen gates and a register bit. A unit's region holds at least
# four modules, so that a fix of about 50 gates and 4 register bits stays inside it, and every register
# has a module within 20 um.
set module_kinds {
    dff DFFHQNx1 tielo TIELOx1 tiehi TIEHIx1 inv0 INVx1 inv1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1
    nor2_1 NOR2x1 and2 AND2x2 or2 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1
    ao22 AO22x1 xor2 XOR2x2 nand3 NAND3x1
}
set modules_per_unit 4
set reach 20.0
set grid_pitch 24.0
set macro_halo 3.0

# registers by place, unit and clock domain
proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $net }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    set class [cell_class [$inst getName] $master]
    if {![regsub {^unit:} $class {} unit] || ![dict exists $unit_tags $unit]} continue
    set clock_net ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} { set clock_net [clock_root [$iterm getNet]] }
    }
    if {$clock_net eq ""} { error "spares: no clock root found for [$inst getName]" }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [dict get $unit_tags $unit] [$clock_net getName]]
}
puts "spares: [llength $registers] registers in [llength [lsort -unique [lsearch -all -inline -index 2 -subindices $registers *]]] units"

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc distance {x0 y0 x1 y1} { expr {hypot($x1 - $x0, $y1 - $y0)} }

# registers near a point, nearest first
proc registers_near {x y radius} {
    set near {}
    foreach register $::registers {
        set d [distance $x $y [lindex $register 0] [lindex $register 1]]
        if {$d <= $radius} { lappend near [list $d {*}$register] }
    }
    return [lsort -real -index 0 $near]
}

proc majority {items} {
    set count [dict create]
    foreach item $items { dict incr count $item }
    set best ""
    set best_count 0
    foreach {item n} $count {
        if {$n > $best_count} { set best $item; set best_count $n }
    }
    return $best
}

# A module's unit and clock come from the registers around it.
proc module_at {x y {unit ""}} {
    set near [registers_near $x $y 10.0]
    if {![llength $near]} { set near [lrange [registers_near $x $y $::reach] 0 19] }
    if {$unit eq ""} { set unit [majority [lsearch -all -inline -index 3 -subindices $near *]] }
    set own [lsearch -all -inline -index 3 $near $unit]
    set clock [majority [lsearch -all -inline -index 4 -subindices [expr {[llength $own] ? $own : $near}] *]]
    return [list $x $y $unit $clock]
}

# grid over the standard-cell area
set modules {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
for {set y [expr {$core_y0 + $grid_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $grid_pitch}]} {
    for {set x [expr {$core_x0 + $grid_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $grid_pitch}]} {
        if {[in_macro $x $y] || ![llength [registers_near $x $y $reach]]} continue
        lappend modules [module_at $x $y]
    }
}
puts "spares: [llength $modules] modules on the ${grid_pitch} um grid"

# A register out of reach gets a module of its own, placed at the register.
proc nearest_module {x y {unit ""}} {
    set best 1e9
    foreach module $::modules {
        if {$unit ne "" && [lindex $module 2] ne $unit} continue
        set best [expr {min($best, [distance $x $y [lindex $module 0] [lindex $module 1]])}]
    }
    return $best
}
foreach register $registers {
    lassign $register x y
    if {[nearest_module $x $y] > $reach} { lappend modules [module_at $x $y] }
}

# Each unit gets its fourth module where its registers lie farthest from its own modules.
foreach unit [lsort -unique [lsearch -all -inline -index 2 -subindices $registers *]] {
    set own_registers [lsearch -all -inline -index 2 $registers $unit]
    while {[llength [lsearch -all -index 2 $modules $unit]] < $modules_per_unit} {
        set far -1
        foreach register $own_registers {
            lassign $register x y
            set d [nearest_module $x $y $unit]
            if {$d > $far && ![in_macro $x $y]} { set far $d; set pick [list $x $y] }
        }
        lappend modules [module_at {*}$pick $unit]
    }
}

# cells
set db [ord::get_db]
set rows [$block getRows]

# the row piece under a point, or the nearest one that spans its x
proc row_at {x y} {
    set best ""
    set best_d 1e18
    foreach row $::rows {
        set box [$row getBBox]
        if {$x < [$box xMin] - 8 * $::dbu || $x > [$box xMax] || [$box xMax] - [$box xMin] < 8 * $::dbu} continue
        set d [expr {abs([$box yMin] - $y)}]
        if {$d < $best_d} { set best $row; set best_d $d }
    }
    if {$best eq ""} { error "spares: no row at ($x, $y)" }
    return $best
}

set numbers [dict create]
set spare_count 0
foreach module [lsort -index 2 $modules] {
    lassign $module x y unit clock
    dict incr numbers $unit 0
    set number [format %02d [dict get $numbers $unit]]
    dict incr numbers $unit
    set prefix spare_${unit}_$number
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    $tie_net setSigType SIGNAL

    # two rows of cells around the module's point, left to the legalizer
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set left [expr {int($x * $dbu) - 2 * $dbu}]
    set row [row_at $left [expr {int($y * $dbu)}]]
    set left [expr {max([[$row getBBox] xMin], min($left, [[$row getBBox] xMax] - 5 * $dbu))}]
    set place_x $left
    set half [expr {[llength $module_kinds] / 4}]
    set index 0
    foreach {kind cell} $module_kinds {
        if {$index == $half} {
            set place_x $left
            set row [row_at $left [expr {[[$row getBBox] yMax] + 1}]]
        }
        incr index
        set master [$db findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} { error "spares: no master $cell" }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$place_x - $place_x % $site_width}] [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set place_x [expr {$place_x + [$master getWidth]}]
        incr spare_count

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {$kind eq "tielo"} { $iterm connect $tie_net }
            } elseif {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect [$block findNet $clock]
            } else {
                $iterm connect $tie_net
            }
        }
        # Gates and the tie cell stay as placed. The flop is left free, because the tree builder
        # does not take a dont_touch sink.
        if {$kind ne "dff"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
}
global_connect

# coverage: every register's nearest module
set worst 0
foreach register $registers {
    lassign $register x y
    set worst [expr {max($worst, [nearest_module $x $y])}]
}
set report [open $::env(FLOW_REPORTS)/spares.txt w]
puts $report "modules [llength $modules], cells $spare_count, farthest register [format %.1f $worst] um"
foreach unit [lsort [dict keys $numbers]] {
    puts $report "$unit [dict get $numbers $unit]"
}
foreach module [lsort -index 2 $modules] {
    puts $report [format "%-10s %7.1f %7.1f %s" [lindex $module 2] [lindex $module 0] [lindex $module 1] [lindex $module 3]]
}
close $report
puts "spares: [llength $modules] modules, $spare_count cells, farthest register [format %.1f $worst] um from a module"
if {$worst > $reach} { error "spares: a register lies [format %.1f $worst] um from the nearest module" }

save_stage
