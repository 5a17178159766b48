DRC windows of the release 1.2 layout
=====================================

Sign-off's DRC runs the flow's KLayout deck on sampled windows of the die, 74 of its 368 (23 by 16)
in each run, drawn by ``--seed``. On the release 1.2 layout (f26e5f7, DEF md5 cfef9df5...) the
default draw, which the clean clone's ``make signoff`` and release run both made, and three more
draws in the working build, each with its own ``--out`` and two jobs, judged 182 windows::

    signoff run signoff/bdm.toml --only drc --seed 21 --out build/drc-12-s21 -j 2
    PASS  drc          3 of 3 items passed, 5348 s
        note: the deck ran on 74 of the die's 368 windows; --seed draws others
        note: 57366 markers lie in 14 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Windows not judged before
     - Judged so far
   * - default draw (``make signoff`` on the clean clone)
     - 3,816 s
     - 74
     - 74
   * - seed 21
     - 5,348 s
     - 51
     - 125
   * - seed 22
     - 5,628 s
     - 35
     - 160
   * - seed 23
     - 4,975 s
     - 22
     - 182

Each draw adds fewer new windows than the one before, as on the earlier layouts, and the windows
over the sample RAMs in the south-west are seldom drawn. Every run passed, and every marker lies in
one of 16 rules that stock blocks break too (sign-off's own list, from the draws' violations):
``GATE.ACTIVE.S.4``, ``GATE.S.1``, ``LIG.LISD.S.7``, ``LIG.S.4-5``, ``M1.S.2``, ``M4.S.3``,
``M4.S.4``, ``M4.S.5``, ``M5.S.5``, ``V0.S.1``, ``V1.S.4`` and the supply grid's via arrays
``V2.M3.AUX.2`` and ``V4.M5.AUX.2`` to ``V7.M8.AUX.2``.

The deck on the windows left
----------------------------

The flow's deck run flat over the whole die at once (``make drc-deck``, which splits the deck's
rules into parts that run side by side) cannot finish in a working day here. The latch-up rule
``ACTIVE.LUP.1`` grows a 30 um sizing of the active area and merges it in one single-threaded step,
whose time grows with the square of the area: 27 s on 30 by 30 um, 843 s on 60 by 60 um, and more
than 80 minutes on the whole die without ending. So the windows that the draws left were judged as
sign-off judges its own, each clipped from the die and checked with the whole deck, flat::

    make drc-clips DRC_JOBS=10 DRC_DRAWS="<default draw> build/drc-12-s21 build/drc-12-s22 build/drc-12-s23"

``scripts/drc_clips.py`` copies every shape that touches the window grown by 1 um, whole and flat,
as sign-off's clips hold (their small shapes reach 0.6 to 1.6 um past the window), and the well taps
within 31 um besides. Without the taps, a clip in a channel between SRAMs, whose rows end in taps
just outside the clip, failed ``ACTIVE.LUP.1`` everywhere: 49 of the first 208 clips did, and were
clipped and checked again with the taps. More taps can only clear that rule, and every other rule
looks less than 1 um around a shape, so the other 159 clips kept their first result. A marker counts
for the window that holds its centre. The GDS is prepared as for the whole-die run
(``scripts/drc_layout.py``: the SRAMs' LEF pins drawn on their metal, as sign-off's windows draw
them). ``scripts/drc_windows.py --deck`` then judges the merged markers against the draws::

    drc_clips: the draws judged 182 of 368 windows, 186 left
    drc_clips: 107111 markers in the 186 windows, 48242 in the margins left to their own windows; the clips took 1577 s
    stock rules, from the violations.txt of the draws above (16): GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, ...
      in the 186 windows left: GATE.S.1 66, LIG.LISD.S.7 172, LIG.S.4-5 3943, M1.S.2 3987, M4.S.3 26, M4.S.4 12,
        M4.S.5 1173, M5.S.5 240, V0.S.1 73, V1.S.4 25, V2.M3.AUX.2 6739, V4.M5.AUX.2 19588, V5.M6.AUX.2 8619,
        V6.M7.AUX.2 16400, V7.M8.AUX.2 44579
    drc_windows: PASS, every marker in the 186 windows left is in a stock rule

Every one of the 368 windows is thus judged, 182 by sign-off and 186 by the flow's deck, and no
marker lies outside the rules that sign-off sets aside. Markers on the SRAMs' own pins (M4.S.2,
M4.S.3 and M4.W.5, 1,469) are set aside, since the pins are the LEF's abstract, not the macro's
layout. The first pass of the check failed, as it must on bad clips: on the clips without taps it
found 246 markers outside the stock rules in 54 windows (ACTIVE.LUP.1, and the deck's doubled name
of LIG.LISD.S.7, which the script now reads as sign-off does). The deck took 1,737 s on the first 208
clips (ten jobs) and 1,577 s on the clips run again with their taps (twelve jobs, about 10 minutes a
clip), beside other runs.

