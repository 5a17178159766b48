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

![Floorplan of the release 1.2 layout: cells coloured by unit, spare-cell modules as small black squares, the six SRAMs on the south edge, samples entering from the west, decisions leaving to the east, configuration and clocks on the north edge](runs/floorplan_1.2.png)

This is release 1.2, built from commit f26e5f7. Every figure below comes from
the layout of that commit, built again from a clean clone, unless the table
says otherwise.

## Releases

| Release | Commit | Layout and sign-off | Build |
|---|---|---|---|
| 1.2 | f26e5f7 | [release_1.2](runs/release_1.2.rst) | `git checkout f26e5f7`, then `make signoff`, `make views views-check`, `signoff run signoff/bdm.toml --release` |
| 1.1 | 17320c3 | [release_1.1](runs/release_1.1.rst) | `git checkout 17320c3`, then `make signoff`, `make views views-check`, `signoff run signoff/bdm.toml --release` |
| 1.0 | 1ec9fc3 | [release_1.0](runs/release_1.0.rst) | `git checkout 1ec9fc3`, then `make release` after `make signoff` |

Release 1.2 has the function, outline, pin order, pin layers and offsets of 1.0
and 1.1 (`make abstract-check`), and its base layers are ready for fixes in
metal alone. Spare-cell modules (16 gates, a flop and two tie cells each) lie
over the standard-cell area, with a module within 20 um of every register and
at least four in each unit's region. A metal-only ECO stage applies a patch to
the released layout and reroutes only what it touched, and a sign-off
configuration holds the patched layout to the release's base layers
([eco_rehearsal](runs/eco_rehearsal.rst)). In shift mode the scan enable is now
timed from its port to every SE pin and clock-gate test enable, and hold is
repaired to 10 ps, so that sign-off's hold and setup stay at or above those of
1.1. [cells_power_1.2](runs/cells_power_1.2.rst) compares 1.1 and 1.2 line by
line.

## Targets and results

