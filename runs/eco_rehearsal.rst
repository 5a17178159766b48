Metal-only ECO rehearsal on the layout with spares (f26e5f7)
============================================================

We rehearsed a metal-only fix on the first layout with spare cells, with a patch that keeps the
function, so that sign-off can prove the patched netlist equal to the release netlist. The final
layout came from the tree of f26e5f7 (``make final THREADS=8``, 14 minutes from synthesis), and its
DEF equals that of the release 1.2 build on main byte for byte (md5 cfef9df5). ``make eco-metal``
then applied ``eco/rehearsal.patch`` to it on 8 threads and wrote ``build/eco/rehearsal/final``.
Sign-off judged the patched layout with ``signoff run signoff/bdm_eco.toml --only
frozen,routing,slack,electrical,equiv --out build/so-eco -j 4`` (27 minutes), and the unpatched
layout's slack with ``signoff run signoff/bdm.toml --only slack --out build/so-base -j 4`` (21
minutes). Other runs shared the machine meanwhile (load about 16 on 15 cores), so these times are
long::

    PASS  frozen       4 of 4 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 833 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  routing      6 of 6 items passed, 1394 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  electrical   13 of 13 items passed, 1592 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1596 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    figures: wire_length_um=6.2773e+05 period_ns=1 setup_slack_ns=0.037382 hold_slack_ns=0.009602
    SIGNOFF PARTIAL bdm_eco (not signed off): 5 passed; not run: lock, design, bench, ...

The patch
---------

The cone is the fan-in of ``u_cfg.lag_clear_queued[12]``: the decode of a write to ``LAG_CLEAR``
(``write_go``, the full strobe, the CSR range and the register address) and the queue bit of channel
12. It runs on ``ctl_clk`` (2 ns), and every gate that moved had 278 ps of setup slack at SS or more
on the flow's extraction. Only one ``cfg`` module stands within 20 um of the decode
(``spare_cfg_01``, 2 to 18 um), and ``spare_cfg_00`` stands about 10 um from channel 12's gates. The
other two ``cfg`` modules lie at y = 58 and 84 um, far from the unit's control logic.

Fourteen base gates moved onto 23 spares and the tie-high cell of ``spare_cfg_01``. Each spare took
the output net of its base gate, and the base gate kept its inputs, so these fourteen cells lost all
their loads and now have open outputs:

.. list-table:: Base cells moved onto spares
   :header-rows: 1

   * - Base cell
     - Function
     - Spares
     - Farthest spare
   * - ``_077757_`` AND2x2
     - AND2
     - ``cfg_01_and2``
     - 2.7 um
   * - ``_077763_`` AO21x1
     - AO21
     - ``cfg_01_ao22`` (B inputs joined)
     - 7.6 um
   * - ``_077239_`` INVx1
     - INV
     - ``cfg_01_inv0``
     - 3.3 um
   * - ``_091229_`` INVx1
     - INV
     - ``cfg_01_inv1``
     - 3.6 um
   * - ``_077754_`` OR4x1
     - OR4
     - ``cfg_01_nor2_0``, ``cfg_01_nor2_1``, ``cfg_01_nand2_0``
     - 7.3 um
   * - ``_077753_`` AND2x2
     - AND2
     - ``cfg_01_nand2_1``, ``cfg_01_aoi21`` (as INV)
     - 5.4 um
   * - ``_091230_`` AND3x1
     - AND3
     - ``cfg_01_nand3``, ``cfg_01_xor2`` (as INV on the tie-high output)
     - 2.6 um
   * - ``_101941_`` AND2x2
     - AND2 of an inverted net
     - ``cfg_01_aoi22`` (on the inverse nets)
     - 14.0 um
   * - ``_114763_`` NAND2x1
     - NAND2
     - ``cfg_01_oai22`` (pairs joined)
     - 17.8 um
   * - ``_079811_`` INVx1
     - INV
     - ``cfg_00_inv0``
     - 10.3 um
   * - ``_077272_`` INVx1
     - INV
     - ``cfg_00_inv1``
     - 9.7 um
   * - ``_077257_`` INVx1
     - INV
     - ``cfg_00_nor2_1`` (inputs joined)
     - 9.6 um
   * - ``_122813_`` OA211x2
     - OA211
     - ``cfg_00_oai21``, ``cfg_00_nor2_0``
     - 9.9 um
   * - ``_122814_`` OA331x1
     - OA331, the register's D
     - ``cfg_00_nand2_0``, ``cfg_00_and2``, ``cfg_00_or2``, ``cfg_00_ao22`` (B inputs on the tie net)
     - 10.3 um

