Derated models and the abstract check on the release 1.0 layout (views_1.1_models)
==================================================================================

The views for release 1.1 were written from the final database of release 1.0 (commit 1ec9fc3).
Its ``build/flow/final`` folder (``bdm.odb``, ``bdm.def``, ``bdm.gds`` and their logs) was copied
into an otherwise empty views build, and make was told to take the three files as they were, since
the stage stamps of that build do not match this checkout and make would otherwise run the whole
flow again::

    make -o build/flow/final/bdm.odb -o build/flow/final/bdm.def -o build/flow/final/bdm.gds \
        views views-check views-check-fails THREADS=4

At 705495a (before), ``make views views-check`` with the same options took 3 min 43 s and gave the
release's views and check to the last byte: the LEF and the three Liberty models were identical to
those of the release build, and so were every port figure and the reference arrivals. With the
changes of this run (after, the code of 444a061) the same command, with ``views-check-fails`` added,
took 4 min 13 s from an empty views folder. The models as the timer writes them are still identical
to the release's, so only the new derating step moves the figures.

Cause
-----

The timer writes a model's input checks with the SDC's 5% derates but its clock-to-output arcs
without them, although the session reads the derates. On the input side the model and the flat
block agree: the setup check of ``smp_data[13]`` at SS is -60.0 ps on the model, and the flat path
gives 168.1 ps of data path at the late derate, less 244.0 ps of capture clock at the early derate,
plus 16.0 ps of setup, which is -59.9 ps. On the output side the arcs are short by the derate. The
flat block's late arrival at ``dec_data[7]`` at SS is 511.5 ps from the clock pin, and the model's
late arc is 487.5 ps, 511.5 / 1.05 being 487.1. The flat early arrival at ``dec_valid`` at FF is
228.8 ps, and the model's early arc is 240.7 ps, 228.8 / 0.95 being 240.8.

Fix
---

``scripts/derate_model.py`` scales the delay tables of every clock-to-output arc after the session,
the late arcs by 1.05 and the early arcs (the groups with an ``sdf_cond``) by 0.95, taking both
factors from the SDC the model was written with. The header of each model now says so::

    /* Clock-to-output arcs derated by scripts/derate_model.py from build/flow/views_work/model_func.sdc:
       the 66 late groups scaled by 1.05, the 66 early groups (sdf_cond) by 0.95. Checks, clock tree
       paths and transitions are as written. */

The scaled arcs give 511.9 ps on ``dec_data[7]`` at SS (511.5 ps flat) and 228.7 ps on
``dec_valid`` at FF (228.8 ps flat).

Port groups
-----------

Worst slack of each group in functional mode, setup at SS and hold at FF, in ps. Before is the
release 1.0 model, after the derated one. The last column is the flat run's credit for the clock
path shared by the launching register and the budget's reference register, on the worst flat path
of the output groups (``dec_data[7]``, ``axil_awready`` and ``scan_out[6]`` at SS, ``dec_valid``,
``axil_bresp[0]`` and ``scan_out[2]`` at FF, the last being the worst port on the model).

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Check
     - Flat
     - Model before
     - Before - flat
     - Model after
     - After - flat
     - Shared clock credit
   * - ``smp_*``
     - in
     - setup
     - 343.1
     - 343.3
     - +0.2
     - 343.3
     - +0.2
     - 0.0
   * - ``dec_*``
     - in
     - setup
     - 212.2
     - 212.5
     - +0.3
     - 212.5
     - +0.3
     - not read
   * - ``dec_*``
     - out
     - setup
     - 273.7
     - 279.7
     - +6.0
     - 255.3
     - -18.4
     - 18.1
   * - ``axil_*``
     - in
     - setup
     - 786.1
     - 786.3
     - +0.2
     - 786.3
     - +0.2
     - not read
   * - ``axil_*``
     - out
     - setup
     - 751.9
     - 745.7
     - -6.2
     - 721.4
     - -30.5
     - 30.1
   * - ``scan_*``
     - in
     - setup
     - 305.0
     - 305.2
     - +0.2
     - 305.2
     - +0.2
     - not read
   * - ``scan_*``
     - out
     - setup
     - 317.7
     - 332.5
     - +14.8
     - 308.3
     - -9.4
     - 9.1
   * - resets
     - in
     - setup
     - 939.3
     - 1183.6
     - +244.3 (not compared)
     - 1183.6
     - +244.3 (not compared)
     - not read
   * - ``smp_*``
     - in
     - hold
     - 23.6
     - 23.6
     - +0.0
     - 23.6
     - +0.0
     - not read
   * - ``dec_*``
     - in
     - hold
     - 29.6
     - 30.0
     - +0.4
     - 30.0
     - +0.4
     - not read
   * - ``dec_*``
     - out
     - hold
     - 63.4
     - 61.8
     - -1.6
     - 49.8
     - -13.6
     - 13.6
   * - ``axil_*``
     - in
     - hold
     - 16.5
     - 16.6
     - +0.1
     - 16.6
     - +0.1
     - not read
   * - ``axil_*``
     - out
     - hold
     - 43.0
     - 40.0
     - -3.0
     - 28.8
     - -14.2
     - 14.2
   * - ``scan_*``
     - in
     - hold
     - 15.6
     - 15.7
     - +0.1
     - 15.7
     - +0.1
     - not read
   * - ``scan_*``
     - out
     - hold
     - 41.3
     - 46.2
     - +4.9
     - 35.0
     - -6.3
     - 8.0

