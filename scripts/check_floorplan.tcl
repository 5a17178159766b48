# Holds the placed layout and the flow's settings to the floorplan, pin order and scan targets.
# CHECK_DEF names the placed DEF, CHECK_FLOORPLAN_DEF the DEF of the floorplan stage and
# CHECK_PIN_TABLE the document with the pin order table (default doc/integration.rst).

source [file join [file dirname [info script]] pin_rows.tcl]

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc judge {ok text} {
    puts [expr {$ok ? "pass" : "FAIL"}]:\ $text
    if {!$ok} { incr ::failures }
}
proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# the flow's settings
proc setting {file pattern} {
    set text [read [open $file]]
    if {![regexp $pattern $text -> value]} { error "check_floorplan: no match for $pattern in $file" }
    return $value
}
set halo [setting flow/floorplan.tcl {\nset halo ([0-9.]+)}]
set signal_layers [setting flow/setup.tcl {set_routing_layers -signal (M[0-9]-M[0-9])}]
set chain_clocks [setting flow/scan_stitch.tcl {\nset chain_clocks \{([^\}]*)\}}]

lassign [split [string map {M ""} $signal_layers] -] bottom_layer top_layer
judge [expr {$bottom_layer >= 1 && $top_layer <= 7}] "signals routed on $signal_layers, within M1 to M7"

# outline
# The outline is fixed with the frozen RTL at 4186 sites by 559 rows, die and core alike.
set outline_sites 4186
set outline_rows 559
set site [[lindex [$block getRows] 0] getSite]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
judge [expr {[$die dx] == $outline_sites * [$site getWidth] && [$die dy] == $outline_rows * [$site getHeight]
             && [$core dx] == [$die dx] && [$core dy] == [$die dy]}] \
    [format "outline %.3f x %.3f um, core %.3f x %.3f um, fixed at %d sites by %d rows" \
         [um [$die dx]] [um [$die dy]] $width $height $outline_sites $outline_rows]

proc utilization {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    expr {$area / ([um [$core dx]] * [um [$core dy]])}
}
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    set placed_utilization [utilization $block]
    set floorplan_db [odb::dbDatabase_create]
    odb::read_lef $floorplan_db $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef] {
        odb::read_lef $floorplan_db $platform/lef/$lef
    }
    odb::read_def [$floorplan_db getTech] $::env(CHECK_FLOORPLAN_DEF)
    set start [utilization [[$floorplan_db getChip] getBlock]]
    judge [expr {$start >= 0.51 && $start <= 0.53}] \
        [format "utilization %.1f%% at the floorplan stage (synthesized cells and SRAMs over the core), within 51 to 53%%" [expr {100 * $start}]]
    puts [format "note: utilization %.1f%% once placed, scan and repair included" [expr {100 * $placed_utilization}]]
} else {
    judge 0 "no floorplan DEF given for the starting utilization"
}

# SRAMs: orientation, columns and keep-outs
set sample_rams {}
set small_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { lappend sample_rams $inst }
    if {$master eq "fakeram_256x64"} { lappend small_rams $inst }
}
judge [expr {[llength $sample_rams] == 4 && [llength $small_rams] == 2}] "four 256x128 and two 256x64 SRAMs"
set sample_rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sample_rams]
set expected {MY R0 MY R0}
foreach inst $sample_rams orient $expected {
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq $orient && [$box yMin] == [$core yMin]}] \
        "[$inst getName] $orient on the south edge ([$inst getOrient] at y [um [$box yMin]])"
}
foreach index {0 2} {
    set west [[lindex $sample_rams $index] getBBox]
    set east [[lindex $sample_rams [expr {$index + 1}]] getBBox]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    judge [expr {$channel >= 14 && $channel <= 18}] [format "pin channel %.2f um between [[lindex $sample_rams $index] getName] and its pair" $channel]
}
set last_sample [[lindex $sample_rams end] getBBox]
foreach inst $small_rams {
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq "MY" && [$box xMin] >= [$last_sample xMax] && [$box xMin] - [$last_sample xMax] < [ord::microns_to_dbu 4]}] \
        "[$inst getName] MY against the back of the last sample RAM"
}
if {[llength $small_rams] == 2} {
    lassign $small_rams first second
    if {[string match *fs_ram* [$second getName]]} { lassign [list $second $first] first second }
    judge [expr {[[$first getBBox] yMin] > [[$second getBBox] yMin] && [[$first getBBox] xMin] == [[$second getBBox] xMin]}] \
        "filter-state RAM stacked over the lag RAM in one column"
}

