# Sandfly-BDM settings shared by every mode

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have one view for every corner, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_load 10 $axil_outputs

source /opt/signoff/sdc.tcl

# resets
# Each reset counts from its own clock's edge, and the maximum delay below bounds every path from it.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ctl_clk] 0 [get_ports ctl_rst_n]

# Both resets are asserted asynchronously at the pins. Their paths into the registers (the synchronizers'
# clears, and the reset logic of every register through a synchronizer's clear or, in test, the bypass)
# are bounded by the specification's 1 ns limit. The configuration's ready outputs are gated by the
# reset, so their path from the pin stays a plain port-to-port path under the port budgets.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}] \
    -to [concat [all_registers -data_pins] [all_registers -async_pins]]

# Release is synchronized inside the block, so the reset pins keep no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
