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

![Floorplan of the release 1.3 layout: cells coloured by unit, spare-cell modules as small black squares, the six SRAMs on the south edge, samples entering from the west, decisions leaving to the east, configuration and clocks on the north edge](runs/floorplan_1.3.png)

This is release 1.3, built from commit f46d2b7. Every figure below comes from
the layout of that commit, built again from a clean clone, unless the table
says otherwise.

## Releases

| Release | Commit | Layout and sign-off | Build |
|---|---|---|---|
| 1.3 | f46d2b7 | [release_1.3](runs/release_1.3.rst) | `git checkout f46d2b7`, then `make signoff`, `make views views-check`, `signoff run signoff/bdm.toml --release` |
| 1.2 | f26e5f7 | [release_1.2](runs/release_1.2.rst) | `git checkout f26e5f7`, then `make signoff`, `make views views-check`, `signoff run signoff/bdm.toml --release` |
| 1.1 | 17320c3 | [release_1.1](runs/release_1.1.rst) | `git checkout 17320c3`, then `make signoff`, `make views views-check`, `signoff run signoff/bdm.toml --release` |
| 1.0 | 1ec9fc3 | [release_1.0](runs/release_1.0.rst) | `git checkout 1ec9fc3`, then `make release` after `make signoff` |

Release 1.3 mends four function defects of release 1.2
([function_1.3](runs/function_1.3.rst)). A core reset of any length now makes
every window access that it meets answer SLVERR, where a short one could leave
an access unanswered or answered OKAY. A burst piece continues directly only
where round robin would pick its channel anyway, so the worst admissible
preamble storm no longer discards a sample. A piece that closes three to five
edges before the end of the piece before it now starts with its own first
symbol, so its burst still ends with `last`. A `LAG_CLEAR` beside another
channel's idle end sequence now waits for its own channel's lag addition. Each
defect has a bench run that fails on the RTL of release 1.2 and passes now. The
layout was built again from the mended RTL with the flow of 1.2, but for the
clock-tree balance, which could swing between the two trees and bury both
under 220 ps of extra delay. Pins, outline and abstract are those of 1.0, and
the base layers again carry spare-cell modules for fixes in metal alone.

## Targets and results