No group now reads more than 0.4 ps kinder than the flat block, apart from the reset bound, which
is left out as before. On the outputs the gap equals the shared clock credit to 0.4 ps. On
``dec_data[7]``, for example, the derated arc reads 0.4 ps over the flat path and the clock port's
driver 0.1 ps under it, which leaves 18.4 ps against a credit of 18.1 ps.
``scan_*`` hold is -6.3 ps as a group because the flat block's worst port is ``scan_out[5]``
(41.3 ps, credit 5.3 ps) and the model's is ``scan_out[2]`` (35.0 ps against 42.9 ps flat, credit
8.0 ps). Only the ``smp_data[13]`` input path was read for its credit, which is 0.0 ps there.

Limits of the check
-------------------

The reference registers' late minus early clock arrival, which bounds the shared clock credit, is
37.0 ps (``core_clk``) and 36.3 ps (``ctl_clk``) at SS, and 21.5 ps and 20.2 ps at FF, from
``arrival_SS.txt`` and ``arrival_FF.txt`` of this run (the same as the release's). The check now
allows 1 ps on the kind side and 37 ps (setup) and 22 ps (hold) on the pessimistic side, and
passed::

    compare_views: passed, no compared figure more than 1 ps kinder than the flat block, nor more than 37 ps (setup) or 22 ps (hold) more pessimistic

``make views-check-fails`` failed on the models as written, which the old 30 ps check had passed,
and on an SS model derated by 1.15 on its late arcs::

    compare_views: FAIL, dec out setup: model 279.7 ps, 6.0 ps kinder than flat 273.7 ps (limit 1 ps); scan out setup: model 332.5 ps, 14.8 ps kinder than flat 317.7 ps (limit 1 ps); scan out hold: model 46.2 ps, 4.9 ps kinder than flat 41.3 ps (limit 1 ps)
    compare_views failed on the models as written, as it must
    compare_views: FAIL, dec out setup: model 206.5 ps, 67.2 ps more pessimistic than flat 273.7 ps (limit 37 ps); axil out setup: model 672.6 ps, 79.3 ps more pessimistic than flat 751.9 ps (limit 37 ps); scan out setup: model 259.8 ps, 57.9 ps more pessimistic than flat 317.7 ps (limit 37 ps)
    compare_views failed on the model with slow arcs, as it must

Abstract
--------

The LEF of this run is byte for byte that of release 1.0. ``make abstract-check`` passed on it
and, with ``ABSTRACT_LEF`` pointing at the release build's LEF, on the 1.0 LEF itself, and
``make abstract-check-fails`` failed as it must on both::

    compare_abstract: passed, build/flow/views/bdm.lef has the outline and the 183 pins of tests/cases/abstract_1.0.txt
    FAIL pin smp_data[5]: moved by (+0.000, +0.048) um
    compare_abstract failed on the moved pin, as it must
    FAIL pin smp_data[3]: moved by (+0.000, +0.096) um
    FAIL pin smp_data[4]: moved by (+0.000, -0.096) um
    FAIL pin order: smp_data[4] stands at place 4, recorded with smp_data[3] there
    compare_abstract failed on the swapped pins, as it must

By hand, the script also failed on copies of the 1.0 LEF with a changed ``SIZE``, a missing pin, a
renamed pin (missing and added), a pin on another layer, a changed direction, a widened ``VDD``
strap and a misspelt statement inside a pin.

Not checked
-----------

The TT model was derated but not timed. The reset bound still reads 244.3 ps too kindly on the
models and is not compared. The inputs agree because the timer derates their checks, which was
seen on one path only. The clock tree path arcs stay without derates. No port path passes an SRAM,
so the SRAMs' own 10% derate, which the script does not apply, was not needed. ``make release``
runs the abstract check with the views but neither of the ``-fails`` targets. The LEF was not tried
in a parent's placement and routing.
