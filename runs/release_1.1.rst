Release 1.1 at 17320c3: SIGNOFF PASS with the release bars
===========================================================

A clean clone of 17320c3, with an empty home and nothing built, ran in turn::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
    make views views-check
    signoff run signoff/bdm.toml --release -j 6

``make signoff`` builds the layout to GDS (synthesis to the leakage recovery stage and the final
database, 8 threads), runs the whole sign-off and then the project checks. With ``--record`` its
figures went to ``runs/signoff.csv`` in the clone, which befa516 commits unchanged, so the release
run's record check compared against them. The layout is the one the partial runs and the tables of
this release were made on: the final DEF has md5 1a74999df15eccd7d0519e1fe61b780e in the clone and
in the working build, and the GDS files differ only in the date stamp of the stream-out.

The whole sign-off took 58 minutes after 10 minutes of layout, and gave (lines of the log)::

    PASS  drc          3 of 3 items passed, 3272 s
    PASS  mutants      2 of 2 items passed, 3452 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_payload_msps=125 synth_cells=71784 die_area_um2=34117 core_area_um2=34117 cell_area_um2=12379
             wire_length_um=6.2582e+05 power_mw=29.937 period_ns=1 setup_slack_ns=0.035342 hold_slack_ns=0.005231
             timed_endpoints=60822 exceptions=7 excepted_endpoints=29781 max_delays_ns=1
    SIGNOFF PASS bdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks passed in the same clone::

    core_clk: 14359 pins, insertion delay max 312.8 ps, mean 284.5 ps, min 220.4 ps (limit 350 ps)
    ctl_clk: 408 pins, insertion delay max 280.6 ps, mean 279.0 ps, min 277.3 ps (limit 350 ps)
    thresholds: 0.58% SLVT, 15.28% LVT, 84.14% RVT
    SLVT share 0.58% of 77250 standard cells (limit 28%)
    pass: utilization 51.8% at the floorplan stage (synthesized cells and SRAMs over the core), within 51 to 53%
    scan_shift: passed, 8 chains
    xprop: passed
    check-async: PASS, no register has an asynchronous set or clear

The insertion delay check read sign-off's SS parasitics, where the minimum on ``core_clk`` is an
SRAM's clock pin, now clocked ahead of its registers. The views passed::

    order_pins: build/flow/views/bdm.lef in the order of doc/integration.rst (181 pins)
    compare_views: passed, no compared figure more than 1 ps kinder than the flat block, nor more than 37 ps (setup) or 22 ps (hold) more pessimistic
    compare_abstract: passed, build/flow/views/bdm.lef has the outline and the 183 pins of tests/cases/abstract_1.0.txt

The run with the release bars then took 62 minutes::

    PASS  drc          3 of 3 items passed, 3130 s
    PASS  mutants      2 of 2 items passed, 3366 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``). The two rows of ``signoff/pending``
are the project's own items, which the sign-off does not judge.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.0
   * - Setup slack at SS, hold slack at FF (both modes)
     - +35.3 ps, +5.2 ps
     - +46.3 ps, +13.2 ps
   * - Setup slack in shift mode at SS
     - +97.3 ps
     - +222.4 ps
   * - Cells at synthesis, placed
     - 71,784, 77,250
     - 73,060, 89,072
   * - Cell area
     - 12,379 um2
     - 13,158 um2
   * - Power at TT on the workload
     - 29.94 mW
     - 50.86 mW
   * - of it SRAMs (with the fixed 16 mW), clock trees, registers, logic
     - 17.14, 3.83, 6.81, 2.16 mW
     - 32.94, 5.30, 10.21, 2.42 mW
   * - Leakage at TT in the power figure
     - 0.81 mW
     - 0.91 mW
   * - Static IR drop
     - 1.25%, 8.7 mV
     - 1.92%, 13.5 mV
   * - Clock skew, port skew, clock slew
     - 47.8 ps, 19.7 ps, 24.1 ps
     - 22.8 ps, 5.6 ps, 24.0 ps
   * - Wire length, router violations
     - 625,824 um, 0
     - 628,587 um, 0
   * - Coverage of lines and branches
     - 98.9%, 97.3%
     - 98.9%, 97.4%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC
     - pass on the 74 windows of the default draw (59,911 markers in stock rules)
     - pass, 59,920 markers in stock rules

Power, the SRAM figures and IR drop are estimates, as the SRAM views are typical only. Clock skew
grew with the gated branches of the queues and SRAMs: the two steps of `clock_gating_1.1
<clock_gating_1.1.rst>`_ read 33.5 and 37.3 ps on the flow of 1.0, and the clocks check passes. The same two mutants survive as
in 1.0 (``bdm_engine_start.sv:211`` and ``bdm_writer.sv:282``), and the RTL check leaves 1,073 of
45,053 compare points on random cycles. The DRC draws of seeds 11 to 16 in
`drc_windows_17320c3 <drc_windows_17320c3.rst>`_ read a stale GDS of an earlier layout (see the
correction there), so only the default draw above judged this layout, and the tables by group in `cells_power_1.1
<cells_power_1.1.rst>`_.

CI (``.ci/run``) passed on a clean clone of 17320c3 in 21 minutes, beside these runs. Commits after
17320c3 change documents, run records, ``runs/signoff.csv`` and one comment of the clock-tree script.
