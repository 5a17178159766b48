# Sandfly-BDM scan shift mode

set core_period 10000
set ctl_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

# Test mode is held, so the reset ports drive every register. The scan enable is timed from its port to
# every SE pin and clock-gate test enable, since the tester switches it between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] bdm_common.sdc]

# samples and decisions
set core_budget [expr {0.4 * $core_period}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_budget [get_ports {smp_valid smp_data[*] dec_ready}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {smp_valid smp_data[*] dec_ready}]
set_output_delay {*}[at_mean_arrival core_clk] -max $core_budget [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {dec_valid dec_data[*]}]

# configuration
set ctl_budget [expr {0.4 * $ctl_period}]
set_input_delay {*}[at_mean_arrival ctl_clk] -max $ctl_budget $axil_inputs
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0 $axil_inputs
set_output_delay {*}[at_mean_arrival ctl_clk] -max $ctl_budget $axil_outputs
set_output_delay {*}[at_mean_arrival ctl_clk] -min 0 $axil_outputs

source [file join [file dirname [info script]] bdm_scan_ports.sdc]
