# Sandfly-BDM

Sandfly-BDM is the upstream burst demodulator for 16 SC-QAM cable channels of the
headend receiver. It parks the channelizer's samples in a circular buffer per
channel, and a shared engine of four complex multiply-accumulate lanes cancels
ingress with an adaptive prediction-error filter, equalizes, removes residual
interference with a decision-feedback predictor and slices QPSK to 64-QAM. It is
one flat ASAP7 block with six SRAMs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and chip
integration reads [doc/integration.rst](doc/integration.rst).

![Floorplan of the release layout: cells coloured by unit, the six SRAMs on the south edge, samples entering from the west, decisions leaving to the east, configuration and clocks on the north edge](runs/floorplan_61045eb.png)

This is release 1.0, built from commit 1ec9fc3. Every figure below comes from
the layout of that commit, built again from a clean clone.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, signed-off timing | 1.0 GHz | +46.3 ps setup, +13.2 ps hold (FF) | [release_1.0](runs/release_1.0.rst) |
| Control clock, SS | 500 MHz | met (slack included above) | [release_1.0](runs/release_1.0.rst) |
| Placed timing, SS | within 5% of the period | +63.2 ps on core_clk, +363.6 ps on ctl_clk | [pins_87414ee](runs/pins_87414ee.rst) |
| Payload throughput | at least 125.0 Msym/s | 125.0 | bench run `workload`, [release_1.0](runs/release_1.0.rst) |
| Standard cells | about 50,000 (estimate), at most 100,000 | 73,066 at synthesis, 89,078 routed with repair and clock buffers | [rf_61045eb](runs/rf_61045eb.rst) |
| Outline | 52% at the floorplan, 1.5:1, at most 34,117 um2 | 51.9%, 226.044 by 150.930 um, 34,116.8 um2 | [release_1.0](runs/release_1.0.rst) |
| SLVT share | at most 28% of cells | 2.63% | [release_1.0](runs/release_1.0.rst) |
| Insertion delay | at most 350 ps on both clocks | 306.7 ps on core_clk, 303.8 ps on ctl_clk | [release_1.0](runs/release_1.0.rst) |
| Static IR drop | at most 3% per rail | 1.92% (estimate) | [release_1.0](runs/release_1.0.rst) |
| Power, TT, workload | | 50.9 mW (estimate) | [release_1.0](runs/release_1.0.rst) |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, LVS passes, DRC passes on the windows judged (227 of 368) | [release_1.0](runs/release_1.0.rst), [drc_windows_61045eb](runs/drc_windows_61045eb.rst) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 98.9% and 97.4%, 29 of 30 and 19 of 20 | [release_1.0](runs/release_1.0.rst), [mutants_f8c6ba5](runs/mutants_f8c6ba5.rst) |
| Register file | largest share of the cells (estimate) | 5.6% of the cells, sixth unit by size; worst read port +88.6 ps at SS | [doc/register_file.rst](doc/register_file.rst), [rf_61045eb](runs/rf_61045eb.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | [release_1.0](runs/release_1.0.rst) |

Every run is listed in [runs/runs.rst](runs/runs.rst). Slack on paths through
the SRAMs, the SRAMs' power and the IR drop rest on the kit's typical-only SRAM
views, so they are estimates.

## Status

Release 1.0 is signed off. The whole sign-off passed on a clean clone of
61045eb ([signoff_61045eb](runs/signoff_61045eb.rst)), and the run with the
release bars passed on a clean clone of 1ec9fc3 with the hand-off views built and
checked ([release_1.0](runs/release_1.0.rst)). The project checks (insertion
delay, SLVT share, outline, scan shift, unknowns after reset, no asynchronous
set or clear) passed on the same layout. CI passed on clean clones at 61045eb
and b6e38f5 (20 and 16 minutes).

The RTL is that of ab69337. It differs from the RTL frozen at 508f019 only in
its assertions, which wait for their domain's reset, and in one signal of the
span queue that now has a single driver; synthesis gives the frozen netlist
byte for byte, and the equivalence tool proves it equal to the RTL. Since the
earlier sign-off at 0dc15da the block has its own pin order (a table in the integration
notes, held by the CI floorplan check), a fixed outline, hand-off views with a
model check, a register-file report ([doc/register_file.rst](doc/register_file.rst))
and runs for resets in the middle of an access.

Open, and listed in `signoff/pending`:

* DRC over the whole die. Seven draws of the sign-off's DRC judged 227 of the
  368 windows, with no marker outside the rules that stock blocks break
  ([drc_windows_61045eb](runs/drc_windows_61045eb.rst)). Each draw takes 74
  windows, mostly over the logic, so covering the die would take some 30 runs.
* Proofs of the mutants `bdm_engine_start.sv:211` and `bdm_writer.sv:282`. Both
  are argued equivalent, and three attempts each with the equivalence tool gave
  no answer ([mutants_f8c6ba5](runs/mutants_f8c6ba5.rst)). If the arguments
  hold, no bench run can catch them.

Known weaknesses: the block has 73,066 cells against the 50,000 estimate (limit
100,000), and the register file is 5.6% of them, not the largest share as
estimated. Hold repair adds 11,446 buffers. A core reset can answer a window
write SLVERR after the write has landed, which the interface allows (firmware
writes the word again). The SRAMs' timing, power and IR drop rest on typical-only
views. The checks that were skipped, estimated or left unmet are listed in the
specification's release section.

## Building and testing

The test command is `make ci`. It runs the reference model's unit checks, every
testbench case, the sign-off's lock, design, bench, mutants and coverage checks,
and the layout flow through detailed placement with its own checks: synthesis,
floorplan, power grid, scan insertion and stitching, placement with timing
repair, equivalence of the placed netlist with the RTL, the sign-off's early
checks on the placed DEF, and the floorplan, pin order and scan check, which it
also sees failing on a moved pin and on two swapped bits.

`make signoff` builds the layout to GDS (the last two stages repair the routed
database on extracted wires, `make eco`, and then move cells with setup slack to
spare to higher-threshold cells, `make leakage-recovery`) and runs the whole
sign-off and the project's own checks (`make project-checks`: insertion delay, SLVT share,
outline, scan shift through every chain, unknown outputs after reset, and no
register with an asynchronous set or clear; `make project-checks-fail` shows
each failing on a broken input). `make release` then builds the hand-off views,
checks them and runs the whole sign-off with the release bars.

