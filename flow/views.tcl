# Hand-off views of the routed block at one corner: parasitics, Liberty model and the clock arrival
# that the port budgets count from, and at the slow corner also the LEF abstract and the netlists.
# The model, the LEF and the arrival go to FLOW_VIEWS_RAW, where the model is derated and the model
# and the LEF are put in the pin order.

source [file join [file dirname [info script]] setup.tcl]

# The views are written one corner a session, because with several corners loaded the fast model took
# the slow clock-to-output. FLOW_SDC has no port drivers, or every arc would carry the clock port's
# driver and the parent would read the block's hold too kindly.
set corner [lindex $corners 0]
set tag [dict get $corner_tags $corner]
set top $::env(FLOW_TOP)
set views $::env(FLOW_VIEWS)
set raw $::env(FLOW_VIEWS_RAW)
file mkdir $views $raw

# parasitics
# The kit has one set of extraction rules, which sign-off takes at every corner, so the three
# corners' files differ only in their names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$tag.spef
read_spef $views/${top}_$tag.spef

# budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1

# The timer leaves the SDC's derates out of the model's clock-to-output arcs, though not out of its
# input checks, so scripts/derate_model.py scales those arcs before the model is handed off.
write_timing_model -library_name ${top}_$tag $raw/written_$tag.lib

# The port budgets count from the register nearest the mean clock arrival, which is found with the
# flow's port drivers, the clock ports' included. Its early and late arrival go to the integration
# SDC, whose virtual clocks stand for it.
read_sdc $::env(FLOW_BUDGET_SDC)
set_propagated_clock [all_clocks]
set arrival [open $raw/arrival_$tag.txt w]
foreach clock {core_clk ctl_clk} {
    set budget_reference [at_mean_arrival $clock]
    if {[llength $budget_reference] != 4} { error "$clock has no reference register: $budget_reference" }
    set pin [lindex $budget_reference 3]
    puts $arrival [format "%s %.1f %.1f" $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrival

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $raw/$top.lef
    write_verilog $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_supplies.v
}