set keep_out [ord::microns_to_dbu [expr {$halo - 0.01}]]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro [concat $sample_rams $small_rams] {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out &&
            [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
judge [expr {![llength $intruders]}] "no cell within the $halo um halo of an SRAM [lrange $intruders 0 4]"

# pins
set macro_east 0
foreach macro [concat $sample_rams $small_rams] { set macro_east [expr {max($macro_east, [[$macro getBBox] xMax])}] }
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] { return [$bpin getBBox] }
    return ""
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} { lappend misplaced "$name unplaced"; continue }
    set edge ""
    if {[$box xMin] <= [$die xMin]} { set edge west }
    if {[$box xMax] >= [$die xMax]} { set edge east }
    if {[$box yMax] >= [$die yMax]} { set edge north }
    if {[$box yMin] <= [$die yMin]} { set edge south }
    switch -glob $name {
        smp_* { set want west }
        dec_* { set want east }
        scan_* { set want south }
        default { set want north }
    }
    if {$edge ne $want} { lappend misplaced "$name on the $edge edge, not the $want" }
    if {$want eq "south" && [$box xMin] < $macro_east} { lappend misplaced "$name west of the SRAMs" }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $top_layer} { lappend misplaced "$name on routing level $level" }
        }
    }
}
judge [expr {![llength $misplaced]}] "pins on their edges: smp_ west, dec_ east, axil_, clocks and resets north, scan_ south east of the SRAMs [lrange $misplaced 0 5]"

# pin order
# Every pin as the table gives it, to within 5 nm, which is far less than the pitch, so two swapped
# bits fail.
set table_file [expr {[info exists ::env(CHECK_PIN_TABLE)] ? $::env(CHECK_PIN_TABLE) : "doc/integration.rst"}]
set table [table_pin_rows $table_file]
set layout [layout_pin_rows $block]
judge [expr {[llength $table] > 0 && $table eq [sort_pin_rows $table]}] \
    "pin table of $table_file in edge order, west, north, east, south, and by offset along each edge ([llength $table] rows)"

set table_pins [dict create]
foreach row $table {
    lassign $row pin edge layer offset
    if {[dict exists $table_pins $pin]} { judge 0 "$pin listed twice in the pin table" }
    dict set table_pins $pin [list $edge $layer $offset]
}
set tolerance 0.005
set differ {}
foreach row $layout {
    lassign $row pin edge layer offset
    if {![dict exists $table_pins $pin]} { lappend differ "$pin not in the table"; continue }
    lassign [dict get $table_pins $pin] table_edge table_layer table_offset
    if {$edge ne $table_edge || $layer ne $table_layer || abs($offset - $table_offset) > $tolerance} {
        lappend differ "$pin $edge $layer $offset, table $table_edge $table_layer $table_offset"
    }
    dict unset table_pins $pin
}
foreach pin [dict keys $table_pins] { lappend differ "$pin in the table, not in the layout" }
judge [expr {![llength $differ]}] "[llength $layout] pins at their edge, layer and offset of the pin table, within $tolerance um [lrange $differ 0 5]"

# Bus bits in index order at one pitch, from the table.
set buses [dict create]
foreach row $table {
    if {[regexp {^(.*)\[([0-9]+)\]$} [lindex $row 0] -> bus index]} { dict lappend buses $bus [list $index {*}[lrange $row 1 3]] }
}
set uneven {}
dict for {bus bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    set pitches {}
    for {set index 1} {$index < [llength $bits]} {incr index} {
        lappend pitches [format %.3f [expr {[lindex $bits $index 3] - [lindex $bits [expr {$index - 1}] 3]}]]
    }
    set edges [lsort -unique [lmap bit $bits { lindex $bit 1 }]]
    if {[llength $edges] != 1 || [llength [lsort -unique $pitches]] > 1 || [lindex $pitches 0] <= 0} {
        lappend uneven "$bus ([lsort -unique $pitches] on $edges)"
    }
}
judge [expr {![llength $uneven]}] "[dict size $buses] buses in index order at one pitch $uneven"

