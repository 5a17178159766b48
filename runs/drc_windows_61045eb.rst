DRC windows of the release layout
=================================

Sign-off's DRC runs the flow's KLayout deck on sampled 10 um windows: 74 of the die's 368 (23 by 16)
in each run, drawn by ``--seed``. To see how much of the die the deck has judged, the DRC check ran
on the layout of 61045eb (final DEF sha256 a741d625..., the same in the working build and in the
clean clone of the whole run) with seeds 11 to 16, each with its own ``--out`` and two jobs, two
runs side by side, beside the default draw of the whole run (`signoff_61045eb
<signoff_61045eb.rst>`_)::

    signoff run signoff/bdm.toml --only drc --seed 11 --out build/drc-n11 -j 2
    PASS  drc          3 of 3 items passed, 2465 s
        note: the deck ran on 74 of the die's 368 windows; --seed draws others
        note: 56795 markers lie in 12 rules that stock blocks break too, and are not judged

Every run passed. ``scripts/drc_windows.py`` places each run's window clips on the window grid and
counts the markers by rule (``$PYTHON_EXE scripts/drc_windows.py 226.044 150.930 23 16 OUT...``).

.. list-table::
   :header-rows: 1

   * - Run
     - Windows not judged before
     - Judged so far
   * - whole run, default draw
     - 74
     - 74
   * - seed 11
     - 46
     - 120
   * - seed 12
     - 33
     - 153
   * - seed 13
     - 26
     - 179
   * - seed 14
     - 19
     - 198
   * - seed 15
     - 15
     - 213
   * - seed 16
     - 14
     - 227

Together they judged 227 of the 368 windows (62%). The map has north up, ``#`` for a window judged:

.. code-block:: text

   ..#.##########.........
   #################.#.#..
   .####################..
   .####################.#
   .##..#######.#####.###.
   ##..#.######.#######.##
   .####.###.#..######.###
   ..##...##...##.###.####
   .##....##...###########
   ..##...##...#####.#####
   .##....##....##########
   .###...##...##.########
   .###...#.....######.###
   .##....#...##..##.###..
   ......#.......######...
   ...#...#....#..........

The draws favour windows over the logic, so the windows over the sample RAMs in the south-west are
seldom drawn, and each seed adds fewer new windows than the last. At about 2 core-minutes a window
(a run took 41 to 64 minutes with two jobs beside other work, and seeds 15 and 16 added only 15 and
14 new windows), covering the die by seeds would take
some 30 runs. The flow's deck was also started on the whole GDS at once, flat as it is written; it
was still in its front-end rules (line 146 of 561) after 14 minutes and was stopped.

Every marker found lies in a rule that stock blocks break too, and none in any other rule. Over the
seven runs these were (the least and most in one run, where the rule appeared): the supply grid's
via arrays (``V2.M3.AUX.2``, ``V4.M5.AUX.2`` to ``V7.M8.AUX.2``, 4,266 to 17,596 each), ``M1.S.2``
(4,213 to 4,692), ``LIG.S.4-5`` (4,192 to 4,633), ``M4.S.5`` (1,985 to 2,923), ``M5.S.5`` (337 to
530), ``V0.S.1`` (17 to 44), ``M4.S.3`` (10 to 34), ``M4.S.4`` (4 to 20), ``LIG.LISD.S.7`` (8 to
40), ``GATE.S.1`` (11 to 33), ``V1.S.4`` (1 or 2) and ``GATE.ACTIVE.S.4`` (1). So no marker needed a
fix in the flow.

Not judged: 141 of the 368 windows, and the SRAMs' insides, which are black boxes. The item stays
in ``signoff/pending`` as ``drc_windows``.
