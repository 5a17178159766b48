Cells and power of the 1.2 layout
=================================

Release 1.2 adds 74 spare modules in the base layers, times the scan enable in shift mode, repairs
hold to 10 ps in the ECO stage (and once more under the shift SDC) and stops leakage recovery at
32 ps of setup instead of 30 ps. The RTL and the synthesized netlist are those of release 1.1. This
record gives the tables of `cells_power_1.1 <cells_power_1.1.rst>`_ again for the 1.2 layout and
sets the two releases side by side. The 1.2 sign-off figures come from the whole sign-off run of a
clean clone of f26e5f7 (the whole run below), the others from the project's targets on the same
layout in this record.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - 1.1 (17320c3)
     - 1.2 (f26e5f7)
     - Limit
     - Runs, 1.1 and 1.2
   * - Standard cells placed, at synthesis
     - 77,250, 71,790
     - 79,271, 71,790
     -
     - sign-off placement (release_1.1, whole run), synthesis log
   * - Spare cells
     - none
     - 1,406 (1.8% of the placed cells)
     -
     - `spares_1.2 <spares_1.2.rst>`_
   * - Hold buffers
     - 575
     - 802, none on a spare cell's nets
     - at most 5,723
     - recovery tables (cells_power_1.1, this record)
   * - Repair buffers (``rebuffer``, ``load_slew``)
     - 4,264
     - 4,579
     -
     - recovery tables
   * - Clock tree buffers, clock gates
     - 903, 142
     - 895, 142
     -
     - recovery tables
   * - Cell area without SRAMs
     - 12,379 um2
     - 12,501.5 um2, spares 151.1 um2 (1.2%)
     - at most 12,763 um2
     - sign-off (release_1.1, whole run)
   * - Power at TT on the workload (``power_mw``)
     - 29.94 mW
     - 30.02 mW, spares 0.089 mW (0.3%)
     - at most 49.07 mW
     - sign-off power (release_1.1, whole run)
   * - SRAMs, computed and fixed
     - 1.14 + 16.00 mW
     - 1.14 + 16.00 mW
     -
     - recovery tables
   * - Clock trees
     - 3.83 mW
     - 3.87 mW
     -
     - recovery tables
   * - Registers
     - 6.81 mW
     - 6.83 mW, spare flops 0.088 mW
     -
     - recovery tables
   * - Logic
     - 1.72 mW
     - 1.73 mW
     -
     - recovery tables
   * - Hold buffers, repair buffers, ties and port buffers
     - 0.002, 0.424, 0.007 mW
     - 0.004, 0.453, 0.006 mW
     -
     - recovery tables
   * - Leakage at SS, all and of the cells (``make leakage``)
     - 1.080, 0.307 mW
     - 1.167, 0.394 mW, spares 0.011 mW (0.9%)
     - at most 1.51 mW
     - cells_power_1.1, spares_1.2
   * - Setup slack at SS, ``func`` and ``shift``
     - +35.3, +97.3 ps
     - +37.4, +101.0 ps
     - at least +25 ps
     - sign-off slack (release_1.1, whole run)
   * - Hold slack at FF, ``func`` and ``shift``
     - +5.2, +5.2 ps
     - +9.6, +9.6 ps
     - at least 0
     - sign-off slack (release_1.1, whole run)
   * - ``scan_en`` in ``shift``, setup at SS and hold at FF
     - not timed (case analysis)
     - +5.05 ns, +16.0 ps
     - at least 0
     - sign-off timing tables (whole run)
   * - Insertion delay on ``core_clk``, ``ctl_clk``, sign-off parasitics
     - 312.8, 280.6 ps
     - 307.5, 284.4 ps
     - at most 350 ps
     - ``make check-insertion`` (cells_power_1.1, this record)
   * - Clock skew at SS over the registers, ``core_clk``, ``ctl_clk``
     - 47.8, 3.2 ps
     - 42.6, 2.7 ps
     -
     - sign-off timing tables (release_1.1, whole run)
   * - SLVT share
     - 0.58%
     - 2.43%
     - at most 28%
     - ``make check-vt`` (cells_power_1.1, this record)
   * - Static IR drop
     - 1.25% (8.7 mV, ``VSS``)
     - 1.14% (7.95 mV, ``VSS``)
     - at most 3%
     - sign-off IR (release_1.1, whole run)
   * - Port slack ``smp_*`` in, setup SS and hold FF
     - 308.4, 22.6 ps
     - 311.3, 20.5 ps
     -
     - ``make views-check`` (views_17320c3, this record)
   * - ``dec_*`` in
     - 85.8, 22.5 ps
     - 95.6, 25.4 ps
     -
     - as above
   * - ``dec_*`` out
     - 224.3, 56.7 ps
     - 227.5, 56.9 ps
     -
     - as above
   * - ``axil_*`` in
     - 752.6, 14.4 ps
     - 748.6, 20.8 ps
     -
     - as above
   * - ``axil_*`` out
     - 715.1, 57.5 ps
     - 657.6, 53.7 ps
     -
     - as above
   * - ``scan_*`` in
     - 303.7, 20.3 ps
     - 293.5, 18.9 ps
     -
     - as above
   * - ``scan_*`` out
     - 200.1, 45.1 ps
     - 259.8, 45.1 ps
     -
     - as above
   * - resets in, setup SS
     - 904.8 ps
     - 919.4 ps
     -
     - as above