# Pins on their layer's tracks and manufacturing grid, and clear of the supply straps by the
# layer's spacing.
set grid [[ord::get_db_tech] getManufacturingGrid]
set straps [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict lappend straps [[$box getTechLayer] getName] $box }
        }
    }
}
set off_grid {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            set track_grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set tracks [$track_grid getGridY]
            } else {
                set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set tracks [$track_grid getGridX]
            }
            if {[lsearch -integer -sorted $tracks $centre] < 0} { lappend off_grid "[$bterm getName] off the [$layer getName] tracks" }
            foreach edge [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                if {$edge % $grid} { lappend off_grid "[$bterm getName] off the manufacturing grid" }
            }
            set space [$layer getSpacing]
            set on_layer [expr {[dict exists $straps [$layer getName]] ? [dict get $straps [$layer getName]] : {}}]
            foreach strap $on_layer {
                if {[$strap xMin] < [$shape xMax] + $space && [$shape xMin] < [$strap xMax] + $space &&
                    [$strap yMin] < [$shape yMax] + $space && [$shape yMin] < [$strap yMax] + $space} {
                    lappend off_grid "[$bterm getName] within [um $space] um of a [$layer getName] strap"
                }
            }
        }
    }
}
judge [expr {![llength $off_grid]}] "pins on their tracks and the manufacturing grid, clear of the straps [lrange [lsort -unique $off_grid] 0 5]"

# clock pins over the registers
set sum_x 0.0
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set sum_x [expr {$sum_x + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
        incr flops
    }
}
if {$flops} {
    set centroid [expr {$sum_x / $flops}]
    foreach clock {core_clk ctl_clk} {
        set box [pin_box [$block findBTerm $clock]]
        set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centroid)}]]
        judge [expr {$offset < 0.25 * $width}] [format "%s pin %.1f um from the registers' centroid (x %.1f um)" $clock $offset [um $centroid]]
    }
}

# scan chains
# A chain runs from scan_in[i] through SI and QN of each flop to scan_out[i]; buffers and inverters
# that repair put on the way are passed through.
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan pins and ports that a net reaches, through repeaters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set all_scan {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set all_scan [$inst getName] 0 }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set net [$port getNet]
    set length 0
    set clocks {}
    set fault ""
    while {$fault eq ""} {
        set loads [lsearch -all -inline -index 0 [scan_loads $net] flop]
        set ends [lsearch -all -inline -index 0 [scan_loads $net] port]
        if {[list port scan_out\[$chain\]] in $ends && ![llength $loads]} break
        if {[llength $loads] != 1} { set fault "[llength $loads] scan inputs after $length flops"; break }
        set inst [lindex $loads 0 1]
        if {[dict exists $all_scan [$inst getName]] && [dict get $all_scan [$inst getName]]} {
            set fault "[$inst getName] is on two chains"; break
        }
        dict set all_scan [$inst getName] 1
        lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { set fault "[$inst getName] ends the chain unconnected"; break }
    }
    set domains [lsort -unique $clocks]
    set want [lindex $chain_clocks $chain]
    judge [expr {$fault eq "" && $domains eq [list $want]}] "chain $chain: $length flops on $domains, from scan_in\[$chain\] to scan_out\[$chain\] $fault"
    lappend lengths $length
}
set off [dict keys [dict filter $all_scan value 0]]
judge [expr {![llength $off]}] "every scan flop on a chain ([llength $off] off: [lrange $off 0 4])"
set core_lengths {}
foreach length $lengths clock $chain_clocks { if {$clock eq "core_clk"} { lappend core_lengths $length } }
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
judge [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "core_clk chains of roughly equal length ($shortest to $longest)"

set synchronizer_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^u_(core|ctl)_rst_sync[./]} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        set cell [[$inst getMaster] getName]
        if {![string match DFF* $cell] && ![string match SDF* $cell]} continue
        if {[string match DFF* $cell]} { incr synchronizer_flops }
        judge [expr {![string match SDF* $cell]}] "synchronizer flop [$inst getName] off the chains ($cell)"
    }
}
judge [expr {$synchronizer_flops == 4}] "four reset synchronizer flops ($synchronizer_flops)"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
