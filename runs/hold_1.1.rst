Hold repair at its cause (hold_1.1)
===================================

Release 1.0 carried 11,446 hold cells, 12.8% of its standard cells. This run record follows the
flow at a4dd5ce from the synthesized netlist of release 1.0 (same RTL, synthesis script and
constraints) to the final GDS, with ``make final THREADS=8``. The placed DEF is that of 1.0 byte for
byte, since nothing before the clock tree changed. Sign-off's slack, electrical and clocks groups
judged the final layout in both modes at every corner::

    signoff run build/hold/signoff.toml --only slack,electrical,clocks --out build/so-hold -j 4

where ``build/hold/signoff.toml`` is ``signoff/bdm.toml`` with its ``[files]`` on
``build/flow/final``. The intermediate runs below each built the flow at the commit named, from
the same placed layout.

Cause
-----

Three things made the cells, and one bar kept the cheaper cells out:

* The clock-tree and route stages repaired hold to 15 ps on estimated wires. A shift path from a
  flop's QN to the next flop's SI has 13 to 17 ps of hold slack at FF with no skew, so the margin
  put most of the 14,757 scan inputs under it: 8,660 of the cells sat at scan inputs. On top of the
  margin, every call of the repair padded ends that met it, for up to 0.6% of the cell area.
* The fakeram inputs ask for 50 ps of hold at every corner, and each SRAM was clocked 3 to 8 ps after
  the registers that feed it, so the SRAM pins and the logic ahead of their write data took 2,154
  cells.
* Shift steps between flops on different clock leaves can miss hold for real, and the stitch by
  location had 6,878 such steps, as it runs before the tree exists.
* The ``*xp*`` bar on the weakest sizes also kept the kit's HB delay cells out of hold repair.

The flow's own extraction in the ECO correlates well with sign-off's, end by end, while the
estimates of the earlier stages scatter by a few ps either way around it (``make hold-report``,
scripts ``hold_slack.tcl`` and ``hold_correlation.py``; ends within 30 ps of the worst):

.. list-table:: Hold at FF, flow less reference, ps
   :header-rows: 1

   * - Flow's wires
     - Reference
     - Layout
     - Ends
     - 1st percentile
     - 99th percentile
     - Largest
   * - ECO extraction
     - sign-off
     - 1.0
     - 21,985
     - -6.85
     - +2.97
     - +7.89 (SRAM pin), +5.12 (data input), +3.57 (scan input)
   * - ECO extraction
     - sign-off
     - hold_1.1
     - 16,632
     - -1.49
     - +1.78
     - +4.23 (data input), +3.34 (SRAM pin), +2.83 (scan input)
   * - placement estimates
     - ECO extraction
     - margins 0/0/5 with padding
     - 20,380
     - -4.57
     - +3.73
     - +31.5
   * - global-route estimates
     - ECO extraction
     - margins 0/0/5 with padding
     - 20,380
     - -5.61
     - +4.51
     - +15.3

Fix
---

One commit a step, each run through the ECO:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Hold cells (clock tree, route, ECO)
     - Flow setup after ECO, SS
     - Sign-off hold, FF
   * - 1.0
     - margins 15, 15 and 5 ps
     - 11,446 (10,285, 1,024, 137)
     - +38.4
     - +13.2
   * - 63c9c3c
     - margins 0, 0 and 5 ps, no padding of ends that meet
     - 3,088 (2,272, 220, 596)
     - +32.2
     - +0.9 (SRAM pin)
   * - 15dd905
     - chains ordered again by clock leaf
     - 2,060 (1,844, 76, 140)
     - +37.5
     - not run
   * - dce9b3a
     - HB cells free for hold repair
     - 898 (702, 66, 130)
     - +43.8
     - not run
   * - 8d1ef29
     - SRAM clock buffers two levels above the leaf
     - 272 (161, 21, 90)
     - +34.3
     - not run
   * - 586331d, a4dd5ce
     - ECO setup repaired to 40 ps
     - 272 (161, 21, 90)
     - +42.8
     - +3.8

Two settings were tried and left: margins of 0, 0 and 5 ps with the padding on gave 6,574 cells,
and no hold repair before the ECO gave 264 cells (254 of them new in the ECO, routed in 3.2 s with
no violation), the same count within 3%, so the earlier stages keep their repair of ends that miss.

The ECO keeps its margin of 5 ps. On the final layout no end read more than 4.2 ps kinder in the
flow than at sign-off, and 99% of them within 1.8 ps. The 126 ends that the flow puts between 5 and
8 ps would take some 130 more cells to cover the largest deviation with 3 ps in hand.

