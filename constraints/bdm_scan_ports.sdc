# Test ports take 40% of the period of the clock they are timed against. Chain 7 is stitched through
# the ctl_clk registers and the other chains through the core_clk registers.

set core_test_budget [expr {0.4 * $core_period}]
set core_test_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_test_budget $core_test_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_test_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $core_test_budget $core_test_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_test_outputs

set ctl_test_budget [expr {0.4 * $ctl_period}]
set_input_delay {*}[at_mean_arrival ctl_clk] -max $ctl_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival ctl_clk] -max $ctl_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival ctl_clk] -min 0 [get_ports {scan_out[7]}]