Every figure keeps its limit. The spares take 1.8% of the cells, 1.2% of the cell area, no hold
buffer, 0.9% of the leakage at SS and 0.3% of the power at TT (0.6% of the power that sign-off
computes without the fixed SRAM figures). Power rose by 0.087 mW, about what the spares draw
(0.089 mW, nearly all in their flops' clock pins). Leakage at SS rose by 0.087 mW as well, but for
another reason: the SLVT cells leak 0.091 mW more (below), while the LVT cells, the spares' 0.011 mW
among them, leak 0.166 mW as in 1.1. Setup and hold gained from the new bars (32 ps of setup in the
leakage stage, 10 ps of hold in the ECO), and the SE pins, which no run timed in 1.1, hold +16.0 ps
at FF. The ``axil_*`` outputs lost 57 ps of setup and the ``scan_*`` outputs gained 60 ps. We did
not trace either.

The layout and the runs
-----------------------

The 1.2 layout is that of f26e5f7, built from synthesis. Its final DEF has md5
cfef9df5466c44c3cf885667f38e9953 in the clean clone of f26e5f7 and in the working build, and
sha256 808c7b8580ce146e... in the inputs of the sign-off report. The whole run is ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on that clone, whose log ends::

    PASS  mutants      2 of 2 items passed, 3988 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_payload_msps=125 synth_cells=71784 die_area_um2=34117 core_area_um2=34117 cell_area_um2=12502 wire_length_um=6.2742e+05 power_mw=30.024 period_ns=1 setup_slack_ns=0.037382 hold_slack_ns=0.009602 timed_endpoints=75721 exceptions=6 excepted_endpoints=29781 max_delays_ns=1
    SIGNOFF PASS bdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks passed in the same clone. Its run folder was copied, and the tables were made
from that copy and from a copy of the layout's build folder, in which every stage stamp matched
its inputs, so nothing was built again. The 1.1 figures are those of `release_1.1
<release_1.1.rst>`_ (its whole run with the release bars, which gives the figures of the run
without them) and of `cells_power_1.1 <cells_power_1.1.rst>`_, and the 1.1 port slack comes from
`views_17320c3 <views_17320c3.rst>`_. The commands were::

    make -j2 recovery R10=build/r12 BENCH_THREADS=2
    make recovery-fails R10=build/r12
    make check-insertion check-vt CHECK_SIGNOFF=<so-12d> CHECK_THREADS=3
    make check-insertion CHECK_SIGNOFF=build/none CHECK_THREADS=3
    make views views-check THREADS=3

``build/r12`` holds two links, ``flow`` to the layout's build folder and ``signoff/bdm`` to the copy
of the run. The recovery tables took 4 min 33 s. The partial sign-off ``so-12d`` of the same DEF
(slack and electrical) gave the insertion check its SS parasitics, which equal the whole run's but
for the date in the header. Its worst slacks and scan enable figures agree with the whole run's.
``make views views-check`` took 5 min 48 s and gave the clean clone's ``check.rst`` and flat port
figures byte for byte::

    compare_views: passed, no compared figure more than 1 ps kinder than the flat block, nor more than 37 ps (setup) or 22 ps (hold) more pessimistic
    compare_abstract: passed, build/flow/views/bdm.lef has the outline and the 183 pins of tests/cases/abstract_1.0.txt

The project checks gave::

    core_clk: 14429 pins, insertion delay max 307.5 ps, mean 278.0 ps, min 193.9 ps (limit 350 ps)
    ctl_clk: 412 pins, insertion delay max 284.4 ps, mean 282.7 ps, min 281.7 ps (limit 350 ps)
    thresholds: 2.43% SLVT, 15.75% LVT, 81.82% RVT
    core_clk: 14429 pins, insertion delay max 298.8 ps, mean 271.4 ps, min 189.9 ps (limit 350 ps)
    ctl_clk: 412 pins, insertion delay max 281.0 ps, mean 279.5 ps, min 278.7 ps (limit 350 ps)

The last two lines are the check's own extraction. The clocks have 70 and 4 pins more than in 1.1,
the spare flops. The earliest ``core_clk`` sinks are again the SRAM clock pins, now 26 ps earlier
(193.9 ps on sign-off's parasitics).

The clock skew is the spread of the clock arrival over the registers' clock pins at SS in
sign-off's ``func`` timing tables (``sink`` rows of ``timing/func/SS/sta.tsv``), which gives
sign-off's ``clock_skew_ns`` figure for ``core_clk`` in both runs. The scan enable figures are the
worst of its 14,899 ends in the ``shift`` tables of the whole run (``slack`` rows that start at
``scan_en``): setup +5.053 ns at SS at the test enable of ``u_fs_ram.u_cg``, hold +16.0 ps at FF
and +53.2 ps at SS at the SE pin of ``u_engine.u_lms.product_iq[22]``. Run `scan_enable_1.2
<scan_enable_1.2.rst>`_ read the same from the partial run.

SLVT cells
----------

The SLVT share went from 0.58% to 2.43% (451 to 1,928 cells), and the SLVT cells leak 0.118 mW at SS
against 0.027 mW in 1.1. The rise comes from setup repair at the detailed placement stage, which
left 2,411 SLVT cells in 1.2 against 497 in 1.1 (counted in the stage DEFs). Both start its repair
at -78 ps, and the first pass resized 4,281 cells to +77.8 ps in 1.2 against 3,382 cells to
+49.0 ps in 1.1 (from the stage logs). In 1.1 the clock-tree stage then brought the count down to
300, while in 1.2 it stayed at 2,411 up to the leakage stage, which left 1,928. Run `slvt_rise_1.2
<slvt_rise_1.2.rst>`_ traced why the repair went further in 1.2: the same global placement without
the spare modules repeats the repair of 1.1 to the cell (3,382 cells to +49.0 ps, 497 SLVT cells),
and with them the repair ends at +85.3 ps, so that the tree stage's repair finds nothing to do. The share stays far below the 28% limit, but the SLVT cells now
cost more leakage than the spares.

Hold buffers
------------

Each buffer named ``hold*`` was followed forward to the endpoints it feeds, as for 1.1.

==============  =======  ========  ======  =========  ==========================
endpoint class  buffers  area_um2  share   endpoints  endpoint pins (buffers)
==============  =======  ========  ======  =========  ==========================
scan input          568      38.1   70.8%        548  SI 568
SRAM pin              0       0.0    0.0%          0
register data       234      18.1   29.2%        204  D 232, SE 2
output port           0       0.0    0.0%          0
mixed                 0       0.0    0.0%          0
all                 802      56.2  100.0%        752
==============  =======  ========  ======  =========  ==========================

============  =======  ========  ==========  =============  ===============
first in      buffers  area_um2  scan input  register data  1.1, all
============  =======  ========  ==========  =============  ===============
7_clock_tree      361      28.7         170            191              324
8_route            46       3.9          38              8              166
9_eco             395      23.6         360             35               85
all               802      56.2         568            234              575
============  =======  ========  ==========  =============  ===============

The ECO stage adds 310 buffers more than in 1.1, most of them at scan inputs, because it now repairs
to 10 ps instead of 5 ps. Two of them serve SE pins, from its repair under the shift SDC. The hold
buffers are 0.4% of the cell area, as in 1.1. With each class's buffers taken out and the joined
nets estimated from the placement:

=============  ======  =========  ==========  ===========  =============  ==============  =======
class          corner  endpoints  worst with  median with  worst without  median without  below 0
=============  ======  =========  ==========  ===========  =============  ==============  =======
scan input     SS            548        42.4         82.5          -24.0            45.5        9
scan input     FF            548        12.8         27.5          -33.6            10.1       67
register data  SS            204        53.5         94.1          -31.5            51.5       19
register data  FF            204         9.3         26.6          -32.9             7.8       86
=============  ======  =========  ==========  ===========  =============  ==============  =======

============  =======  =======  ============  =========  ==========  =========
first in      buffers  fail SS  fail FF only  FF 0-5 ps  FF 5-15 ps  FF 15 ps+
============  =======  =======  ============  =========  ==========  =========
7_clock_tree      361       47           132         65         107         10
8_route            46        0             1          2          34          9
9_eco             395        2             3         14         245        131
============  =======  =======  ============  =========  ==========  =========

Of the ECO's 395 buffers, 245 serve ends that read 5 to 15 ps at FF without them, by this count,
where the 10 ps target can ask for them, and 131 ends of 15 ps or more. The estimates of the joined nets read up to
50.8 ps high at single ends (34.6 ps at FF), as in 1.1. With nothing removed and ``scan_en`` free,
the sessions give +27.16 ps at SS and +9.65 ps at FF besides the SE pins (sign-off: +27.165 and
+9.602 ps), and the SE pins read +9.33 ps at FF under the functional SDC with the case lifted.

Repair buffers by stage
~~~~~~~~~~~~~~~~~~~~~~~

==============  ==========  ====  =========  ===========  ========  =====
first in        clock tree  hold  load_slew  port buffer  rebuffer  other
==============  ==========  ====  =========  ===========  ========  =====
1_floorplan                                                         71402
4_global_place                                                4574
5_scan_stitch                                                        1406
6_detail_place                            5          178               15
7_clock_tree           895   361
8_route                       46
9_eco                        395
final                  895   802          5          178      4574  72823
==============  ==========  ====  =========  ===========  ========  =====

The stage table reads the stage DEFs it knows, which do not include ``4_spares``, so the 1,406
spare cells count as first found in ``5_scan_stitch``. All rebuffer cells now come from global
placement (4,212 there and 48 in the clock-tree stage in 1.1). The leakage stage swapped 65,150
cells to a twin of another threshold, and took none out.

Power by group
--------------

=====================  ======  ========  =========  =======  ======  ======
group                  cells   internal  switching  leakage  total   share
=====================  ======  ========  =========  =======  ======  ======
SRAMs                       6     0.351      0.012    0.773   1.137    8.1%
clock trees              1037     1.523      2.341    0.004   3.869   27.6%
registers               14835     6.596      0.220    0.013   6.830   48.7%
logic                   57676     0.719      0.979    0.028   1.725   12.3%
hold buffers              802     0.003      0.002    0.000   0.004    0.0%
repair buffers           4579     0.065      0.384    0.005   0.453    3.2%
ties and port buffers     342     0.001      0.004    0.000   0.006    0.0%
taps and fill          112181     0.000      0.000    0.000   0.000    0.0%
computed               191458     9.259      3.942    0.824  14.024  100.0%
fixed SRAM figure                                            16.000
power_mw                                                     30.024
=====================  ======  ========  =========  =======  ======  ======

The spares sit in three groups: the 74 flops in the registers (0.088 mW, listed as ``(top)`` in the
clock gating table, since they belong to no module), the 1,184 gates in the logic (0.001 mW) and
the 148 tie cells among the ties (nothing). ``make recovery-sram`` gave the SRAM use and SRAM power
tables of 1.1 again (BENCH PASS, 42,357 cycles). Among the ungated registers, those that change less
than once in a thousand cycles now count 2,124 bits against 2,050, the difference being the spare
flops.

=====================  ======  ======  ======  ============  ======  ======
group (SS, mW)         L       SL      R       no threshold  total   share
=====================  ======  ======  ======  ============  ======  ======
SRAMs                                                0.7734  0.7734   66.3%
clock trees            0.0316                                0.0316    2.7%
registers              0.0465  0.0242  0.0473                0.1179   10.1%
logic                  0.0725  0.0809  0.0574                0.2109   18.1%
hold buffers           0.0001          0.0003                0.0004    0.0%
repair buffers         0.0148  0.0124  0.0053                0.0325    2.8%
ties and port buffers  0.0000          0.0002                0.0002    0.0%
all                    0.1655  0.1175  0.1105        0.7734  1.1670  100.0%
cells                   12485    1928   64858             6   79277
=====================  ======  ======  ======  ============  ======  ======

Checks of the scripts
---------------------

``make recovery-fails`` failed both tables on the 1.2 run, each on its own fault::

    scripts/recovery/power_groups.py: FAIL, the power table has no row for 1 of the 191458 instances of build/r12/flow/final/bdm.def, such as ['hold6510']
    scripts/recovery/sram_power.py: FAIL, u_fs_ram: the clock and single-bit pins give 0.173429 mW, sign-off 0.175163 mW

Not checked
-----------

* The release run with the bars (``--release``) was not part of these figures.
* Power, the SRAM figures and IR drop are estimates, on the SRAMs' typical-only views and the
  fixed SRAM figures, and power is sign-off's model on the one workload.
* The hold slacks without buffers rest on placement estimates of the joined nets.
* The cause of the moves in the ``axil_*`` and ``scan_*`` output slack was not traced. The SLVT
  rise was traced later to the spares (``slvt_rise_1.2``).
* The switching power of the leaf wires to the spare flops' clock pins is in the clock trees and
  was not split out.
