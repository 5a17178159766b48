# Threshold mix of the standard cells in a layout and its SLVT share, taps, fill and decap left out

set platform $::env(PLATFORM_DIR)
set limit 28.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# Decap cells are CORE SPACER in the kit's LEF, like fill, so both drop out with the taps here.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
        continue
    }
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { lappend unknown [$master getName] }
    }
}

if {[llength $unknown]} {
    puts "check_vt: FAIL, [llength $unknown] cells of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$total == 0} {
    puts "check_vt: FAIL, no standard cell in $::env(CHECK_DEF)"
    exit 1
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "cells: %d SLVT, %d LVT, %d RVT, %d taps, fill and decap left out" \
    [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] $left_out]
puts [format "thresholds: %.2f%% SLVT, %.2f%% LVT, %.2f%% RVT" $share [expr {100.0 * [dict get $counts LVT] / $total}] \
    [expr {100.0 * [dict get $counts RVT] / $total}]]
puts [format "SLVT share %.2f%% of %d standard cells (limit %.0f%%)" $share $total $limit]
if {$share > $limit} {
    puts [format "check_vt: FAIL, SLVT share %.2f%% over %.0f%%" $share $limit]
    exit 1
}
puts "check_vt: passed"
