# Outline, SRAM columns and taps.

source [file join [file dirname [info script]] setup.tcl]

# outline
# The outline is fixed with the frozen RTL at 4186 sites by 559 rows (226.044 by 150.930 um), so
# a new synthesis no longer moves the pins and SRAMs that the neighbours see.
set site_width 0.054
set row_height 0.270
set core_width [expr {4186 * $site_width}]
set core_height [expr {559 * $row_height}]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: core %.3f x %.3f um, cells and SRAMs %.1f um2, utilization %.1f%%" \
          $core_width $core_height $placed_area [expr {100 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers

# SRAMs
# The sample RAMs stand on the south edge in two pairs whose pins face each other across a shared
# channel (S0 C1 S1, S2 C2 S3). The filter-state RAM stacks over the lag RAM against the back of S3,
# both with their pins to the east, where the engine is.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set sample_rams [macros_of fakeram_256x128]
set small_rams [macros_of fakeram_256x64]
if {[llength $sample_rams] != 4 || [llength $small_rams] != 2} {
    error "floorplan: expected four fakeram_256x128 and two fakeram_256x64"
}
foreach inst $small_rams {
    if {[string match *fs_ram* [$inst getName]]} { set filter_ram $inst }
    if {[string match *lag_ram* [$inst getName]]} { set lag_ram $inst }
}

set macro_width [ord::dbu_to_microns [[[lindex $sample_rams 0] getMaster] getWidth]]
set small_height [ord::dbu_to_microns [[$lag_ram getMaster] getHeight]]
set channel 16.2
set halo 1.08
set back_gap [expr {2 * $halo}]

set x 0.0
foreach inst $sample_rams orient {MY R0 MY R0} gap [list $channel $back_gap $channel $back_gap] {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orient
    set x [snap_up [expr {$x + $macro_width + $gap}] $site_width]
}
set column_x $x

# A gap of 12 M4 tracks between the stacked RAMs keeps their supply pins apart and on track.
place_macro -macro_name [$lag_ram getName] -location [list $column_x 0] -orientation MY
place_macro -macro_name [$filter_ram getName] -location [list $column_x [expr {$small_height + 0.576}]] -orientation MY
foreach inst [concat $sample_rams $small_rams] { $inst setPlacementStatus FIRM }

# taps
# Rows stop a halo short of each SRAM; the channels keep rows of 14 um, so every piece gets its taps.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 20 \
    -halo_width_x $halo -halo_width_y $halo

report_design_area
save_stage
