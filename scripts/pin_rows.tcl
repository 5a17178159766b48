# Pin rows of a layout and of the pin order table in doc/integration.rst, as {pin edge layer offset}.

set pin_edges {west north east south}

# Each signal pin of the block: its edge, layer and centre along the edge from the south-west corner,
# in edge order, then by offset.
proc layout_pin_rows {block} {
    set die [$block getDieArea]
    set microns [[$block getTech] getDbUnitsPerMicron]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend rows [list $name unplaced - 0]
            continue
        }
        set box [[lindex $bpins 0] getBBox]
        set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
        set edge inside
        if {[$box xMin] <= [$die xMin]} { set edge west }
        if {[$box xMax] >= [$die xMax]} { set edge east }
        if {[$box yMax] >= [$die yMax]} { set edge north }
        if {[$box yMin] <= [$die yMin]} { set edge south }
        if {$edge in {west east}} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
        lappend rows [list $name $edge $layer [format %.3f [expr {$centre / $microns}]]]
    }
    return [sort_pin_rows $rows]
}

proc sort_pin_rows {rows} {
    set sorted {}
    foreach edge [concat $::pin_edges inside unplaced] {
        set on_edge [lsearch -all -inline -index 1 -exact $rows $edge]
        lappend sorted {*}[lsort -real -index 3 $on_edge]
    }
    return $sorted
}

# The rows of the list-table in the "Pin order" section. Every line of the table must parse, or
# this fails.
proc table_pin_rows {file} {
    set lines [split [read [open $file]] "\n"]
    set heading [lsearch -exact $lines "Pin order"]
    if {$heading < 0} { error "pin table: no Pin order section in $file" }
    set start [lsearch -glob [lrange $lines $heading end] ".. list-table::*"]
    if {$start < 0} { error "pin table: no list-table under Pin order in $file" }
    set index [expr {$heading + $start + 1}]

    set cells {}
    set rows {}
    for {} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$line eq "" || [string match "   :*" $line]} continue
        if {![string match "   *" $line]} break
        if {[regexp {^   \* - (.*)$} $line -> cell]} {
            if {[llength $cells]} { lappend rows $cells }
            set cells [list $cell]
        } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $cells]} {
            lappend cells $cell
        } else {
            error "pin table: cannot read line [expr {$index + 1}] of $file: $line"
        }
    }
    if {[llength $cells]} { lappend rows $cells }

    if {[lindex $rows 0] ne {Pin Edge Layer {Offset (um)}}} {
        error "pin table: header is [lindex $rows 0], not Pin, Edge, Layer, Offset (um)"
    }
    set table {}
    foreach row [lrange $rows 1 end] {
        if {[llength $row] != 4 || ![regexp {^``([a-z_]+(\[[0-9]+\])?)``$} [lindex $row 0] -> pin]
            || [lindex $row 1] ni $::pin_edges || [lindex $row 2] ni {M4 M5}
            || ![regexp {^[0-9]+\.[0-9]{3}$} [lindex $row 3]]} {
            error "pin table: cannot read row $row"
        }
        lappend table [list $pin {*}[lrange $row 1 3]]
    }
    return $table
}