The patch writes each mapping out beside its lines. The inverter ``_077756_`` also lost its only live
load: its net ``_018016_`` now feeds just the open ``_101941_``, since ``cfg_01_aoi22`` reads its
inverse ``_018014_`` directly. The rest of the decode stayed in the base cells: ``_122788_`` INVx2,
``_122787_`` OR4x1, the inverters ``_076929_`` to ``_076932_``, ``_101942_`` AND2x2 and the two
AND5x1 ``_077764_`` and ``_077765_``. ``spare_cfg_01`` had no gate left for them, and
``spare_cfg_00`` lies 24 to 29 um away. The base cells are RVT after leakage recovery and the spares
LVT, so the spares are the faster cells.

Routing
-------

The stage touched 46 nets, and sign-off's frozen check counted the same 46 as rerouted: 35 nets of
the design whose pins changed, the 9 new joins between spares and the tie nets of both modules. The
router left one violation after each of its first two passes and none after the third. The frozen
check found no change to base layers, pins, pin order or outline. Its figure ``cells_added`` reads
1 with no cell added to the DEF: the netlist that it writes of the start holds exactly one cell fewer
with no connection at all, and the only cell that gained its first connection is
``spare_cfg_01_tiehi``.

.. figure:: eco_rehearsal.png

   The patched layout from x = 105 to 145 um and y = 95 to 150 um, drawn by ``make eco-picture``
   (``scripts/eco_picture.py``) from ``build/eco/rehearsal/final`` of the run below that gave
   SIGNOFF PASS: the cells' outlines in grey, the 35 rerouted nets of the design and the 9 new nets in
   red, the tie nets of ``spare_cfg_00`` (lower) and ``spare_cfg_01`` (upper) in orange, and the 23
   spares taken outlined in green. The long red runs are input nets of the moved gates, which the
   base gates still load and which now reach the spares too, so they were routed again whole.

Timing
------

