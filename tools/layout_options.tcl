# Options of laypnr's own that the layout scripts use by name, sourced by flow/setup.tcl.

# Hold repair pads only the ends that miss: an end that meets hold keeps its slack, even under the
# margin. OpenROAD's repair_timing -hold pads every end below the margin.
set ::hold_repair_options {-hold_missed_only}

# Extraction with the settings that timing reads
set ::extraction_options {-for_timing}

# repair_design also on nets that the case analysis holds, such as the scan enable tree
set ::case_port_options {-case_ports}

# Global placement times the clock as if the tree were built
set ::placement_clock_options {-virtual_cts}

# bound on the skew that the tree builder may spend on timing, in ps
proc tree_skew_options {skew} { list -max_skew $skew }

# limit on the detailed router's run time, in seconds
proc route_time_options {seconds} { list -droute_time_limit $seconds }

# Detailed routing that adds no cell: antenna violations are cured with metal bridges alone
set ::metal_only_route_options {-bridge_antennas}

# count of opens, dead ends and rings in the routed metal
proc wiring_fault_count {} { check_wiring }
