# Options of laypnr's own that the layout scripts use by name, sourced by flow/setup.tcl.

# Hold repair pads only the ends that miss: an end that meets hold keeps its slack, even under the
# margin. OpenROAD's repair_timing -hold pads every end below the margin.
set ::hold_repair_options {-hold_missed_only}
