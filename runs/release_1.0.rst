Release 1.0 at 1ec9fc3: SIGNOFF PASS with the release bars
===========================================================

A clean clone of 1ec9fc3, with an empty home and nothing built, ran ``make release THREADS=8
SIGNOFF_JOBS=4`` and then ``make project-checks``. ``make release`` builds the layout to GDS, writes
and checks the hand-off views, and runs ``signoff run signoff/bdm.toml --release -j 4``. The whole
sign-off without the release bars (``make signoff``) ran on a clean clone of 61045eb
(`signoff_61045eb <signoff_61045eb.rst>`_). Between the two commits only the pending list, documents
and run records changed, and both builds gave the same final DEF (sha256 a741d625...) and
synthesized netlist (the GDS files differ only as streamed again). The release run took 88 minutes
after 8 minutes of layout and views::

    PASS  drc          3 of 3 items passed, 5044 s
    PASS  mutants      2 of 2 items passed, 5287 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_payload_msps=125 synth_cells=73060 die_area_um2=34117 core_area_um2=34117 cell_area_um2=13158
             wire_length_um=6.2859e+05 power_mw=50.861 period_ns=1 setup_slack_ns=0.046262 hold_slack_ns=0.013209
             timed_endpoints=60746 exceptions=7 excepted_endpoints=29717 max_delays_ns=1
    SIGNOFF PASS bdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 29 checks passed, with the figures of the whole run at 61045eb. The report marks
the run as a release (``"release": true``). The two rows of ``signoff/pending`` are the project's
own items (``drc_windows`` and ``mutant_proofs``), which the sign-off does not judge.

.. list-table:: Figures of the README's table
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup slack at SS, hold slack at FF
     - +46.3 ps, +13.2 ps
     - slack check
   * - Payload throughput
     - 125.0 Msym/s
     - bench run ``workload``
   * - Cells at synthesis, placed
     - 73,060 (synthesis reports 73,066 with the six SRAMs), 89,072
     - size and placement checks
   * - Die area
     - 34,116.8 um2 (goal at most 34,117)
     - goals check
   * - Power at TT on the workload, of it the SRAMs
     - 50.86 mW, 32.94 mW (estimates)
     - power check
   * - Static IR drop
     - 1.92%, 13.5 mV (estimate)
     - IR check
   * - Coverage
     - 98.9% of lines, 97.4% of branches
     - coverage check
   * - Mutants caught
     - 29 of 30, 19 of 20 (one set aside)
     - mutants check
   * - DRC, LVS, routing
     - pass (DRC on the 74 windows of the default draw)
     - drc, lvs and routing checks

The project checks (``make project-checks``) passed in the same clone::

    core_clk: 14359 pins, insertion delay max 306.7 ps, mean 293.2 ps, min 283.5 ps (limit 350 ps)
    ctl_clk: 408 pins, insertion delay max 303.8 ps, mean 301.6 ps, min 300.0 ps (limit 350 ps)
    SLVT share 2.63% of 89072 standard cells (limit 28%)
    pass: utilization 51.9% at the floorplan stage (synthesized cells and SRAMs over the core), within 51 to 53%
    scan_shift: passed, 8 chains
    xprop: passed
    check-async: PASS, no register has an asynchronous set or clear

The views (``make views`` and ``make views-check`` in the same clone) passed, with the figures of the
working build's run on the same layout::

    order_pins: build/flow/views/bdm.lef in the order of doc/integration.rst (181 pins)
    compare_views: passed, every compared figure within 30 ps

Not judged or only in part: DRC ran on 74 of the 368 windows, and with the seeds of
`drc_windows_61045eb <drc_windows_61045eb.rst>`_ 227 windows were judged in all. The SRAMs are black
boxes in DRC and LVS and their timing and power rest on typical-only views. The RTL check leaves
1,076 of 45,047 compare points on random cycles. The surviving mutants ``bdm_engine_start.sv:211``
and ``bdm_writer.sv:282`` remain undecided by the equivalence tool (`mutants_f8c6ba5
<mutants_f8c6ba5.rst>`_). Antenna, frozen, rebuilt, levels and faults had nothing to judge.