Not judged: rules with a reach beyond a window and its margin see only the clip, as in sign-off's
own windows (``ACTIVE.LUP.1`` with the taps added). The SRAM macros are black boxes in the GDS, so
only their pins and the wires over them are checked. The whole-die run of ``make drc-deck`` was not
completed on any layout.

The whole-die deck, tried again
-------------------------------

The deck over the whole die ran once more on the release 1.2 layout, rebuilt from the committed
files (``make final THREADS=8``, DEF md5 cfef9df5 as above), beside the ECO's sign-off runs::

    make drc-deck DRC_JOBS=4 DRC_PARTS=8

It started at 09:38 with the deck's 279 rule outputs dealt out to eight parts, four at a time. Since
no part had ended two hours later, parts 7 and 8 were also started by hand at 11:56 with the same
part files (``klayout -b -r part_07.drc``, likewise part 8). At 14:15, four and a half hours in, the
state was:

.. list-table::
   :header-rows: 1

   * - Part
     - Rule outputs done
     - Seconds of the rules done
     - Longest rules
     - Markers
   * - 2
     - 40 of 40
     - 2,267
     - 482 s
     - none
   * - 3
     - 34 of 34
     - 2,494
     - 469 s
     - 17,824 ``V2.M3.AUX.2``, 676 ``M4.S.2`` (on SRAM pins), 3 ``V5.M6.AUX.2``
   * - 7
     - 34 of 34
     - 2,341
     - 555 s
     - 306 ``V0.S.1``
   * - 8
     - 34 of 34
     - 5,868
     - ``GCUT.GATE.EX.1`` 3,712 s
     - 77 ``GATE.S.1``, 2 ``GATE.ACTIVE.S.4``, 1,194 ``M5.S.5``
   * - 1
     - 19 of 35
     - 10,127, then ``V1.M2.AUX.2`` running
     - ``LIG.LISD.S.9B`` 4,507 s, ``V0.M1.AUX.3`` 4,197 s
     - not written
   * - 6
     - 18 of 34
     - 2,629, then ``V1.M1.EN.1`` running, 9,889 s of its steps so far
     - ``V1.M1.EN.1``
     - not written
   * - 4
     - 6 of 34
     - 469, then ``ACTIVE.LUP.1`` running since about 09:46
     - ``ACTIVE.LUP.1``: 4,526 device polygons sized by 30 um, then ``not_interacting`` for over
       four hours
     - not written
   * - 5
     - 6 of 34
     - 147, then the second line of ``ACTIVE.LUP.1`` running since about 10:30
     - as part 4
     - not written

So 191 of the 279 rule outputs had run over the whole die. ``ACTIVE.LUP.1`` did not end in over four
hours on either of its two lines, and several enclosure and separation rules of the front end and of
V0 and V1 each take one to nearly three hours over the whole die, flat on one core. The whole deck
would take well over a working session here, so the run was stopped before landing.

The four finished parts were merged into one marker database (a scratch folder beside the build, by
the same merge that ``scripts/drc_deck.py`` does) and judged by ``scripts/drc_windows.py --deck``
against the release's default draw, run for this again (``signoff run signoff/bdm.toml --only drc
--out build/drc-12-default -j 4``, PASS, 1,575 s, 74 windows). The check failed::

    stock rules, from the violations.txt of the draws above (15): GATE.ACTIVE.S.4, LIG.LISD.S.7, ...
    deck over the whole die: 19406 markers, and 676 set aside on black boxes' own pins (M4.S.2 676)
      in the 294 windows left: GATE.ACTIVE.S.4 1, GATE.S.1 77, M5.S.5 754, V0.S.1 212, V2.M3.AUX.2 13344, V5.M6.AUX.2 3
    drc_windows: FAIL, 77 markers outside the stock rules lie in 3 windows that no draw judged (GATE.S.1 77)

The script takes the stock rules from the draws it is given, and the default draw alone met no
``GATE.S.1`` marker. Sign-off's own list of stock rules holds ``GATE.S.1``, and so did the list of
the four draws above; the clips' judgment met 66 such markers in the windows the draws left. The 77
lie in three windows: column 7 of the bottom row, at the die's edge (y below 0.3 um), and columns 1
and 6 of row 9, along the top of the SRAMs (y about 85.5 um). So, by sign-off's
list, every marker of these 142 rule outputs over the whole die is in a stock rule or on the SRAMs'
own pins, as on the clips; the script's own verdict with one draw is FAIL, and stands as run. The
other 137 outputs are judged on the whole die only as far as the clips and the draws judge them, and
``ACTIVE.LUP.1`` only by the clips with their taps.