.. list-table:: Sign-off slack before and after the patch (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +37.4
     - +37.4
     - +27.2
     - +27.2
   * - func TT
     - +239.6
     - +239.6
     - +15.7
     - +15.7
   * - func FF
     - +309.2
     - +308.2
     - +9.6
     - +9.6
   * - shift SS
     - +101.0
     - +101.0
     - +27.2
     - +27.2
   * - shift TT
     - +387.9
     - +387.9
     - +15.7
     - +15.7
   * - shift FF
     - +539.7
     - +539.7
     - +9.6
     - +9.6

No worst path moved except setup in functional mode at FF, from ``dec_ready`` to
``u_dec_out.dec_data[9]``, which lost 1.0 ps. That path does not run through the patch. We have not
traced the cause, though a nearby wire moved by the router would explain it. The stage's own
extraction read setup +32.1 ps and hold +10.0 ps before and after.

Sign-off reports only the worst paths, so the cone's slack comes from the stage's extraction
(``build/eco/rehearsal/reports/eco_metal.nets``, setup at SS and hold at FF through each net's
driver):

.. list-table:: Slack through the patched nets, flow extraction (ps)
   :header-rows: 1

   * - Net
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``_065679_`` (D of ``lag_clear_queued[12]``)
     - +666.9
     - +604.5
     - +34.2
     - +56.6
   * - ``_017532_`` (worst of the patch)
     - +278.7
     - +226.0
     - +41.4
     - +64.0
   * - ``_065653_`` (the LAG_CLEAR write, read by all 16 channels)
     - +1312.6
     - +1239.0
     - +112.2
     - +119.0
   * - ``_032204_`` (the AND3 on ``cfg_01_xor2``)
     - +1219.1
     - +1397.4
     - +91.9
     - +114.9

Steps
-----

.. list-table:: Time of each step
   :header-rows: 1

   * - Step
     - Time
   * - load (database, both corners, SDC)
     - 39.0 s
   * - patch check
     - 0.004 s
   * - extraction and timing before
     - 6.4 s
   * - edits, incremental global route
     - 1.5 s
   * - detailed route
     - 2.8 s
   * - checks and save
     - 3.2 s
   * - extraction and timing after (functional mode only in this run)
     - 0.7 s
   * - GDS merge
     - about 30 s
   * - ``make eco-metal`` in all
     - 84 s
   * - ``make eco-metal-fails``
     - 148 s on 4 threads
   * - sign-off frozen, equiv, routing, electrical, slack
     - 27 minutes (359, 833, 1394, 1592 and 1596 s, four at a time)

``make eco-metal-fails`` showed every check of the stage failing on the same layout: each of the
seven marked lines of ``tests/cases/eco_bad_names.patch`` and no other, 36 pins of spares in use
when the rehearsal patch was applied to its own result, a net with two drivers and an open input
from ``tests/cases/eco_bad_nets.patch``, and a changed base cell and a net without wires after the
route of ``tests/cases/eco_disturbed_route.tcl``::

    tests/cases/eco_bad_names.patch:2: no instance _no_such_cell_
    tests/cases/eco_bad_names.patch:4: spare_cfg_01_inv1 is taken twice
    ...
    FLOW CHECK FAILED patched nets
    _018017_ has 2 drivers
    _077757_/B is left open
    ...
    FLOW CHECK FAILED check_base_layers
    _077757_ changed from AND2x2_ASAP7_75t_R 120312 146610 MX PLACED to AND2x2_ASAP7_75t_L 120312 146610 MX PLACED
    FLOW CHECK FAILED check_route
    _018017_ has no wire
    1 wiring faults

Whole sign-off
--------------

The whole sign-off of the patched layout then ran in the working build on main (on the same
release layout and the same ``build/eco/rehearsal/final``), with three jobs beside the release run::

    signoff run signoff/bdm_eco.toml -j 3 --out build/signoff-eco

It took 133 minutes. Every check passed but the record check, frozen included (4 of 4 items, with
``cells_added`` 1, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, and 46 nets rerouted),
DRC on the 74 windows of the default draw (58,948 markers in stock rules, none judged), LVS, equiv,
the RTL check, gate-level simulation, power, IR drop, slack and clocks in both modes::

    PASS  drc          3 of 3 items passed, 7726 s
    PASS  mutants      2 of 2 items passed, 7988 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bdm_eco: run once with --record, and commit it
    SIGNOFF FAIL bdm_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The configuration takes the name of its file, ``bdm_eco``, which has no rows in ``runs/signoff.csv``.
A second whole run, with eight jobs and the configuration named ``bdm`` so that the record check
held the patched layout to the release's figures, took 60 minutes and failed the record check alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 29783, recorded as 29781 (within 0.02)
    SIGNOFF FAIL bdm (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The patched layout has two more endpoints under the SDC's exceptions than the release (and one more
timed endpoint), which the record takes exactly. The configuration needs figures of its own, which a
first run with ``--record`` writes.

Its own record, and SIGNOFF PASS
--------------------------------

On the layout rebuilt from the committed files (``make final THREADS=8``, 9 minutes from synthesis,
DEF md5 cfef9df5 as in the release) and ``make eco-metal`` (DEF md5 c60ca872), the first whole run
with ``--record`` took 59 minutes on eight jobs, beside the flow's DRC deck on four. Every check passed
and the run wrote the configuration's 14 figures to ``runs/signoff.csv``; the record check then failed
only because the pending row ``bdm_eco:record`` had nothing left to cover::

    signoff run signoff/bdm_eco.toml --record -j 8 --out build/signoff-eco
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bdm_eco:record: remove the row
    SIGNOFF FAIL bdm_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

With the rows committed and the pending row gone (commit 4560888), a second whole run on the same
layout took 53 minutes on eight jobs and gave SIGNOFF PASS::

    signoff run signoff/bdm_eco.toml -j 8 --out build/signoff-eco2
    PASS  frozen       4 of 4 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 392 s
    PASS  slack        36 of 36 items passed, 666 s
    PASS  drc          3 of 3 items passed, 2333 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.037382 hold_slack_ns=0.009602 timed_endpoints=75722 exceptions=6 excepted_endpoints=29783 max_delays_ns=1
    SIGNOFF PASS bdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen reads 0 changes of base layers, pins, pin order and outline, with 46 nets rerouted. Slack is
that of the table above in both modes at every corner (setup +37.4 ps at SS, hold +9.6 ps at FF),
DRC found no marker outside the stock rules on the default draw of 74 windows (58,948 stock markers),
and the mutants check caught 29 of 30 and 19 of 20.

The two excepted endpoints
--------------------------

To find them, the release layout's timing checks ran alone (``signoff run signoff/bdm.toml --only
constrained --out build/so-rel-constrained -j 3``, 35 minutes), and the endpoint lists that sign-off
writes for each mode were compared with those of the patched layout's run. Functional mode has the
same endpoints in both. In shift mode the patched layout has one more timed endpoint, ``_122814_/Y``,
the output of the OA331 that drove the D input of ``u_cfg.lag_clear_queued[12]`` and now has no load.
A pin with no load ends a path for the timer. Shift mode holds ``scan_mode`` at 1, which lets the
reset ports reach every register's reset logic, so this pin lies under both exceptions from the
reset ports in ``constraints/bdm_common.sdc``: the ``set_max_delay`` of line 30 covers 14,885
endpoints against the release's 14,884, and the ``set_false_path -hold`` of line 35 the same. That
is the difference of two. The pin drives nothing, so neither exception hides a path that matters.

