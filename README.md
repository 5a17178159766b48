# Sandfly-BDM

Sandfly-BDM is the upstream burst demodulator for 16 SC-QAM cable channels of the
headend receiver. It parks the channelizer's samples in a circular buffer per
channel, and a shared engine of four complex multiply-accumulate lanes cancels
ingress with an adaptive prediction-error filter, equalizes, removes residual
interference with a decision-feedback predictor and slices QPSK to 64-QAM. It is
one flat ASAP7 block with six SRAMs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![Placed layout](runs/placed_ce15556.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 1.0 GHz, worst setup slack above -50 ps after placement | +59.2 ps (ideal clocks, placement wires) | [ci_flow_04e9fb9](runs/ci_flow_04e9fb9.rst) |
| Control clock, SS | 500 MHz, above -100 ps after placement | +440.6 ps | [ci_flow_04e9fb9](runs/ci_flow_04e9fb9.rst) |
| Payload throughput | at least 125.0 Msym/s | 125.0 | bench run `workload` |
| Standard cells | about 50,000 (estimate), at most 100,000 | 71,646 at synthesis | [synthesis by size](doc/specification.rst) |
| Utilization and outline | 52% at the floorplan, 1.5:1 | 51.9%, 225.40 by 150.39 um | [ci_flow_04e9fb9](runs/ci_flow_04e9fb9.rst) |
| SLVT share | at most 28% of cells | 1.0% after placement | [ci_flow_04e9fb9](runs/ci_flow_04e9fb9.rst) |
| Insertion delay | at most 350 ps on both clocks | 319.6 ps on the registers | [clock_tree_ce15556](runs/clock_tree_ce15556.rst) |
| Routing | no violation, signals on M1 to M7 | 0 router violations | [route_ce15556](runs/route_ce15556.rst) |
| Sign-off | SIGNOFF PASS | not signed off (see below) | |

Every run named here is described in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is `make ci`. It runs the reference model's unit checks, the
sign-off's lock, design and bench checks, and the layout flow through detailed
placement with its own checks: synthesis, floorplan, power grid, scan insertion
and stitching, placement with timing repair, equivalence of the placed netlist
with the RTL, the sign-off's early checks on the placed DEF, and the floorplan
and scan check. `make bench` runs the testbench alone, `make bench-rf24` and
`make bench-rf40` at both ends of the register-file range.

Required tools:

* `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs the
  block off.
* The synthesis, layout, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst).
* Verilator, OpenROAD and KLayout from the machine, the ASAP7 platform under
  `$FLOW_HOME`, and Python 3 with pytest (`.ci/run` installs pytest).

## Status

The block is not signed off. What is open is listed in
[signoff/pending](signoff/pending) with its figure and cause.
