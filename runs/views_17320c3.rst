Hand-off views of the release 1.1 layout (views_17320c3)
========================================================

We built the release 1.1 layout at 17320c3 from synthesis with ``make final THREADS=4`` (final DEF
md5 1a74999df15eccd7d0519e1fe61b780e, the DEF of the partial sign-off ``so-int``), then wrote and
checked its views with ``make views views-check THREADS=4`` in 4 min 9 s, and ran ``make
views-check-fails abstract-check-fails THREADS=4`` on them. Every step passed, the model check with
the 37 ps setup limit it then had, and each check failed on its broken inputs as it must::

    derate_model: build/flow/views_work/bdm_SS.lib: 66 late arcs x 1.05, 66 early arcs x 0.95
    order_pins: build/flow/views/bdm.lef in the order of doc/integration.rst (181 pins)
    compare_views: passed, no compared figure more than 1 ps kinder than the flat block, nor more than 37 ps (setup) or 22 ps (hold) more pessimistic
    compare_abstract: passed, build/flow/views/bdm.lef has the outline and the 183 pins of tests/cases/abstract_1.0.txt
    compare_views failed on the models as written, as it must
    compare_views failed on the model with slow arcs, as it must
    compare_abstract failed on the moved pin, as it must
    compare_abstract failed on the swapped pins, as it must

The LEF keeps the outline, pins and pin order of release 1.0 byte for byte. Its obstructions gain
the RVTN and RVTP layers over the whole outline, as they already held the LVT and SLVT layers,
because the leakage recovery stage placed RVT cells. The abstract check does not compare
obstructions.

Port groups
-----------

Worst slack of each port group in functional mode, setup at SS and hold at FF, in ps. The 1.0
figures are those of run ``views_1.1_models`` on the release 1.0 layout. The column before leakage
recovery times the ECO database of this build (``9_eco.odb``, the same cells and wires in their
earlier thresholds) with the final layout's SS parasitics, by ``scripts/port_timing.tcl`` run by
hand, flat and at SS only.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Check
     - 1.0 flat
     - 1.0 model
     - 1.1 before leakage recovery, flat
     - 1.1 flat
     - 1.1 model
     - 1.1 model - flat
   * - ``smp_*``
     - in
     - setup
     - 343.1
     - 343.3
     - 364.0
     - 308.4
     - 308.6
     - +0.2
   * - ``dec_*``
     - in
     - setup
     - 212.2
     - 212.5
     - 180.6
     - 85.8
     - 86.0
     - +0.2
   * - ``dec_*``
     - out
     - setup
     - 273.7
     - 255.3
     - 306.7
     - 224.3
     - 206.5
     - -17.8
   * - ``axil_*``
     - in
     - setup
     - 786.1
     - 786.3
     - 796.6
     - 752.6
     - 752.7
     - +0.1
   * - ``axil_*``
     - out
     - setup
     - 751.9
     - 721.4
     - 781.2
     - 715.1
     - 691.8
     - -23.3
   * - ``scan_*``
     - in
     - setup
     - 305.0
     - 305.2
     - 352.4
     - 303.7
     - 304.0
     - +0.3
   * - ``scan_*``
     - out
     - setup
     - 317.7
     - 308.3
     - 292.1
     - 200.1
     - 189.4
     - -10.7
   * - resets
     - in
     - setup
     - 939.3
     - 1183.6
     - 920.3
     - 904.8
     - 1152.1
     - +247.3 (not compared)
   * - ``smp_*``
     - in
     - hold
     - 23.6
     - 23.6
     -
     - 22.6
     - 22.7
     - +0.1
   * - ``dec_*``
     - in
     - hold
     - 29.6
     - 30.0
     -
     - 22.5
     - 22.5
     - +0.0
   * - ``dec_*``
     - out
     - hold
     - 63.4
     - 49.8
     -
     - 56.7
     - 51.1
     - -5.6
   * - ``axil_*``
     - in
     - hold
     - 16.5
     - 16.6
     -
     - 14.4
     - 14.5
     - +0.1
   * - ``axil_*``
     - out
     - hold
     - 43.0
     - 28.8
     -
     - 57.5
     - 41.7
     - -15.8
   * - ``scan_*``
     - in
     - hold
     - 15.6
     - 15.7
     -
     - 20.3
     - 20.4
     - +0.1
   * - ``scan_*``
     - out
     - hold
     - 41.3
     - 35.0
     -
     - 45.1
     - 37.7
     - -7.4

