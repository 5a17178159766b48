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

![Floorplan of the release 1.1 layout: cells coloured by unit, the six SRAMs on the south edge, samples entering from the west, decisions leaving to the east, configuration and clocks on the north edge](runs/floorplan_17320c3.png)

This is release 1.1, built from commit 17320c3. Every figure below comes from
the layout of that commit, built again from a clean clone, unless the table
says otherwise.

## Releases

| Release | Commit | Layout and sign-off | Build |
|---|---|---|---|
| 1.1 | 17320c3 | [release_1.1](runs/release_1.1.rst) | `git checkout 17320c3`, then `make signoff`, `make views views-check`, `signoff run signoff/bdm.toml --release` |
| 1.0 | 1ec9fc3 | [release_1.0](runs/release_1.0.rst) | `git checkout 1ec9fc3`, then `make release` after `make signoff` |

Release 1.1 is a drop-in replacement for 1.0: the same function, outline, pin
order, pin layers and offsets (`make abstract-check` holds its LEF abstract to
that of 1.0), and Liberty models that never read kinder than the flat block. It
costs less area and power. The scheduler queues and the six SRAM clocks are
clock-gated, hold is repaired where the wires are known (the scan chains are
ordered by clock leaf once the tree is built, the kit's delay cells serve hold
repair, and the SRAMs are clocked ahead of the registers that feed them), and a
leakage recovery stage moves cells with setup slack to spare to RVT. The
specification gives each change with its reason, and
[cells_power_1.1](runs/cells_power_1.1.rst) compares the two releases line by
line.

## Targets and results