| Target | Specification | 1.3 | 1.2 | Run |
|---|---|---|---|---|
| Core clock, SS, signed-off timing | 1.0 GHz, at least +25 ps setup | +37.3 ps setup, +9.6 ps hold (FF), both modes | +37.4 ps, +9.6 ps | [release_1.3](runs/release_1.3.rst) |
| Control clock, SS | 500 MHz | met (slack included above) | met | [release_1.3](runs/release_1.3.rst) |
| Scan enable, shift mode | timed at the 10 ns test clock within the scan port budget | +14.3 ps hold (FF), +4.75 ns setup (SS) at the SE pins | +16.0 ps, +5.05 ns | [release_1.3](runs/release_1.3.rst) |
| Payload throughput | at least 125.0 Msym/s | 125.0 | 125.0 | bench run `workload`, [release_1.3](runs/release_1.3.rst) |
| Admissible schedule | no discard in the worst admissible case | none in `preamble_storm` (312 of 320 positions) and `continuation_storm` (313) | one discard in the storm of `continuation_storm` | [function_1.3](runs/function_1.3.rst) |
| Standard cells | about 50,000 (estimate), at most 100,000 | 72,859 at synthesis, 79,532 routed, 1,520 of them spares | 71,784, 79,271 (1,406) | [release_1.3](runs/release_1.3.rst) |
| Spare cells | a module within about 20 um of every register, a fix of about 50 gates and 4 bits in each unit | 80 modules, every register within 18.9 um, 4 to 10 modules a unit | 74 modules, 19.1 um | [release_1.3](runs/release_1.3.rst) |
| Hold buffers | at most 5,723 (half of 1.0) | 656 | 802 | [release_1.3](runs/release_1.3.rst) |
| Cell area | at most 12,763 um2 | 12,607.1 um2 (spares 163.3) | 12,501.5 um2 | [release_1.3](runs/release_1.3.rst) |
| Power, TT, workload | at most 49.07 mW | 30.18 mW (estimate) | 30.02 mW | [release_1.3](runs/release_1.3.rst) |
| Leakage, SS | at most 1.51 mW | 1.094 mW (spares 0.012) | 1.167 mW | [release_1.3](runs/release_1.3.rst) |
| Outline | 52% at the floorplan, 1.5:1, at most 34,117 um2 | 52.1%, 226.044 by 150.930 um, 34,116.8 um2 | 51.8%, the same outline | [release_1.3](runs/release_1.3.rst) |
| Abstract | the pins and outline of 1.0 | the same (`make abstract-check`) | the same | [release_1.3](runs/release_1.3.rst) |
| Models | never more than 1 ps kinder than the flat block | at most 0.7 ps kinder | at most 0.3 ps kinder | [release_1.3](runs/release_1.3.rst) |
| SLVT share | at most 28% of cells | 0.42% (81.15% RVT) | 2.43% | [release_1.3](runs/release_1.3.rst) |
| Insertion delay | at most 350 ps on both clocks | 311.4 ps on core_clk, 310.0 ps on ctl_clk (sign-off parasitics) | 307.5, 284.4 ps | [release_1.3](runs/release_1.3.rst) |
| Clock skew | not above 1.1's 47.8 ps | 32.0 ps | 42.6 ps | [release_1.3](runs/release_1.3.rst) |
| Static IR drop | at most 3% per rail | 1.32%, 9.2 mV (estimate) | 1.14% | [release_1.3](runs/release_1.3.rst) |
| Routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, LVS passes, all 368 windows checked (253 by thirteen sign-off draws, 115 by the flow's deck on clips), no marker outside the stock rules | 0, passes, all 368 windows (182 by sign-off, 186 by the flow's deck on clips) | [release_1.3](runs/release_1.3.rst), [drc_windows_f46d2b7](runs/drc_windows_f46d2b7.rst) |
| Metal-only ECO | a rehearsed patch signs off with the frozen check | not rehearsed on 1.3 | SIGNOFF PASS, 30 checks | [eco_rehearsal](runs/eco_rehearsal.rst) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 98.9% and 97.4%, 29 of 30 and 18 of 20 | 98.9% and 97.3%, 29 of 30 and 19 of 20 | [release_1.3](runs/release_1.3.rst) |
| Register file | largest share of the cells (estimate) | 5.2% of the cells; worst read port +33.2 ps at SS (flow extraction) | 5.1%, +32.1 ps | [release_1.3](runs/release_1.3.rst), [doc/register_file.rst](doc/register_file.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | SIGNOFF PASS with the release bars, 29 checks | [release_1.3](runs/release_1.3.rst) |

Every run is listed in [runs/runs.rst](runs/runs.rst). Slack on paths through
the SRAMs, the SRAMs' power and the IR drop rest on the kit's typical-only SRAM
views, so they are estimates. The SRAM power is the kit model's clock energy at
every edge that reaches the macro, plus the fixed 16 mW that the specification
counts for the six.

## Status

Release 1.3 is signed off. The layout of f46d2b7 was built from the committed
files in the working build and again in a clean clone, to the same final DEF
(md5 f0be8d5e). On the working build the whole sign-off gave SIGNOFF PASS (28
checks) with `--record` renewing `runs/signoff.csv`, and the project checks,
`make views views-check` and `make recovery` passed. In the clean clone the
views and their failing checks passed as they must, and the run with the
release bars gave SIGNOFF PASS with 28 checks; its lock check had no locked
folder to compare with there and passed in the working build
([release_1.3](runs/release_1.3.rst)).
CI (`.ci/run`) passed on a clean clone of 4deae58 in 8 minutes with an empty
home; later commits change only records and documents. Releases 1.0 (1ec9fc3), 1.1 (17320c3) and 1.2 (f26e5f7) stay
buildable from their commits.

Every target of the specification holds, and so do the recovery targets of 1.1:
656 hold buffers (at most 5,723), 1.094 mW of leakage at SS (at most 1.51 mW),
30.18 mW at TT (at most 49.07 mW) and 12,607.1 um2 of cells (at most 12,763
um2). The mends add 1,075 cells at synthesis (103 registers). The layout has
105.6 um2 more cells than 1.2, 12.2 um2 of them in six more spare modules, and
335 SLVT cells against 1,928 (the fall was not traced).

Open, and listed in `signoff/pending`:

* DRC over the whole die, as a `tool:` row. Sign-off's DRC judges 74 sampled
  windows a run and seldom draws those over and beside the SRAMs, so thirteen
  draws (the default and seeds 21 to 32) judged 253 of the 368 windows of the
  1.3 layout, and each passed. The flow's deck stands in for the other 115, on
  clips cut as sign-off cuts its own (`make drc-clips`), and found no marker
  outside the stock rules that the draws report
  ([drc_windows_f46d2b7](runs/drc_windows_f46d2b7.rst)). Rules that reach past
  a window and its margin see only the clip there. The deck over the whole die
  at once does not finish here (tried on 1.2 for four and a half hours) and was
  not tried on 1.3.
* Proofs of the mutants `bdm_engine_start.sv:211` and `bdm_writer.sv:293` (282
  in release 1.2), which survive the bench as in every release. Both are argued
  equivalent, and three attempts each with the equivalence tool gave no answer
  ([mutants_f8c6ba5](runs/mutants_f8c6ba5.rst)). They were not tried again.
  The sign-off draw of 1.3 also leaves `bdm_ram_arb.sv:91` (`reading[3]` held
  high in the enable of sample RAM 3), which adds reads in cycles that no other
  access uses and whose data nothing takes; it is argued equivalent in
  [tests/cases/README.rst](tests/cases/README.rst) and has no proof.

Known weaknesses: the metal-only ECO was rehearsed on release 1.2
([eco_rehearsal](runs/eco_rehearsal.rst)) and not again on 1.3, whose netlist
names differ, so `eco/rehearsal.patch` applies to the 1.2 layout only. A unit's
spare modules lie where its registers are densest, so registers of a unit
spread over the die can be far from that unit's nearest module, and a
synthesized AO or OA cell takes two to four spare gates. The models' pessimism
bars of `make views-check` were derived on release 1.0; on 1.3 the reference
register's clock spread at SS is 39.4 ps on `core_clk`, 2.4 ps over the 37 ps
setup bar, while the largest gap measured is 30.3 ps. A `LAG_CLEAR` zeroes the
whole of word 14, where the model keeps its high half, and no bench run reads
that half after a clear. The `dec_ready` input keeps 76.6 ps of setup against its budget, 19 ps less
than on 1.2; the loss was not traced. No bench run continues a piece while
another channel's length-0 record waits without a free credit, or starts a
`LAG_CLEAR` just before a short idle span is picked beside another channel's
end sequence. LVS traces connectivity only, so it would not see a
cell of the wrong threshold. The block has 72,859 cells at synthesis against the
50,000 estimate (limit 100,000). The checks that were skipped, estimated or left
unmet are listed in the specification's release sections.

## Building and testing

The test command is `make ci`. It runs the reference model's unit checks, every
testbench case, `make bench-mutant-fails`, the sign-off's lock, design, bench, mutants and coverage checks,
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
and `runs/eco_rehearsal.rst` for the rehearsal patch `eco/rehearsal.patch`,
which names cells of the release 1.2 layout and applies to that layout only).
`make eco-metal-check` checks a patch's names and spares without changing
anything, `make eco-metal-fails` shows the stage's checks failing, its
timing check included, and `make eco-picture` draws the patched nets and the
spares taken over the layout ([eco_rehearsal.png](runs/eco_rehearsal.png)).

`make bench` runs all 26 testbench cases (the sign-off's bench lists twelve of
them), `make bench-fourstate` runs them in the four-state simulator, and `make
bench-rf24` and `make bench-rf40` run them at both ends of the register-file
range. `make bench-reset-fails` and `make bench-runner-fails` show the reset
checks and the runner failing on bad inputs, and `make bench-mutant-fails`
shows `aborts` failing on a copy of the span queue that writes the second of
two records joining at one edge one position low. `make mutant-proofs` tries to prove
the two surviving mutants equivalent.

Required tools:

* `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs the
  block off.
* The synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst).
* Verilator, OpenROAD and KLayout from the machine, the ASAP7 platform under
  `$FLOW_HOME`, and Python 3 with pytest (`.ci/run` installs pytest).
