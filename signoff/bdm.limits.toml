# Sandfly-BDM limits from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional ports
[[timing.port]]
name = "dec_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff = 10.0

# scan ports, and every port in shift
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput, from the workload run's FIGURE payload_msps line
[[goal]]
figure = "bench_payload_msps"
min = 125.0

# outline frozen with the RTL: 226.044 by 150.930 um, the 52% starting utilization of the frozen netlist at 1.5 to 1
[[goal]]
figure = "die_area_um2"
max = 34117.0
