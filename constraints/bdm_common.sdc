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
# Both resets change asynchronously at the pins and have no input delay. Their paths into the
# registers (the synchronizers' first stage, and in test every register's reset through the bypass)
# are bounded by the specification's 1 ns limit.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]

# Assertion and release are synchronized inside the block, so the reset pins keep no hold relation
# to either clock. A synchronizer's first stage has the pin as its only source and the bound above
# as its only check.
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# The configuration gates its ready and valid outputs with its synchronized reset. Only in test do the
# reset pins reach them, through the bypass, and the tester holds the resets still while it observes
# the outputs, so the paths from the reset pins to the outputs are false.
set_false_path -from [get_ports {core_rst_n ctl_rst_n}] -to [all_outputs]