The models read no more than 0.3 ps kinder than the flat block, and the outputs from 5.6 to 23.3 ps
more pessimistic. That is the shared clock path credit that the flat run takes and a model cannot,
as in 1.0, although the credit of each path was not read on this layout. The ``dec_ready`` input
lost the most setup, from 212.2 ps in 1.0 to 85.8 ps. The new layout gave 180.6 ps before leakage
recovery, and the stage took the rest, because it holds a path only at its 30 ps bar and the port
paths had far more. The worst path ends at
``u_dec_out.dec_data[12]`` both times. The scan outputs went the same way (292.1 to 200.1 ps). All
groups still have at least 85 ps of setup and 14 ps of hold.

Clock arrivals
--------------

Late rising arrival from the clock pins, extracted wires, 5% late derate, in ps (from
``flat_SS.txt`` and ``flat_FF.txt``). The script counts the six SRAM clock pins with the registers
as well as on their own row, so the registers' row holds 14,359 pins and its earliest figure is an
SRAM's.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - 1.0 SS min, mean, max
     - 1.1 SS min, mean, max
     - 1.0 FF min, mean, max
     - 1.1 FF min, mean, max
   * - ``core_clk``
     - registers and SRAMs
     - 278.4, 288.6, 301.4
     - 219.1, 283.3, 310.6
     - 164.7, 170.7, 182.1
     - 128.5, 168.5, 186.2
   * - ``core_clk``
     - SRAMs
     - 294.9, 297.4, 298.4
     - 219.1, 224.0, 231.3
     - 172.4, 175.3, 177.6
     - 128.5, 131.5, 137.7
   * - ``ctl_clk``
     - registers
     - 299.7, 301.2, 303.3
     - 277.0, 278.7, 280.6
     - 173.5, 175.3, 178.0
     - 160.8, 162.4, 164.2

The SRAMs are now clocked through their clock gates, fed two levels above the nearest register
leaf, and arrive 73 ps earlier at SS than in 1.0 and some 59 ps before the mean register. The
budgets' reference registers (``arrival_SS.txt``, ``arrival_FF.txt``) have these early and late
arrivals:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - 1.0 early, late, spread
     - 1.1 early, late, spread
   * - ``core_clk``
     - SS
     - 250.8, 287.8, 37.0
     - 244.6, 282.3, 37.7
   * - ``ctl_clk``
     - SS
     - 265.0, 301.3, 36.3
     - 245.1, 278.6, 33.5
   * - ``core_clk``
     - FF
     - 149.0, 170.5, 21.5
     - 146.6, 167.9, 21.3
   * - ``ctl_clk``
     - FF
     - 155.1, 175.3, 20.2
     - 143.4, 162.5, 19.1

The spread bounds the shared clock credit, and the model check's pessimism limits are the larger
spread of each check rounded up. On this layout the setup limit would come to 38 ps, one more than
the 37 ps derived on release 1.0. ``make views-check views-check-fails THREADS=4`` ran again with
``VIEW_SETUP_PESSIMISM`` at 38, on the same timing results, and gave the lines below. The release
commit keeps the stricter 37 ps of release 1.0 (``make views views-check`` passed with it on the
same layout), since the largest setup gap measured, 23.3 ps, is far from either limit::

    compare_views: passed, no compared figure more than 1 ps kinder than the flat block, nor more than 38 ps (setup) or 22 ps (hold) more pessimistic
    compare_views: FAIL, dec out setup: model 232.9 ps, 8.6 ps kinder than flat 224.3 ps (limit 1 ps); axil out setup: model 716.6 ps, 1.5 ps kinder than flat 715.1 ps (limit 1 ps); scan out setup: model 219.0 ps, 18.9 ps kinder than flat 200.1 ps (limit 1 ps); dec out hold: model 63.0 ps, 6.3 ps kinder than flat 56.7 ps (limit 1 ps); scan out hold: model 48.9 ps, 3.8 ps kinder than flat 45.1 ps (limit 1 ps)
    compare_views failed on the models as written, as it must
    compare_views: FAIL, dec out setup: model 153.7 ps, 70.6 ps more pessimistic than flat 224.3 ps (limit 38 ps); axil out setup: model 642.1 ps, 73.0 ps more pessimistic than flat 715.1 ps (limit 38 ps); scan out setup: model 130.2 ps, 69.9 ps more pessimistic than flat 200.1 ps (limit 38 ps)
    compare_views failed on the model with slow arcs, as it must

The largest gaps on this layout, 23.3 ps for setup and 15.8 ps for hold, sit well inside either
limit. Note that the models as written now read up to 18.9 ps too kindly (14.8 ps in 1.0), so the
derating step matters more on this layout.

Not checked
-----------

The TT model was derated but not timed, and no timing went through the shift mode of a model. The
reset bound still reads 247.3 ps too kindly on the models and is not compared. The LEF was not tried
in a parent's placement and routing, and the supplies netlist was not run through LVS. The column
before leakage recovery is a probe on this build, not a target of the flow, and was run at SS only.
