Leakage recovery for 1.1 (aa0e89e)
==================================

Release 1.0 leaked 1.891 mW at SS, with every cell LVT or SLVT. The six SRAMs take 0.773 mW of that
whatever the cells do, so the cells had to fall from 1.117 to 0.737 mW at most to meet the 1.1
target of 1.51 mW. The cells' own figures at SS (``make leakage``) gave the split below. An SLVT cell
leaks about six times its LVT twin, and an LVT cell about seven times its RVT twin, so the 2.6% of
cells in SLVT took 12% of the cells' leakage.

The new stage ``flow/leakage.tcl`` (``make leakage-recovery``, ``10_leakage.odb``) runs after the
ECO on extracted wires, with setup timed at SS and hold at FF in one session. It moves cells with
setup slack to spare one threshold up to their twin of the same footprint (the stage compares size
and pin shapes of each pair; the kit's L, SL and R abstracts differ only in their threshold layer),
in batches by slack from 400 ps down to 40 ps. Swaps on or beside any path that falls under +30 ps
setup or +5 ps hold go back. The specification's flow section gives the rules and bars.

We first ran the stage on a copy of the 1.0 ECO database (``make -o build/flow/9_eco.odb
build/flow/10_leakage.odb THREADS=4``). The figures below come from the full flow built again from
synthesis on the tree of aa0e89e (``make final THREADS=4``, 9 minutes), whose ECO database is 1.0's
byte for byte (``9_eco.def`` and every stage before it compare equal), then ``make leakage`` and
sign-off's slack, electrical, power and LVS checks on the final files (``signoff run
build/so-vt.toml --only slack,electrical,power,lvs --out build/so-vt -j 4``, where the scratch
configuration names ``build/flow/final``, 26 minutes)::

    PASS  lvs          7 of 7 items passed, 277 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 1170 s
    PASS  slack        36 of 36 items passed, 1173 s
    PASS  power        4 of 4 items passed, 1541 s
    figures: power_mw=50.292 period_ns=1 setup_slack_ns=0.033856 hold_slack_ns=0.013465
    SIGNOFF PARTIAL so-vt (not signed off): 4 passed; not run: lock, design, bench, coverage, ...

Leakage
-------

.. list-table:: Leakage at SS (0.63 V, 100 C), ``make leakage``
   :header-rows: 1

   * - Group
     - 1.0 cells
     - 1.0 leakage
     - 1.1 cells
     - 1.1 leakage
   * - SRAMs
     - 6
     - 0.773 mW
     - 6
     - 0.773 mW
   * - SLVT
     - 2,342
     - 0.131 mW
     - 1,882
     - 0.105 mW
   * - LVT
     - 86,730
     - 0.986 mW
     - 13,525
     - 0.183 mW
   * - RVT
     - 0
     - 0
     - 73,665
     - 0.118 mW
   * - Total
     - 89,078
     - 1.891 mW
     - 89,078
     - 1.180 mW

The cells' leakage fell by 64%, from 1.117 to 0.406 mW, and the total meets the target with 0.33 mW
to spare. At TT the same command gives 0.896 mW before and 0.818 mW after, of which 0.773 mW is the
SRAMs. The release figure of 1.890 mW came from a two-digit report; the report now has four digits.

.. list-table:: Stage batches, from ``build/flow/10_leakage.log``
   :header-rows: 1

   * - Batch
     - Slack from
     - Swapped
     - Taken back
     - Setup after
     - Hold after
     - Leakage after
   * - 1
     - 400 ps
     - 27,418
     - 0
     - +37.89 ps
     - +13.31 ps
     - 1.680 mW
   * - 2
     - 300 ps
     - 12,549
     - 0
     - +38.94 ps
     - +13.29 ps
     - 1.548 mW
   * - 3
     - 200 ps
     - 15,782
     - 1,126
     - +30.69 ps
     - +13.82 ps
     - 1.383 mW
   * - 4
     - 150 ps
     - 8,467
     - 852
     - +30.72 ps
     - +13.70 ps
     - 1.290 mW
   * - 5
     - 120 ps
     - 4,503
     - 1,630
     - +30.69 ps
     - +13.37 ps
     - 1.243 mW
   * - 6
     - 100 ps
     - 2,348
     - 803
     - +30.44 ps
     - +13.64 ps
     - 1.218 mW
   * - 7
     - 85 ps
     - 1,430
     - 665
     - +30.06 ps
     - +13.64 ps
     - 1.201 mW
   * - 8
     - 70 ps
     - 905
     - 1,267
     - +30.14 ps
     - +13.64 ps
     - 1.190 mW
   * - 9 to 12
     - 60 to 40 ps
     - 723
     - 4,274
     - +30.08 ps
     - +14.05 ps
     - 1.180 mW

