DRC windows of the release 1.3 layout
=====================================

Sign-off's DRC runs the flow's KLayout deck on 74 sampled windows of the die's 368 (23 by 16) in each
run, drawn by ``--seed``. On the release 1.3 layout (f46d2b7, final DEF md5 f0be8d5e...) the
default draw of the working build's whole sign-off and three more draws, each with its own ``--out``
and two jobs, judged 185 windows::

    signoff run signoff/bdm.toml --only drc --seed 21 -j 2 --out build/drc-13-s21
    PASS  drc          3 of 3 items passed, 1561 s
        note: the deck ran on 74 of the die's 368 windows; --seed draws others
        note: 57805 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Windows not judged before
     - Judged so far
   * - default draw (whole sign-off of the working build)
     - 1,840 s
     - 74
     - 74
   * - seed 21
     - 1,561 s
     - 54
     - 128
   * - seed 22
     - 1,900 s
     - 34
     - 162
   * - seed 23
     - 1,555 s
     - 23
     - 185

Every draw passed, and every marker lies in one of the 15 rules that these draws report as stock
(``GATE.ACTIVE.S.4``, ``LIG.LISD.S.7``, ``LIG.S.4-5``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``,
``M4.S.5``, ``M5.S.5``, ``V0.S.1``, ``V1.S.4``, and the supply grid's via arrays ``V2.M3.AUX.2``
and ``V4.M5.AUX.2`` to ``V7.M8.AUX.2``). The draws took 25 to 32 minutes each on this layout, against
64 to 94 minutes on release 1.2, because the machine was less loaded.

The windows left
----------------

The other 183 windows were clipped and checked with the whole deck as for release 1.2, each clip with
every shape that touches the window grown by 1 um and the well taps within 31 um::

    make drc-clips DRC_JOBS=10 DRC_DRAWS="build/signoff/bdm build/drc-13-s21 build/drc-13-s22 build/drc-13-s23"

    drc_clips: the draws judged 185 of 368 windows, 183 left
    drc_clips: 104880 markers in the 183 windows, 46793 in the margins left to their own windows; the clips took 463 s
    stock rules, from the violations.txt of the draws above (15): GATE.ACTIVE.S.4, LIG.LISD.S.7, ...
    deck over the whole die: 103509 markers, and 1371 set aside on black boxes' own pins (M4.S.2 452, M4.S.3 895, M4.W.5 24)
      in the 185 windows judged: none
      in the 183 windows left: GATE.S.1 11, LIG.LISD.S.7 232, LIG.S.4-5 3930, M1.S.2 3982, M4.S.3 20, M4.S.4 8,
        M4.S.5 1341, M5.S.5 256, V0.S.1 86, V1.S.4 31, V2.M3.AUX.2 6460, V4.M5.AUX.2 18982, V5.M6.AUX.2 8176,
        V6.M7.AUX.2 16268, V7.M8.AUX.2 43726
    drc_windows: FAIL, 11 markers outside the stock rules lie in 1 windows that no draw judged (GATE.S.1 11)

The whole step took 15.5 minutes. The check failed, and that verdict stands as run. Its 11 markers
are ``GATE.S.1`` in one window, column 7 of the bottom row, all at x 70.237 to 70.325 um and y
-0.015 to 0.290 um: the abutment of the half-site filler ``FILLER_0_1300`` (at 70.200 um) with the
RVT cell ``_105070_`` (``AO332x1``, at 70.254 um) in row 0. ``GATE.S.1`` is a rule of sign-off's own
stock list, which sets aside the kit's cells and their abutment, but none of the four draws met it,
and the window script takes its stock rules from the draws alone, so it cannot set these markers
aside. Release 1.2 had the same gap when the default draw was the only one given. No other window
holds a marker outside the 15 rules.

Every one of the 368 windows was thus checked, 185 by sign-off and 183 by the flow's deck on clips.
Markers on the SRAMs' own pins (1,371) are set aside, since the pins are the LEF's abstract. Not
judged, as before: rules with a reach beyond a window and its margin see only the clip, and the
SRAMs are black boxes. The whole-die run of ``make drc-deck`` was not tried on this layout.

