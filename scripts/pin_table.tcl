# Writes the pin order table of doc/integration.rst from the pins of a layout.
# openroad -exit -no_init scripts/pin_table.tcl, with PIN_DEF naming the DEF (default: the power grid
# stage's) and PIN_DOC the document.

source [file join [file dirname [info script]] pin_rows.tcl]

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(PIN_DEF)] ? $::env(PIN_DEF) : "build/flow/2_power_grid.def"}]
set doc_file [expr {[info exists ::env(PIN_DOC)] ? $::env(PIN_DOC) : "doc/integration.rst"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_file

set rows [layout_pin_rows [ord::get_db_block]]
foreach row $rows {
    if {[lindex $row 1] ni $pin_edges} { error "pin table: [lindex $row 0] is [lindex $row 1]" }
}

# new table
set table [list ".. list-table::" "   :header-rows: 1" "" "   * - Pin" "     - Edge" "     - Layer" "     - Offset (um)"]
foreach row $rows {
    lassign $row pin edge layer offset
    lappend table "   * - ``$pin``" "     - $edge" "     - $layer" "     - $offset"
}

# The old table runs from its directive to the first line that is neither blank nor indented.
table_pin_rows $doc_file
set lines [split [read [open $doc_file]] "\n"]
set heading [lsearch -exact $lines "Pin order"]
set start [expr {$heading + [lsearch -glob [lrange $lines $heading end] ".. list-table::*"]}]
set end [expr {$start + 1}]
while {$end < [llength $lines] && ([lindex $lines $end] eq "" || [string match "   *" [lindex $lines $end]])} { incr end }
while {[lindex $lines [expr {$end - 1}]] eq ""} { incr end -1 }

set lines [concat [lrange $lines 0 [expr {$start - 1}]] $table [lrange $lines $end end]]
set out [open $doc_file w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "pin table: [llength $rows] pins from $def_file written to $doc_file"
