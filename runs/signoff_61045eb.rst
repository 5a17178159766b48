Whole sign-off at 61045eb: SIGNOFF PASS
=======================================

A clean clone of 61045eb, with an empty home and nothing built, ran ``make signoff THREADS=8
SIGNOFF_JOBS=4``: the layout flow from synthesis to GDS, the whole sign-off and the project checks.
This is the first whole run on the layout with the block's own pin order and the fixed outline
(`pins_87414ee <pins_87414ee.rst>`_). The RTL is that of ab69337, whose synthesis gives the netlist
of 508f019 byte for byte. The flow took 8 minutes and the sign-off 80 minutes::

    PASS  drc          3 of 3 items passed, 4612 s
    PASS  mutants      2 of 2 items passed, 4785 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_payload_msps=125 synth_cells=73060 die_area_um2=34117 core_area_um2=34117 cell_area_um2=13158
             wire_length_um=6.2859e+05 power_mw=50.861 period_ns=1 setup_slack_ns=0.046262 hold_slack_ns=0.013209
             timed_endpoints=60746 exceptions=7 excepted_endpoints=29717 max_delays_ns=1
    SIGNOFF PASS bdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks passed on the same layout::

    core_clk: 14359 pins, insertion delay max 306.7 ps, mean 293.2 ps, min 283.5 ps (limit 350 ps)
    ctl_clk: 408 pins, insertion delay max 303.8 ps, mean 301.6 ps, min 300.0 ps (limit 350 ps)
    SLVT share 2.63% of 89072 standard cells (limit 28%)
    pass: utilization 51.9% at the floorplan stage (synthesized cells and SRAMs over the core), within 51 to 53%
    scan_shift: passed, 8 chains
    xprop: passed
    check-async: PASS, no register has an asynchronous set or clear

Every figure of the record stays within 2% of ``runs/signoff.csv``, so the record was not renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0dc15da (layout of 508f019, placer's pins)
     - 61045eb (pin order, fixed outline)
   * - Setup slack, SS
     - +50.3 ps
     - +46.3 ps
   * - Hold slack, FF
     - +13.2 ps
     - +13.2 ps
   * - Power, TT, workload
     - 50.67 mW
     - 50.86 mW
   * - IR drop
     - 1.93%
     - 1.92%
   * - Wire length
     - 638,237 um
     - 628,587 um
   * - Cell area
     - 13,223 um2
     - 13,158 um2
   * - Insertion delay, core_clk and ctl_clk
     - 308.3 and 312.2 ps
     - 306.7 and 303.8 ps
   * - SLVT share
     - 0.63%
     - 2.63%
   * - Coverage, lines and branches
     - 98.9% and 97.4%
     - 98.9% and 97.4%
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20 (one set aside)

Setup lost 4 ps to the fixed pin positions, and timing repair took more SLVT cells for it (2,342,
against about 560 before). The bench checks ran the twelve listed runs with the longer ``window`` run, which
catches the window clear mutant.

Not judged or only in part: the DRC deck ran on the 74 windows of the default draw out of the die's
368, and 59,920 markers in the rules that stock blocks break too were not judged (the windows judged
over several seeds are in `drc_windows_61045eb <drc_windows_61045eb.rst>`_). The SRAMs are black
boxes in DRC and LVS, and their timing and power rest on typical-only views. The surviving mutants
``bdm_engine_start.sv:211`` and ``bdm_writer.sv:282`` are argued equivalent but not proved
(`mutants_f8c6ba5 <mutants_f8c6ba5.rst>`_).
