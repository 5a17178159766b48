# Sandfly-BDM functional mode

set core_period 1000
set ctl_period 2000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

# Scan is off in this mode: the synchronizers drive the resets and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bdm_common.sdc]

# samples and decisions
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 450 [get_ports dec_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports dec_ready]
set_output_delay {*}[at_mean_arrival core_clk] -max 450 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {dec_valid dec_data[*]}]

# configuration
set_input_delay {*}[at_mean_arrival ctl_clk] -max 1000 $axil_inputs
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0 $axil_inputs
set_output_delay {*}[at_mean_arrival ctl_clk] -max 1000 $axil_outputs
set_output_delay {*}[at_mean_arrival ctl_clk] -min 0 $axil_outputs

source [file join [file dirname [info script]] bdm_scan_ports.sdc]