The stage's timing check
------------------------

After routing, the stage now also times shift mode, with ``scan_en`` timed as the flow's ECO stage
times it, and fails, removing the layout it wrote, when a touched net or the worst slack of either
mode is negative at either corner (see the specification's Metal-only ECO section). On the
rehearsal the layout it writes is unchanged (DEF md5 c60ca872), and it reads setup +32.1 ps and hold
+10.0 ps in functional mode and setup +82.9 ps and hold +10.0 ps in shift mode on its own extraction.
``make eco-metal-fails`` (4 minutes 40 s on two threads) now also shows it failing on
``tests/cases/eco_slow_path.patch``, which keeps the function but takes the D input of the worst
``core_clk`` endpoint, ``u_engine.g_lane[0].u_lane.acc_q[15]``, through two spare inverters of
``spare_writer_02``, about 270 um away, and back::

    FLOW CHECK FAILED check_timing
    func: worst setup slack -615.4 ps
    func: _059388_ setup slack -615.4 ps
    func: eco_slow_a setup slack -615.4 ps
    func: eco_slow_b setup slack -615.4 ps
    the timing check failed on tests/cases/eco_slow_path.patch, as it must

Not run
-------

The router never stopped on a pin here, so the stage's second route after such a stop has not run.
A patch that changes the function, with a resynthesized netlist as ``files.synth``, has not been
tried. The stage's timing check reads the flow's extraction, not sign-off's, and it judges only
slack: slew and capacitance of the rerouted nets are left to sign-off's electrical check.