`make views` writes the hand-off views of the routed block to
`build/flow/views`: the GDS, the LEF abstract and Liberty models at SS, TT and
FF (each corner in a session of its own) with their pins in the order of the
pin table in the integration notes, the netlist with and without supplies,
parasitics at each corner and an integration SDC for each mode. `make
views-check` times the SS and FF models against the flat block's port slack
(`make views-check-fails` shows it failing), and `make abstract-check`, which
`make views` runs, holds the LEF abstract's outline and pins to those of release
1.0 (`make abstract-check-fails` shows it failing). `make rf-report` gives the
register file's cells, area and read-port slack and the cells by unit, `make
picture-units` draws the floorplan picture, and `make leakage` the leakage at
SS and TT, in all and by threshold.

`make bench` runs all 22 testbench cases (the sign-off's bench lists twelve of
them), `make bench-fourstate` runs them in the four-state simulator, and `make
bench-rf24` and `make bench-rf40` run them at both ends of the register-file
range. `make bench-reset-fails` and `make bench-runner-fails` show the reset
checks and the runner failing on bad inputs. `make mutant-proofs` tries to prove
the two surviving mutants equivalent.

Required tools:

* `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs the
  block off.
* The synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst).
* Verilator, OpenROAD and KLayout from the machine, the ASAP7 platform under
  `$FLOW_HOME`, and Python 3 with pytest (`.ci/run` installs pytest).