| Target | Specification | 1.1 | 1.0 | Run |
|---|---|---|---|---|
| Core clock, SS, signed-off timing | 1.0 GHz, at least +25 ps setup | +35.3 ps setup, +5.2 ps hold (FF) | +46.3 ps, +13.2 ps | [release_1.1](runs/release_1.1.rst) |
| Control clock, SS | 500 MHz | met (slack included above) | met | [release_1.1](runs/release_1.1.rst) |
| Payload throughput | at least 125.0 Msym/s | 125.0 | 125.0 | bench run `workload`, [release_1.1](runs/release_1.1.rst) |
| Standard cells | about 50,000 (estimate), at most 100,000 | 71,790 at synthesis, 77,250 routed | 73,066, 89,072 | [cells_power_1.1](runs/cells_power_1.1.rst) |
| Hold buffers | at most 5,723 (half of 1.0) | 575 | 11,446 | [cells_power_1.1](runs/cells_power_1.1.rst) |
| Cell area | at most 12,763 um2 | 12,379 um2 | 13,158 um2 | [release_1.1](runs/release_1.1.rst) |
| Power, TT, workload | at most 49.07 mW | 29.94 mW (estimate) | 50.86 mW | [release_1.1](runs/release_1.1.rst) |
| Leakage, SS | at most 1.51 mW | 1.080 mW | 1.890 mW | [leakage_1.1](runs/leakage_1.1.rst), [cells_power_1.1](runs/cells_power_1.1.rst) |
| Outline | 52% at the floorplan, 1.5:1, at most 34,117 um2 | 51.8%, 226.044 by 150.930 um, 34,116.8 um2 | the same | [release_1.1](runs/release_1.1.rst) |
| Abstract | the pins and outline of 1.0 | the same (`make abstract-check`) | | [views_17320c3](runs/views_17320c3.rst) |
| Models | never more than 1 ps kinder than the flat block | at most 0.3 ps kinder | up to 14.8 ps kinder | [views_17320c3](runs/views_17320c3.rst) |
| SLVT share | at most 28% of cells | 0.58% (84.14% RVT) | 2.63% | [release_1.1](runs/release_1.1.rst) |
| Insertion delay | at most 350 ps on both clocks | 312.8 ps on core_clk, 280.6 ps on ctl_clk on sign-off's parasitics (304.0 and 277.3 ps on the check's own) | 306.7, 303.8 ps | [release_1.1](runs/release_1.1.rst) |
| Static IR drop | at most 3% per rail | 1.25%, 8.7 mV (estimate) | 1.92% | [release_1.1](runs/release_1.1.rst) |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, LVS passes, DRC passes on the windows judged (233 of 368) | the same, 227 of 368 | [release_1.1](runs/release_1.1.rst), [drc_windows_17320c3](runs/drc_windows_17320c3.rst) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 98.9% and 97.3%, 29 of 30 and 19 of 20 | 98.9% and 97.4%, 29 of 30 and 19 of 20 | [release_1.1](runs/release_1.1.rst) |
| Register file | largest share of the cells (estimate) | 5.3% of the cells; worst read port +30.0 ps at SS | 5.6%, +88.6 ps | [doc/register_file.rst](doc/register_file.rst), [rf_17320c3](runs/rf_17320c3.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | SIGNOFF PASS, 29 checks | [release_1.1](runs/release_1.1.rst) |

Every run is listed in [runs/runs.rst](runs/runs.rst). Slack on paths through
the SRAMs, the SRAMs' power and the IR drop rest on the kit's typical-only SRAM
views, so they are estimates. The SRAM power is the kit model's clock energy at
every edge that reaches the macro, plus the fixed 16 mW that the specification
counts for the six.

## Status

Release 1.1 is signed off. On a clean clone of 17320c3, `make signoff` gave
SIGNOFF PASS (28 checks, with `--record` renewing `runs/signoff.csv`) and the
project checks passed, `make views views-check` passed, and the run with the
release bars then gave SIGNOFF PASS with 29 checks
([release_1.1](runs/release_1.1.rst)). CI passed on clean clones of 17320c3
and 72534ca (21 and 18 minutes). Release 1.0 (1ec9fc3) stays
signed off and buildable from its commit.

Every target of the specification holds, and release 1.1 meets the recovery
targets by a wide margin: 575 hold buffers (at most 5,723), 1.080 mW of leakage
at SS (at most 1.51 mW), 29.94 mW at TT (at most 49.07 mW) and 12,379 um2 of
cells (at most 12,763 um2). The power saving rests on the kit's SRAM model,
which charges its clock energy at every edge that reaches the macro.

Open, and listed in `signoff/pending`:

* DRC over the whole die. Seven draws of the sign-off's DRC on the release 1.1
  layout judged 233 of the 368 windows, with no marker outside the rules that
  stock blocks break ([drc_windows_17320c3](runs/drc_windows_17320c3.rst)).
  Covering the die would take some 30 draws.
* Proofs of the mutants `bdm_engine_start.sv:211` and `bdm_writer.sv:282`, which
  survive the bench in release 1.1 as in 1.0. Both are argued equivalent, and
  three attempts each with the equivalence tool gave no answer
  ([mutants_f8c6ba5](runs/mutants_f8c6ba5.rst)). If the arguments hold, no
  bench run can catch them.

Known weaknesses: hold at FF keeps only +5.2 ps at sign-off (the ECO repairs to
5 ps on its own extraction, which read at most 4.2 ps kinder than sign-off's at
any end near the worst), and setup at SS keeps +35.3 ps, as the leakage
recovery stage spends slack down to its +30 ps bar on the flow's extraction.
The `dec_ready` input keeps 85.8 ps of its budget slack, 126 ps less than in
1.0, about 95 ps of it spent by that stage. LVS traces connectivity only, so it would not see a cell of the wrong
threshold. The block has 71,790 cells at synthesis against the 50,000
estimate (limit 100,000). A core reset can answer a window write SLVERR after
the write has landed, which the interface allows (firmware writes the word
again). The checks that were skipped, estimated or left unmet are listed in the
specification's release sections.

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
anything, and `make eco-metal-fails` shows the stage's checks failing.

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
