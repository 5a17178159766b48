Whole sign-off on the RTL at 35b3fad
====================================

``make signoff`` at 343ab63 built the layout of the RTL at 35b3fad (``RF_ENTRIES`` 24) to GDS in
the main build folder and ran every check of the sign-off command in both modes at the SS, TT and FF
corners with four jobs, followed by the project's own checks. The sign-off took 85 minutes. Its
verdict::

    SIGNOFF FAIL bdm (not signed off): 25 passed; failed: crossings, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The failing items, as the report gives them::

    FAIL  crossings    3 of 4 items passed
            fail reset/core_rst_n: ctl_rst_n to u_cfg.ar_addr[0]: stage 1 of 2 (u_cfg.ar_addr[0]) must
            feed one flip-flop of its own clock and nothing else ... and 403 more
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 145 pins over; worst u_engine.g_lane[0].u_lane.sample_i[6]$_SDFFE_PP0P_/SE
            0.3461 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 76.347 ps (at most 60), u_writer.u_pack.wr_data[61]$_SDFF_PP0_/CLK;
            19 of 14664 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bdm: run once with --record, and commit it

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +51.8 / +264.7 / +318.3 ps
   * - Hold slack, func, SS / TT / FF
     - +18.6 / +9.7 / +6.1 ps
   * - Setup slack, shift, SS
     - +179.9 ps
   * - Synthesized cells, registers
     - 72,099, 14,664
   * - Placed cells, cell area, utilisation
     - 88,481, 13,147.1 um2, 59.9% of 225.29 by 150.39 um
   * - Wire length, router violations
     - 630,311 um, 0
   * - Power on the workload run, IR drop
     - 50.8 mW (32.9 mW of it the SRAMs' stated figures), 1.96% (13.7 mV)
   * - DRC, LVS
     - no marker beyond the stock classes (59,571 stock markers), LVS clean
   * - Coverage, mutants
     - 98.9% of lines, 97.2% of branches; 96.7% of all mutants, 95.0% in control logic

Causes and fixes:

* ``crossings``: synthesis folded the scan_mode select of the control reset synchronizer into
  the AXI4-Lite port's reset gating, as an OA222 with a consensus term on the raw ``ctl_rst_n``.
  With scan_mode held at 0 the term is redundant, but the crossing search still sees the raw pin
  reach every ctl_clk register. The select is built from kit cells (an inverter and an AO22) since
  1741135, so synthesis keeps it apart. On a layout of 1741135 built in a clean clone, a partial
  run passed crossings (4 of 4 items), structure (6 of 6) and equiv (6 of 6).
* ``electrical``: the scan enable reaches 145 scan-flop SE pins through a tree that placement's
  repair does not size, because scan_en is held by case analysis. The flow needs a buffer tree of
  its own on scan_en.
* ``clocks``: 19 clock pins behind the writer's packing-register gates see 76 ps of slew at TT,
  where the limit is 60 ps. Those gated branches need their own buffering.
* ``record``: no ``runs/signoff.csv`` exists yet. It is written by a whole run with ``--record``
  once the other misses are closed.

The SRAM paths rest on the kit's typical-only SRAM views, so their slack and the SRAM power are
estimates.
