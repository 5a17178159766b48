Release 1.3 at f46d2b7: the layout of the mended RTL
====================================================

The RTL of b0f8e8f mends four function defects of release 1.2 (run record ``function_1.3``), and
56a6802 fixes the balance of the two clock trees. The layout was built from the committed files in
the working build, which started empty this session::

    make final THREADS=8
    signoff run signoff/bdm.toml -j 6 --record
    make project-checks
    make views views-check
    make leakage
    make recovery
    make picture-units
    make rf-report RF_THREADS=3

and again in a clean clone of f46d2b7 with an empty home, which ran ``make final THREADS=6``,
``make views views-check``, ``make views-check-fails abstract-check-fails`` and then the whole
sign-off with the release bars::

    signoff run signoff/bdm.toml --release -j 6

Both builds end at the same final DEF (md5 f0be8d5eb9d9baccd5a1d59cfe83f845). ``make final`` took
3 min 45 s at eight threads and 4 min 37 s at six in the clone.

The clock-tree balance
----------------------

The first layout of the mended RTL (b0f8e8f with the flow of 1.2) met timing in the flow, +32.0 ps
setup and +10.0 ps hold, but ``make check-insertion`` failed at 541.1 ps on ``core_clk`` and
542.2 ps on ``ctl_clk`` against the 350 ps limit, and ``make views-check`` failed on a
reference-register spread of 61.7 ps. The clock-tree stage balances the two trees, whose crossings
are timed edge to edge, by buffering the root of the tree that is behind by more than 10 ps. A
``BUFx4`` there is worth about 24 ps, so after six buffers on ``ctl_clk`` (153.4 to 293.9 ps of
mean arrival against 283.6 ps on ``core_clk``) ``ctl_clk`` was 10.3 ps ahead and ``core_clk`` took
a buffer, then ``ctl_clk`` again, and so on until the loop's cap of 24 buffers::

    clock tree: mean arrival core_clk 283.6, ctl_clk 293.9
    clock tree: mean arrival core_clk 306.5, ctl_clk 293.9
    clock tree: mean arrival core_clk 306.5, ctl_clk 318.0
    ...
    clock tree: mean arrival core_clk 499.6, ctl_clk 487.0

On release 1.2 the loop had ended within 10 ps before the trees could swap (insertion delay 307.5 and
284.4 ps). Now only the tree that starts shallower
takes buffers, while it is more than 10 ps behind, and the stage fails if 24 buffers do not close
the gap. On the same netlist the loop stops at 283.6 and 293.9 ps, and the insertion delay is
311.4 ps on ``core_clk`` and 310.0 ps on ``ctl_clk``.

.. list-table:: Flow summaries of the two layouts (flow extraction, setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Balance of 1.2: setup, hold (ps)
     - Fixed balance: setup, hold (ps)
   * - detailed placement
     - +46.8, +22.3
     - +46.8, +22.3
   * - clock tree
     - not kept
     - +37.9, +0.4
   * - route
     - +32.7, +0.3
     - +24.2, +0.0
   * - ECO
     - +40.7, +10.1
     - +41.6, +10.0
   * - leakage recovery
     - +32.0, +10.0
     - +32.1, +10.0

Sign-off
--------

The whole sign-off on the working build took 34 minutes beside DRC draws and views::

    PASS  slack        36 of 36 items passed, 747 s
    PASS  clocks       16 of 16 items passed, 1488 s
    PASS  gatesim      24 of 24 items passed, 1738 s
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  mutants      2 of 2 items passed, 2006 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_payload_msps=125 synth_cells=72859 die_area_um2=34117 core_area_um2=34117 cell_area_um2=12607
             wire_length_um=6.1452e+05 power_mw=30.177 period_ns=1 setup_slack_ns=0.037298 hold_slack_ns=0.009577
             timed_endpoints=76236 exceptions=6 excepted_endpoints=29987 max_delays_ns=1
    SIGNOFF PASS bdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its bench was that of 9267d71's parent, before the sign-off runs that catch the last draw's
survivors. The record it wrote is committed in f46d2b7. The project checks passed on its
parasitics::

    core_clk: 14535 pins, insertion delay max 311.4 ps, mean 290.9 ps, min 236.9 ps (limit 350 ps)
    ctl_clk: 415 pins, insertion delay max 310.0 ps, mean 308.2 ps, min 306.6 ps (limit 350 ps)
    thresholds: 0.42% SLVT, 18.43% LVT, 81.15% RVT
    pass: utilization 52.1% at the floorplan stage (synthesized cells and SRAMs over the core), within 51 to 53%

In the clean clone, the views and their checks passed and their failing checks failed as they must::

    compare_views: passed, no compared figure more than 1 ps kinder than the flat block, nor more than 37 ps (setup) or 22 ps (hold) more pessimistic
    compare_abstract: passed, build/flow/views/bdm.lef has the outline and the 183 pins of tests/cases/abstract_1.0.txt
    compare_views failed on the models as written, as it must
    compare_views failed on the model with slow arcs, as it must
    compare_abstract failed on the moved pin, as it must
    compare_abstract failed on the swapped pins, as it must

The run with the release bars took 35 minutes. Its bench is that of f46d2b7, whose twelve sign-off
runs include those that catch the survivors of the earlier draw, and it compared the figures against
the record committed in f46d2b7::

    PASS  drc          3 of 3 items passed, 1900 s
        note: the deck ran on 74 of the die's 368 windows; --seed draws others
        note: 59602 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1982 s
    PASS  mutants      2 of 2 items passed, 2107 s
        note: survivor 1 (all): rtl/bdm_engine_start.sv:211: u_engine.u_start.record_burst stuck at 1 ...
        note: survivor 100 (control): rtl/bdm_ram_arb.sv:91: u_ram_arb.reading[3] stuck at 1 in 'reading[r] || drain[r]' ...
        note: survivor 103 (control): rtl/bdm_writer.sv:293: 'region_word == piece_word[port_channel]' stuck at 0 ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``). The lock check, which passed in the