| Target | Specification | 1.2 | 1.1 | Run |
|---|---|---|---|---|
| Core clock, SS, signed-off timing | 1.0 GHz, at least +25 ps setup | +37.4 ps setup, +9.6 ps hold (FF), both modes | +35.3 ps, +5.2 ps | [release_1.2](runs/release_1.2.rst) |
| Control clock, SS | 500 MHz | met (slack included above) | met | [release_1.2](runs/release_1.2.rst) |
| Scan enable, shift mode | timed at the 10 ns test clock within the scan port budget | +16.0 ps hold (FF), +5.05 ns setup (SS) at the SE pins | not timed | [scan_enable_1.2](runs/scan_enable_1.2.rst) |
| Payload throughput | at least 125.0 Msym/s | 125.0 | 125.0 | bench run `workload`, [release_1.2](runs/release_1.2.rst) |
| Standard cells | about 50,000 (estimate), at most 100,000 | 71,790 at synthesis, 79,271 routed, 1,406 of them spares | 71,790, 77,250 | [cells_power_1.2](runs/cells_power_1.2.rst) |
| Spare cells | a module within about 20 um of every register, a fix of about 50 gates and 4 bits in each unit | 74 modules, every register within 19.1 um, 4 to 8 modules a unit | none | [spares_1.2](runs/spares_1.2.rst) |
| Hold buffers | at most 5,723 (half of 1.0) | 802 | 575 | [cells_power_1.2](runs/cells_power_1.2.rst) |
| Cell area | at most 12,763 um2 | 12,501.5 um2 (spares 151.1) | 12,379 um2 | [release_1.2](runs/release_1.2.rst) |
| Power, TT, workload | at most 49.07 mW | 30.02 mW (estimate) | 29.94 mW | [release_1.2](runs/release_1.2.rst) |
| Leakage, SS | at most 1.51 mW | 1.167 mW (spares 0.011) | 1.080 mW | [cells_power_1.2](runs/cells_power_1.2.rst) |
| Outline | 52% at the floorplan, 1.5:1, at most 34,117 um2 | 51.8%, 226.044 by 150.930 um, 34,116.8 um2 | the same | [release_1.2](runs/release_1.2.rst) |
| Abstract | the pins and outline of 1.0 | the same (`make abstract-check`) | the same | [release_1.2](runs/release_1.2.rst) |
| Models | never more than 1 ps kinder than the flat block | at most 0.3 ps kinder | at most 0.3 ps kinder | [release_1.2](runs/release_1.2.rst) |
| SLVT share | at most 28% of cells | 2.43% (81.82% RVT) | 0.58% | [release_1.2](runs/release_1.2.rst) |
| Insertion delay | at most 350 ps on both clocks | 307.5 ps on core_clk, 284.4 ps on ctl_clk (sign-off parasitics) | 312.8, 280.6 ps | [release_1.2](runs/release_1.2.rst) |
| Clock skew | not above 1.1's 47.8 ps | 42.6 ps | 47.8 ps | [release_1.2](runs/release_1.2.rst) |
| Static IR drop | at most 3% per rail | 1.14%, 8.0 mV (estimate) | 1.25% | [release_1.2](runs/release_1.2.rst) |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, LVS passes, DRC judged on all 368 windows (182 by sign-off, 186 by the flow's deck on clips), no marker outside the stock rules | 0, passes, 74 windows of the 1.1 layout | [release_1.2](runs/release_1.2.rst), [drc_windows_f26e5f7](runs/drc_windows_f26e5f7.rst) |
| Metal-only ECO | a rehearsed patch signs off with the frozen check | SIGNOFF PASS, 30 checks, frozen, equivalence and timing in both modes included, with its own record | none | [eco_rehearsal](runs/eco_rehearsal.rst) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 98.9% and 97.3%, 29 of 30 and 19 of 20 | the same | [release_1.2](runs/release_1.2.rst) |
| Register file | largest share of the cells (estimate) | 5.1% of the cells; worst read port +32.1 ps at SS (flow extraction) | 5.3%, +30.0 ps | [doc/register_file.rst](doc/register_file.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | SIGNOFF PASS, 29 checks | [release_1.2](runs/release_1.2.rst) |

Every run is listed in [runs/runs.rst](runs/runs.rst). Slack on paths through
the SRAMs, the SRAMs' power and the IR drop rest on the kit's typical-only SRAM
views, so they are estimates. The SRAM power is the kit model's clock energy at
every edge that reaches the macro, plus the fixed 16 mW that the specification
counts for the six.

## Status

Release 1.2 is signed off. On a clean clone of f26e5f7, `make signoff` gave
SIGNOFF PASS (28 checks, with `--record` renewing `runs/signoff.csv`) and the
project checks passed, `make views views-check` passed and its failing checks
failed as they must, and the run with the release bars then gave SIGNOFF PASS
with 29 checks ([release_1.2](runs/release_1.2.rst)). CI (`.ci/run`) passed on a clean clone of 995b46a in 22 minutes, beside these runs. Releases 1.0
(1ec9fc3) and 1.1 (17320c3) stay signed off and buildable from their commits.

The rehearsed metal-only ECO moved 14 base gates of the configuration unit's
write decode onto 23 spares beside them, rerouted 46 nets and changed no base
layer. Its sign-off with `signoff/bdm_eco.toml` gave SIGNOFF PASS with 30
checks, frozen, equivalence, DRC, LVS and timing in both modes included, after
a first run with `--record` wrote the configuration's own figures to
`runs/signoff.csv`. They differ from the release's by two excepted endpoints:
the open output of a base gate that the patch unloaded, which the reset ports
reach in shift mode ([eco_rehearsal](runs/eco_rehearsal.rst)).

Every target of the specification holds, and so do the recovery targets of 1.1:
802 hold buffers (at most 5,723), 1.167 mW of leakage at SS (at most 1.51 mW),
30.02 mW at TT (at most 49.07 mW) and 12,501.5 um2 of cells (at most 12,763
um2). The spares take 1,406 cells, 151.1 um2, 0.011 mW of the leakage at SS,
0.089 mW of the power at TT and no hold buffer
([cells_power_1.2](runs/cells_power_1.2.rst)).

Open, and listed in `signoff/pending`:

* DRC over the whole die, as a `tool:` row. Sign-off's draws (the default and
  seeds 21 to 23) judged 182 of the 368 windows of the 1.2 layout, and the
  flow's own KLayout deck judged the other 186 on clips cut as sign-off cuts its
  own (`make drc-clips`), with no marker outside the rules that sign-off sets
  aside ([drc_windows_f26e5f7](runs/drc_windows_f26e5f7.rst)). The deck over
  the whole die at once (`make drc-deck`) does not finish here: tried again on
  the 1.2 layout for four and a half hours, 191 of its 279 rule outputs ran, the
  finished parts (142 outputs) met no marker outside sign-off's stock rules but
  on the SRAMs' own pins, and the latch-up rule ran over four hours without
  ending. The window script, given only the default draw, took its stock rules
  from that draw and so failed on 77 `GATE.S.1` markers, a rule of sign-off's
  stock list; that verdict stands as run.
* Proofs of the mutants `bdm_engine_start.sv:211` and `bdm_writer.sv:282`, which
  survive the bench as in 1.0 and 1.1. Both are argued equivalent, and three
  attempts each with the equivalence tool gave no answer
  ([mutants_f8c6ba5](runs/mutants_f8c6ba5.rst)). They were not tried again for
  this release.

Known weaknesses: a unit's spare modules lie where its registers are densest,
so registers of a unit spread over the die can be up to 89 um from that unit's
nearest module, and a synthesized AO or OA cell takes two to four spare gates,
so a module holds the logic of about ten base gates (the rehearsal moved 14).
SLVT cells rose from 451 to 1,928 (2.43%): with the spare modules in place, setup
repair at detailed placement goes 38 ps further than without them and leaves
2,411 SLVT cells against 497, and the tree stage's repair, which took them back
in 1.1, then has nothing to do ([slvt_rise_1.2](runs/slvt_rise_1.2.rst)); the
flow is unchanged for 1.2. The models' pessimism bars of
`make views-check` were derived from the clock spread of 1.1, which is about
1 ps larger on 1.2. The metal-only ECO stage adds and resizes no cell: its timing
repair is the patch's own choice of spares, which the stage then times in both
modes on the flow's extraction and fails if any slack goes negative. The DRC seed draws
recorded for 1.1 read a stale GDS of an earlier layout, so only 74 windows of
the 1.1 layout were judged ([drc_windows_17320c3](runs/drc_windows_17320c3.rst)).
LVS traces connectivity only, so it would not see a cell of the wrong threshold.
The block has 71,790 cells at synthesis against the 50,000 estimate (limit
100,000). The checks that were skipped, estimated or left unmet are listed in
the specification's release sections.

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
SS and TT, in all and by threshold. `make recovery` tables the hold and repair
buffers by class and stage, the power at TT by group, the leakage at SS by
threshold and class, and the clock-gate and SRAM duties of a layout and its
sign-off run (`make recovery-fails` shows its sums failing on a damaged table),
and `make hold-report` compares the flow's hold slack with sign-off's end by
end. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make eco-metal ECO_PATCH=eco/NAME.patch` applies a metal-only patch, which
rewires spare cells of the final layout, and writes the patched layout to
`build/eco/NAME/final`. `signoff/bdm_eco.toml` signs it off against the release
layout with the frozen check (see the specification's Metal-only ECO section,
and `runs/eco_rehearsal.rst` for the rehearsal patch `eco/rehearsal.patch`).
`make eco-metal-check` checks a patch's names and spares without changing
anything, `make eco-metal-fails` shows the stage's checks failing, its
timing check included, and `make eco-picture` draws the patched nets and the
spares taken over the layout ([eco_rehearsal.png](runs/eco_rehearsal.png)).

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
