DRC windows of the release 1.1 layout
=====================================

Sign-off's DRC runs the flow's KLayout deck on sampled 10 um windows, 74 of the die's 368 (23 by 16)
in each run, drawn by ``--seed``. As for release 1.0, the default draw of the release run
(`release_1.1 <release_1.1.rst>`_) and six more draws, seeds 11 to 16, each with its own ``--out``
and two jobs, judged the layout of 17320c3. The six seeds ran in a working build whose final DEF is
the clone's byte for byte (md5 1a74999d...)::

    signoff run signoff/bdm.toml --only drc --seed 11 --out build/drc-n11 -j 2
    PASS  drc          3 of 3 items passed, 3710 s
        note: the deck ran on 74 of the die's 368 windows; --seed draws others
        note: 58932 markers lie in 14 rules that stock blocks break too, and are not judged

Every run passed, in 3,112 to 3,710 s. ``scripts/drc_windows.py`` places each run's window clips on
the window grid and counts the markers by rule, in 9.6 minutes for the seven
(``$PYTHON_EXE scripts/drc_windows.py 226.044 150.930 23 16 OUT...``).

.. list-table::
   :header-rows: 1

   * - Run
     - Windows not judged before
     - Judged so far
   * - release run, default draw
     - 74
     - 74
   * - seed 11
     - 48
     - 122
   * - seed 12
     - 29
     - 151
   * - seed 13
     - 29
     - 180
   * - seed 14
     - 16
     - 196
   * - seed 15
     - 16
     - 212
   * - seed 16
     - 21
     - 233

Together they judged 233 of the 368 windows (63%; 227 on the 1.0 layout). The map has north up,
``#`` for a window judged:

.. code-block:: text

   ..#.##########.###.....
   ############..#######..
   .####################..
   ..#####################
   .##..#.###############.
   ##..#.######.#######.#.
   .####.#####..######.###
   ..##...##...##.########
   ..#....##...###########
   ..##...##...#####..####
   .##....##...###########
   .###...#....##.########
   .###...#.....##########
   .#.....#...###.######..
   ......##......####.....
   ...#...#....#..##......

As on 1.0, the draws favour the logic, and the windows over the sample RAMs in the south-west are
seldom drawn. Every marker lies in a rule that stock blocks break too, and none in any other rule.
Over the seven runs these were (the least and most in one run, where the rule appeared): the supply
grid's via arrays (``V2.M3.AUX.2``, ``V4.M5.AUX.2`` to ``V7.M8.AUX.2``, 4,369 to 17,755 each),
``M1.S.2`` (4,173 to 4,678), ``LIG.S.4-5`` (4,029 to 4,561), ``M4.S.5`` (2,063 to 2,611),
``M5.S.5`` (440 to 549), ``V0.S.1`` (34 to 51), ``M4.S.3`` (21 to 36), ``M4.S.4`` (7 to 21),
``LIG.LISD.S.7`` (14 to 32), ``GATE.S.1`` (22 to 77), ``V1.S.4`` (2) and ``GATE.ACTIVE.S.4`` (1).
These are the rules of release 1.0. The RVT cells carry no threshold layer in the kit's layouts,
and the deck's threshold rule, which forbids the LVT, SLVT and SRAM threshold layers to overlap,
found nothing in the windows judged.

Not judged: the other 135 windows, most of them over the sample RAMs, whose macros are black boxes
in the GDS anyway. Covering the die by seeds would take some 30 runs of about an hour each.

Correction
----------

The six seed runs did not judge the release 1.1 layout. Their ``report.json`` lists the input
hashes, and both differ from the release run's: the GDS they read (sha256 ``1105b6b7...``) and the
DEF beside it (``a741d625...``) against ``633a1783...`` and ``11cbab7a...`` in the clean clone. The
working build's GDS was stale, because the Makefile took the GDS to depend on the DEF, which has no
rule of its own, so make never saw it change after a new final database (fixed in 7561a77: the GDS
now follows the database). Of the release 1.1 layout, only the release run's default draw, 74
windows, was judged by sign-off's DRC. The union and the marker counts above belong to an earlier
layout of the same design.