Second pass: nine more draws
----------------------------

The layout was built again from the committed files at 068739c (same RTL and flow as f46d2b7) to the
same final DEF (md5 f0be8d5e), and sign-off's DRC was run on it thirteen times, each with its own
``--out``: the default draw and seeds 21 to 23 again (they drew the same 185 windows as above), and
seeds 24 to 32. Six draws ran side by side with two jobs each, later five, beside the default draw
and seed 21 with one job each::

    signoff run signoff/bdm.toml --only drc --seed 24 -j 2 --out build/drc-13-s24
    PASS  drc          3 of 3 items passed, 1487 s
        note: the deck ran on 74 of the die's 368 windows; --seed draws others
        note: 58083 markers lie in 16 rules that stock blocks break too, and are not judged

Every draw passed. Seed 24 drew column 7 of the bottom row, and sign-off counted its 11 ``GATE.S.1``
markers as stock and passed; seed 31 drew that window too.

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Time
     - Windows not judged before
     - Judged so far
   * - default draw
     - 1
     - 2,658 s
     - 74
     - 74
   * - seed 21
     - 1
     - 2,692 s
     - 54
     - 128
   * - seed 22
     - 2
     - 1,439 s
     - 34
     - 162
   * - seed 23
     - 2
     - 1,437 s
     - 23
     - 185
   * - seed 24
     - 2
     - 1,487 s
     - 21
     - 206
   * - seed 25
     - 2
     - 1,491 s
     - 12
     - 218
   * - seed 26
     - 2
     - 1,516 s
     - 8
     - 226
   * - seed 27
     - 2
     - 1,516 s
     - 5
     - 231
   * - seed 28
     - 2
     - 1,483 s
     - 7
     - 238
   * - seed 29
     - 2
     - 1,516 s
     - 4
     - 242
   * - seed 30
     - 2
     - 1,414 s
     - 3
     - 245
   * - seed 31
     - 2
     - 1,404 s
     - 5
     - 250
   * - seed 32
     - 2
     - 1,398 s
     - 3
     - 253

The gain per draw fell from 21 windows to 3: the draw favours windows with many wires, and most of
the 115 windows left lie over and beside the SRAMs. The 115 were clipped and checked with the whole
deck as before::

    make drc-clips DRC_JOBS=12 DRC_DRAWS="build/drc-13-default build/drc-13-s21 ... build/drc-13-s32"

    drc_clips: the draws judged 253 of 368 windows, 115 left
    drc_clips: 56669 markers in the 115 windows, 26115 in the margins left to their own windows; the clips took 192 s
    stock rules, from the violations.txt of the draws above (16): GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7,
      LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2,
      V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2
    deck over the whole die: 55802 markers, and 867 set aside on black boxes' own pins (M4.S.2 282, M4.S.3 567, M4.W.5 18)
      in the 253 windows judged: none
      in the 115 windows left: LIG.LISD.S.7 96, LIG.S.4-5 564, M1.S.2 569, M4.S.3 2, M4.S.4 2, M4.S.5 106,
        M5.S.5 36, V0.S.1 29, V1.S.4 13, V2.M3.AUX.2 3086, V4.M5.AUX.2 11212, V5.M6.AUX.2 2527,
        V6.M7.AUX.2 10220, V7.M8.AUX.2 27340
    drc_windows: PASS, every marker in the 115 windows left is in a stock rule

The step took 11.4 minutes with twelve jobs. The window check passed: every one of the 368 windows
was checked, 253 by sign-off's draws and 115 by the flow's deck on clips, and no marker lies outside
the 16 stock rules that the draws report. The verdict of the first pass stands as run; the second
pass differs from it only in the draws given. Not judged, as before: rules with a reach beyond a
window and its margin see only the clip, and the SRAMs are black boxes. The whole-die run of
``make drc-deck`` was not tried.