working build, had no locked folder to compare with in the clone and was not applicable. The mutants caught 29 of 30 over all modules
and 18 of 20 in control logic; coverage was 98.9% of lines and 97.4% of branches.

.. list-table:: Figures of the release 1.3 layout
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.2
   * - Setup slack at SS, hold slack at FF (both modes)
     - +37.3 ps, +9.6 ps
     - +37.4 ps, +9.6 ps
   * - Setup slack in shift mode at SS
     - +79.6 ps
     - +101.0 ps
   * - Scan enable at the SE pins, shift mode (15,002 ends from ``scan_en``)
     - hold +14.3 ps at FF, setup +4.75 ns at SS
     - hold +16.0 ps at FF, setup +5.05 ns at SS
   * - Cells at synthesis, placed (spares)
     - 72,859, 79,532 (1,520)
     - 71,784, 79,271 (1,406)
   * - Registers at synthesis
     - 14,864
     - 14,761
   * - Cell area (spares)
     - 12,607.1 um2 (163.3)
     - 12,501.5 um2 (151.1)
   * - Hold buffers (``make recovery``)
     - 656 (495 at scan inputs, 161 at register data)
     - 802
   * - Power at TT on the workload, leakage at SS
     - 30.18 mW, 1.094 mW
     - 30.02 mW, 1.167 mW
   * - Thresholds
     - 0.42% SLVT (335 cells), 81.15% RVT
     - 2.43% SLVT, 81.82% RVT
   * - Insertion delay (sign-off parasitics), clock skew
     - 311.4 and 310.0 ps, 32.0 ps
     - 307.5 and 284.4 ps, 42.6 ps
   * - IR drop
     - 1.32%, 9.2 mV
     - 1.14%, 8.0 mV
   * - Wire length, vias
     - 614,520 um, 926,844
     - 627,422 um
   * - Spare modules, farthest register
     - 80, 18.9 um
     - 74, 19.1 um
   * - Register file (``make rf-report``): share of the cells, worst read port at SS
     - 5.2% (4,156 cells), +33.2 ps (R1)
     - 5.1%, +32.1 ps
   * - Coverage of lines and branches
     - 98.9%, 97.4%
     - 98.9%, 97.3%

The scan-enable figures are the worst slacks of the sign-off's shift-mode timing over the ends
whose start is ``scan_en``. The SLVT cells fell from 1,928 to 335 (1.7% of the cells after detailed placement, where release
1.2 had 2,411 SLVT cells); the cause was not traced. The views passed with the models at most 0.7 ps
kinder than the flat block (``dec`` inputs, hold) and at most 30.3 ps (setup, ``axil`` outputs) and
16.9 ps (hold, ``axil`` outputs) more pessimistic; the reference register's clock spread is 39.4 ps
on ``core_clk`` and 36.5 ps on ``ctl_clk`` at SS, 21.5 and 21.0 ps at FF. ``make
views-check-fails`` and ``make abstract-check-fails`` failed as they must in the clean clone.

Not run on this layout: the metal-only ECO rehearsal (its patch names cells of the 1.2 netlist)
and the whole-die DRC deck. DRC beyond the default draw is in ``drc_windows_f46d2b7``.
