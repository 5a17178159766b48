# First global placement, timing driven, with the scan flops in and the chains still open.

source [file join [file dirname [info script]] setup.tcl]

global_placement -timing_driven {*}$::placement_clock_options -routability_driven -density 0.64
estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage
