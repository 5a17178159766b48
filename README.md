# Sandfly-BDM

Sandfly-BDM is the upstream burst demodulator for 16 SC-QAM cable channels of the
headend receiver. It parks the channelizer's samples in a circular buffer per
channel, and a shared engine of four complex multiply-accumulate lanes cancels
ingress with an adaptive prediction-error filter, equalizes, removes residual
interference with a decision-feedback predictor and slices QPSK to 64-QAM. It is
one flat ASAP7 block with six SRAMs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout of the frozen RTL, signal wires on M2 to M4](runs/final_1741135.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, signed-off timing | 1.0 GHz | +51.8 ps setup, +6.1 ps hold (FF) | [signoff_35b3fad](runs/signoff_35b3fad.rst) |
| Control clock, SS | 500 MHz | met (slack included above) | [signoff_35b3fad](runs/signoff_35b3fad.rst) |
| Placed timing, SS | within 5% of the period | +59.2 ps on core_clk, +440.6 ps on ctl_clk | [ci_flow_04e9fb9](runs/ci_flow_04e9fb9.rst) |
| Payload throughput | at least 125.0 Msym/s | 125.0 | bench run `workload`, [signoff_35b3fad](runs/signoff_35b3fad.rst) |
| Standard cells | about 50,000 (estimate), at most 100,000 | 71,113 at synthesis | [RTL freeze](doc/specification.rst) |
| Utilization and outline | 52% at the floorplan, 1.5:1 | 52.0%, 225.07 by 150.12 um | [project_checks](runs/project_checks.rst) |
| SLVT share | at most 28% of cells | 0.64% | [project_checks](runs/project_checks.rst) |
| Insertion delay | at most 350 ps on both clocks | 275.6 ps on core_clk, 271.0 ps on ctl_clk | [project_checks](runs/project_checks.rst) |
| Static IR drop | at most 3% per rail | 1.96% | [signoff_35b3fad](runs/signoff_35b3fad.rst) |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, DRC and LVS pass | [signoff_35b3fad](runs/signoff_35b3fad.rst) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 98.9% and 97.2%, 29 of 30 and 19 of 20 | [signoff_35b3fad](runs/signoff_35b3fad.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, four checks open | [signoff_35b3fad](runs/signoff_35b3fad.rst) |

The sign-off figures come from the whole run on the RTL of 35b3fad, which
differs from the frozen RTL (1741135) only in the reset synchronizers' select.
The cell count, the outline and the project checks' figures are those of the
frozen RTL's layout. Every run is listed in
[runs/runs.rst](runs/runs.rst). Slack on paths through the SRAMs rests on the
kit's typical-only SRAM views, so it is an estimate.

## Status

The block is not signed off. The RTL is frozen at 1741135 with `RF_ENTRIES` at
24 (see the specification's "RTL freeze"). The last whole sign-off
([signoff_35b3fad](runs/signoff_35b3fad.rst)) failed four checks, which stand in
[signoff/pending](signoff/pending) with their figures and causes. Three of them
have fixes that partial runs confirm: the reset crossing in the RTL, and the
clock-pin slew and scan-enable slew in the flow
([signoff_6290c09](runs/signoff_6290c09.rst)). The fourth, the sign-off record,
is written by the next whole run. The design is also about 40% larger than the
planned 50,000 cells.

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
