# Hand-off views of the routed block for one corner: Liberty timing model, and at the slow corner
# also the LEF abstract, the netlist and the parasitics.

source [file join [file dirname [info script]] setup.tcl]

# The views are written one corner a session, because with several corners loaded the fast model took
# the slow clock-to-output. The ports' driving cells are taken off, or every arc would carry the clock
# port's driver and the parent would read the block's hold too kindly.
set corner [lindex $corners 0]
set tag [dict get $corner_tags $corner]
set views $::env(FLOW_VIEWS)
file mkdir $views
set_drive 0 [all_inputs]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(FLOW_TOP)_$tag $views/$::env(FLOW_TOP)_$tag.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef
    write_verilog $views/$::env(FLOW_TOP).v
    write_spef $views/$::env(FLOW_TOP).spef
}
