Release 1.2 at f26e5f7: SIGNOFF PASS with the release bars
===========================================================

A clean clone of f26e5f7, with an empty home and nothing built, ran in turn::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
    make views views-check
    make views-check-fails abstract-check-fails
    signoff run signoff/bdm.toml --release -j 6

``make signoff`` builds the layout to GDS, runs the whole sign-off and then the project checks. With
``--record`` its figures went to ``runs/signoff.csv`` in the clone, which 78400eb commits unchanged,
so the release run's record check compared against them. The layout is the one the partial runs,
the spare tables and the ECO rehearsal were made on: the final DEF has md5
cfef9df5466c44c3cf885667f38e9953 in the clone and in the working build.

``make signoff`` took 90 minutes on a loaded machine, layout included, and gave (lines of the log)::

    PASS  drc          3 of 3 items passed, 3816 s
    PASS  mutants      2 of 2 items passed, 3988 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_payload_msps=125 synth_cells=71784 die_area_um2=34117 core_area_um2=34117 cell_area_um2=12502
             wire_length_um=6.2742e+05 power_mw=30.024 period_ns=1 setup_slack_ns=0.037382 hold_slack_ns=0.009602
             timed_endpoints=75721 exceptions=6 excepted_endpoints=29781 max_delays_ns=1
    SIGNOFF PASS bdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks passed in the same clone::

    core_clk: 14429 pins, insertion delay max 307.5 ps, mean 278.0 ps, min 193.9 ps (limit 350 ps)
    ctl_clk: 412 pins, insertion delay max 284.4 ps, mean 282.7 ps, min 281.7 ps (limit 350 ps)
    thresholds: 2.43% SLVT, 15.75% LVT, 81.82% RVT
    SLVT share 2.43% of 79271 standard cells (limit 28%)
    pass: utilization 51.8% at the floorplan stage (synthesized cells and SRAMs over the core), within 51 to 53%
    scan_shift: passed, 8 chains
    xprop: passed
    check-async: PASS, no register has an asynchronous set or clear

The clock pins counted include the 74 spare flops (70 on ``core_clk``, 4 on ``ctl_clk``). The views
passed, and their checks failed on the broken inputs, as they must::

    order_pins: build/flow/views/bdm.lef in the order of doc/integration.rst (181 pins)
    compare_views: passed, no compared figure more than 1 ps kinder than the flat block, nor more than 37 ps (setup) or 22 ps (hold) more pessimistic
    compare_abstract: passed, build/flow/views/bdm.lef has the outline and the 183 pins of tests/cases/abstract_1.0.txt
    compare_views failed on the models as written, as it must
    compare_views failed on the model with slow arcs, as it must
    compare_abstract failed on the moved pin, as it must
    compare_abstract failed on the swapped pins, as it must

The run with the release bars then took 73 minutes::

    PASS  drc          3 of 3 items passed, 4160 s
    PASS  mutants      2 of 2 items passed, 4376 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``). The runs were slower than for release
1.1 because the machine also ran the sign-off of the ECO rehearsal and DRC draws beside them.

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.1
   * - Setup slack at SS, hold slack at FF (both modes)
     - +37.4 ps, +9.6 ps
     - +35.3 ps, +5.2 ps
   * - Setup slack in shift mode at SS
     - +101.0 ps
     - +97.3 ps
   * - Scan enable at the SE pins, shift mode
     - hold +16.0 ps at FF, setup +5.05 ns at SS
     - not timed
   * - Cells at synthesis, placed (spares)
     - 71,784, 79,271 (1,406)
     - 71,784, 77,250
   * - Cell area
     - 12,501.5 um2
     - 12,379 um2
   * - Power at TT on the workload
     - 30.02 mW
     - 29.94 mW
   * - of it SRAMs (with the fixed 16 mW), clock trees, registers, logic
     - 17.14, 3.87, 6.83, 2.19 mW
     - 17.14, 3.83, 6.81, 2.16 mW
   * - Leakage at TT in the power figure
     - 0.82 mW
     - 0.81 mW
   * - Static IR drop
     - 1.14%, 8.0 mV
     - 1.25%, 8.7 mV
   * - Clock skew, port skew, clock slew
     - 42.6 ps, 24.8 ps, 24.1 ps
     - 47.8 ps, 19.7 ps, 24.1 ps
   * - Wire length, router violations
     - 627,422 um, 0
     - 625,824 um, 0
   * - Coverage of lines and branches
     - 98.9%, 97.3%
     - 98.9%, 97.3%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC
     - pass on the 74 windows of the default draw (58,948 markers in stock rules)
     - pass on the 74 windows of the default draw (59,911 markers in stock rules)

Power, the SRAM figures and IR drop are estimates, as the SRAM views are typical only. The same two
mutants survive as in 1.1 (``bdm_engine_start.sv:211`` and ``bdm_writer.sv:282``). The scan enable
figures come from the partial run of `scan_enable_1.2 <scan_enable_1.2.rst>`_ on the same layout. The
DRC windows of the other draws are in `drc_windows_f26e5f7 <drc_windows_f26e5f7.rst>`_, the tables
by group and the 1.1 against 1.2 table in `cells_power_1.2 <cells_power_1.2.rst>`_, and the spares in
`spares_1.2 <spares_1.2.rst>`_.