The clock-tree stage logs the re-stitch and the SRAM clocks (FF, placement estimates)::

    scan: 12917 scan inputs stitched again; steps between leaves 6878 before, 1002 after; step length 30207 um before, 27883 um after
    clock tree: u_smp_ram0.u_macro clocked at 128.7 ps, its 425 feeding registers at 169.4 ps on average, at the fast corner
    clock tree: u_lag_ram.u_macro clocked at 126.5 ps, its 149 feeding registers at 170.1 ps on average, at the fast corner

On the ECO's extraction the SRAM inputs keep at least 30.9 ps of hold with no hold cell, their setup
at SS at least 127.8 ps (136.2 ps with the SRAMs at the leaf level), and the SRAM outputs gain (the
lag RAM's from 126.8 to 213.3 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - hold_1.1
   * - Hold cells
     - 11,446 (BUFx2 8,842, BUFx4 2,604)
     - 272 (HB1xp67 105, HB3xp67 69, HB2xp67 52, HB4xp67 25, BUFx4 14, BUFx2 7)
   * - at scan inputs (clock tree, route, ECO)
     - 8,660 (7,905, 679, 76)
     - 158 (61, 19, 78)
   * - at data inputs
     - 616 (399, 181, 36)
     - 113 (99, 2, 12)
   * - at SRAM pins
     - 794 (741, 50, 3)
     - 0
   * - ahead of logic into the SRAMs
     - 1,360 (1,228, 110, 22)
     - 1 (1, 0, 0)
   * - padding ends of several kinds
     - 16 (12, 4, 0)
     - 0
   * - Cells after the clock tree, final
     - 87,911, 89,072
     - 77,780, 77,891
   * - Cell area, final
     - 13,158.2 um2
     - 12,261.5 um2
   * - SLVT share
     - 2.6%
     - 3.0%
   * - Leakage at SS, TT (``make leakage``)
     - 1.89, 0.90 mW
     - 1.80, 0.89 mW
   * - Setup at SS, flow after the ECO
     - +38.4 ps
     - +42.8 ps
   * - Hold at FF, flow after the ECO
     - +14.0 ps
     - +5.1 ps
   * - Setup at SS, sign-off
     - +46.3 ps
     - +51.8 ps
   * - Hold at FF, sign-off, both modes
     - +13.2 ps
     - +3.8 ps
   * - ECO stage, wall time (its detailed route)
     - 2 min 11 s (3.3 s), 164 cells new, resized or moved
     - 2 min 3 s (3.2 s), 95 cells new, resized or moved
   * - Router violations after routing and after the ECO
     - 0, 0
     - 0, 0
   * - Routed wire
     - 628,587 um
     - 617,253 um
   * - Clock skew, port skew, clock slew at registers (sign-off clocks)
     - 22.8 ps, 5.6 ps, 24.0 ps
     - 22.4 ps, 6.1 ps, 24.7 ps

The 1.0 ECO time comes from running the 1.0 ECO script again on the 1.0 routed database on the same
machine. Sign-off on the final layout (``build/so-hold``)::

    PASS  electrical   13 of 13 items passed, 1149 s
    PASS  slack        36 of 36 items passed, 1152 s
    PASS  clocks       16 of 16 items passed, 2183 s
    figures: period_ns=1 setup_slack_ns=0.051833 hold_slack_ns=0.003771

Hold is +3.8 ps at FF in both modes, +10.1 ps at TT and +19.2 ps at SS. The worst hold paths end at
scan inputs where a chain steps to a leaf behind another clock gate, reached 19.6 ps later, for
instance u_ram_arb.g_ram[1].g_entry[1].entry_data[127] QN to u_ram_arb.g_ram[2].g_entry[0].
entry_data[126] SI at +3.8 ps, which the flow read at +5.6 ps.

Checks on the final layout: ``make check-floorplan`` passes (the placed layout, eight chains),
``make equivalence`` proves the placed netlist equal to the RTL, and ``make check-scan``,
``check-outline``, ``check-vt`` and ``check-insertion`` pass on the final DEF (scan shift through the
eight chains; SLVT 2.98%; insertion delay up to 300.6 ps on core_clk and 299.8 ps on ctl_clk, with
the SRAM clock pins at 208.9 ps the earliest sink).

Open
----

* The whole sign-off was not run: DRC, LVS, power, IR and the function checks were left out, so the
  HB cells are judged for pin access by the router alone (no violation after routing or the ECO).
* The equivalence check covers the placed netlist, which the re-stitch changes afterwards in scan
  connections only; the scan shift check covers those.
* Setup and hold through the SRAMs rest on the kit's typical-only SRAM views.
* The flow's setup after the ECO came out between +27.4 and +52.5 ps over ten runs of different hold
  settings before the ECO's setup margin; one run of that margin is measured here.
