# Sandfly-BDM

Sandfly-BDM is the upstream burst demodulator for 16 SC-QAM cable channels of the
headend receiver. It parks the channelizer's samples in a circular buffer per
channel, and a shared engine of four complex multiply-accumulate lanes cancels
ingress with an adaptive prediction-error filter, equalizes, removes residual
interference with a decision-feedback predictor and slices QPSK to 64-QAM. It is
one flat ASAP7 block with six SRAMs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout of the frozen RTL, signal wires on M2 to M4](runs/final_508f019.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, signed-off timing | 1.0 GHz | +50.3 ps setup, +13.2 ps hold (FF) | [signoff_87efd80](runs/signoff_87efd80.rst) |
| Control clock, SS | 500 MHz | met (slack included above) | [signoff_87efd80](runs/signoff_87efd80.rst) |
| Placed timing, SS | within 5% of the period | +56.3 ps on core_clk, +394.7 ps on ctl_clk | flow of 5a60c5c, detailed placement |
| Payload throughput | at least 125.0 Msym/s | 125.0 | bench run `workload`, [signoff_87efd80](runs/signoff_87efd80.rst) |
| Standard cells | about 50,000 (estimate), at most 100,000 | 73,066 at synthesis | [RTL freeze](doc/specification.rst) |
| Utilization and outline | 52% at the floorplan, 1.5:1 | 51.9%, 226.04 by 150.93 um | [signoff_87efd80](runs/signoff_87efd80.rst) |
| SLVT share | at most 28% of cells | 0.63% | [signoff_87efd80](runs/signoff_87efd80.rst) |
| Insertion delay | at most 350 ps on both clocks | 308.3 ps on core_clk, 312.2 ps on ctl_clk | [signoff_87efd80](runs/signoff_87efd80.rst) |
| Static IR drop | at most 3% per rail | 1.93% | [signoff_87efd80](runs/signoff_87efd80.rst) |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, DRC and LVS pass | [signoff_87efd80](runs/signoff_87efd80.rst) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 98.9% and 97.4%, 29 of 30 and 18 of 20 (partial run at 9693727) | [signoff_87efd80](runs/signoff_87efd80.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | [signoff_0dc15da](runs/signoff_0dc15da.rst) |

The figures come from the whole run on the layout of the RTL frozen at 508f019,
with the project checks on the same layout. Every run is listed in
[runs/runs.rst](runs/runs.rst). Slack on paths through the SRAMs rests on the
kit's typical-only SRAM views, so it is an estimate.

## Status

The RTL was frozen at 1741135 and changed since only for four cases of a second
reading of the plan (see [doc/design_review.rst](doc/design_review.rst), cases
11 to 16): idle pieces take their history only from the idle symbols before
them, waiting idle records no longer hold buffer space, the reset synchronizers
sample assertion as well as release, and pieces cut at 128 symbols omit their
last two tap updates. It is frozen again at 508f019.

The block is signed off: the whole sign-off of the layout of that RTL, run on a
clean clone of 0dc15da ([signoff_0dc15da](runs/signoff_0dc15da.rst)), gave
SIGNOFF PASS with 29 checks passed and nothing pending. The run before it
([signoff_87efd80](runs/signoff_87efd80.rst)) had left only the record open,
and the project checks passed on the same layout. Later commits change tests
and documents only. The design is about 45% larger than the planned 50,000
cells.

## Building and testing

The test command is `make ci`. It runs the reference model's unit checks, the
sign-off's lock, design, bench, mutants and coverage checks, and the layout flow
through detailed placement with its own checks: synthesis, floorplan, power
grid, scan insertion and stitching, placement with timing repair, equivalence of
the placed netlist with the RTL, the sign-off's early checks on the placed DEF,
and the floorplan and scan check.

`make signoff` builds the layout to GDS (the last stage, `make eco`, repairs
the routed database on extracted wires) and runs the whole sign-off and the
project's own checks (`make project-checks`: insertion delay, SLVT share,
outline, scan shift through every chain, unknown outputs after reset, and no
register with an asynchronous set or clear; `make project-checks-fail` shows
each failing on a broken input). `make views` writes the hand-off views of the
routed block to `build/flow/views`: a Liberty timing model at the slow, typical
and fast corner (each written in a session of its own), the LEF abstract, the
netlist and the parasitics. `make bench` runs the testbench, and `make
bench-rf24` and `make bench-rf40` run it at both ends of the register-file
range.

Required tools:

* `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs the
  block off.
* The synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst).
* Verilator, OpenROAD and KLayout from the machine, the ASAP7 platform under
  `$FLOW_HOME`, and Python 3 with pytest (`.ci/run` installs pytest).