A cell may take two steps in two batches (SLVT to LVT, then to RVT), so the batches add up to more
swaps than cells. Against the ECO database, 73,948 cells changed threshold: 73,488 LVT to RVT, 177
SLVT to RVT and 283 SLVT to LVT. By kind, 12,245 of the 14,761 flops, 11,081 of the 11,446 hold
buffers, 47,542 of the 57,331 logic cells and 3,081 of the 4,657 repair and port buffers moved. The
773 clock-tree cells, 104 clock gates, the ``scan_en`` tree and the four reset synchronizer flops
kept their threshold. No batch needed the stage's fallbacks (earlier swaps or half a batch taken
back), and no swap broke a slew or load limit.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup at SS, flow (extracted, ECO or leakage stage)
     - +38.4 ps
     - +30.08 ps
   * - Hold at FF, flow
     - +14.0 ps
     - +14.05 ps
   * - Setup at SS, sign-off (``func``)
     - +46.3 ps
     - +33.9 ps
   * - Hold at FF, sign-off
     - +13.2 ps
     - +13.5 ps
   * - Setup at SS, sign-off (``shift``)
     - +222.4 ps
     - +87.7 ps
   * - Power at TT on the workload, sign-off
     - 50.86 mW
     - 50.29 mW
   * - of which leakage at TT, sign-off
     - 0.913 mW
     - 0.825 mW
   * - Insertion delay, ``check-insertion``, core_clk and ctl_clk
     - 299.5, 300.6 ps
     - 299.4, 300.3 ps

Sign-off's worst setup path at SS runs from a lane's tap register (now RVT) through RVT buffers and
full adders into an SLVT carry chain, and meets the specification's +25 ps with 8.9 ps to spare.
Note that the flow's extraction read 7.9 ps under sign-off on the 1.0 layout but only 3.8 ps under
it here, so the stage's 30 ps bar left less room than its derivation assumed. Power at TT fell by
0.57 mW: sequential power by 0.33 mW, combinational by 0.19 mW and clock power by 0.05 mW. Leakage
is 0.09 mW of the fall, and the rest is the lower internal power of RVT cells.

The shift mode lost most: its worst setup path is the 1 ns bound from ``core_rst_n``, which in shift
mode reaches the flops through the reset tree, and the stage swapped that tree on its functional
slack. The stage times the functional mode only.

The project checks ``check-vt`` (2.11% SLVT, 15.18% LVT, 82.70% RVT), ``check-async``,
``check-outline``, ``check-insertion`` and ``check-scan`` (8 chains) passed on the final DEF, and
``check-vt-fails`` and ``check-async-fails`` failed on their broken copies as they must (``make -o
build/flow/final/bdm.def -o build/flow/1_floorplan.def check-vt check-vt-fails check-async
check-async-fails check-outline check-insertion check-scan THREADS=4``).

RVT Liberty in the stages before
--------------------------------

A first version loaded the RVT Liberty in every stage, as dont_use. Built that way from synthesis,
the layout left 1.0's at global placement, whose timing-driven placement took other decisions with
RVT loaded: ``flow/global_place.tcl`` on 1.0's ``3_scan_swap.odb`` at 4 threads gives 1.0's
``4_global_place.def`` byte for byte without RVT and another placement with it. That build ended the
ECO stage at +15.9 ps setup and +12.3 ps hold, with 300 SLVT cells, and the leakage stage (bar then
+15.9 ps) only took it from 1.782 to 1.561 mW. The stages before the leakage stage therefore load
LVT and SLVT only (``FLOW_VTS``), and RVT comes in with ``FINAL_VTS``.

That build also showed a fault of the first stage script, which walked the capture clock path from
the path's clock source, not from its end point, so swapped flops on a capture leaf were never
blamed and whole batches went back. The script now starts from the end point.

Findings and what was not run
-----------------------------

* tool: sign-off's LVS traces metal and vias to the cells' pins and extracts no device (its note
  above), so it cannot tell an RVT cell from its LVT twin. It passed the layout with 73,665 RVT
  cells on connectivity alone. In the kit's layouts an LVT cell carries layer 98 and an SLVT cell
  layer 97, and an RVT cell neither; the kit's DRC deck checks only that LVT, SLVT and SRAM
  threshold layers do not overlap, so LVT fill beside RVT cells needs no new fill cell. The DRC
  check was not run on this layout.
* tool: the kit's FF Liberty for RVT SIMPLE cells is a later release (``_250407``, the ``_211120``
  name is a link to it) whose XOR and XNOR cells carry an extra unconditional A and B to Y arc. With
  SS and FF loaded in one session, the timer drops that arc at FF (STA-1122) and times the two
  conditional arcs, so the stage's FF hold through RVT XOR and XNOR cells rests on those. Sign-off
  loads one corner at a time.
* The stage times the functional mode only (shift setup fell from +222.4 to +87.7 ps, above).
* The flow-to-sign-off offset of setup shrank from 7.9 to 3.8 ps, so the 30 ps bar is no sure
  margin over sign-off's 25 ps.
* Not run on this layout: the whole sign-off (DRC, gate-level simulation, equivalence, the record
  check against ``runs/signoff.csv``, which still holds 1.0's figures), the hand-off views and their
  check, ``check-xprop`` (RTL only) and the equivalence of the placed netlist, which this stage does
  not change.
* ``make leakage`` fails on a cell of no known threshold and on a sum that strays from the report's
  total, but neither failure has been shown on a broken input.
