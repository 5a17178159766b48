Spare cells of the release 1.2 layout
=====================================

Release 1.2 carries 74 spare modules in the base layers, each of sixteen gates, one flop and two tie
cells, placed by the stage ``4_spares`` as the specification describes. This record lists them as
they stand in the layout of f26e5f7 (final DEF md5 cfef9df5466c44c3cf885667f38e9953) and gives
their cost. We copied that build folder into this worktree, where every stage stamp matched its
inputs, so nothing was built again, and ran::

    make spares-table SPARES_SPEF=<so-12d>/parasitics/SS.spef THREADS=3
    make leakage
    make picture-units RF_THREADS=3 THREADS=3

The parasitics are those of the partial sign-off ``so-12d`` (slack and electrical), which read the
same DEF. They equal those of the whole sign-off run of the layout but for the date in the header.
The table took 14 s, and the picture is ``runs/floorplan_1.2.png`` (656 by 352 pixels, 30 colours),
with each spare module drawn as a black square.

.. image:: floorplan_1.2.png

By unit and by kind
-------------------

=============  =======  =====  =====  ====  ========
unit           modules  gates  flops  ties  area_um2
=============  =======  =====  =====  ====  ========
cfg                  4     64      4     8      8.16
dec_out              4     64      4     8      8.16
engine               4     64      4     8      8.16
lag_bank             4     64      4     8      8.16
lane_sum             4     64      4     8      8.16
lanes                8    128      8    16     16.33
lms                  4     64      4     8      8.16
loop                 4     64      4     8      8.16
ram_arb              6     96      6    12     12.25
reader               4     64      4     8      8.16
regfile              4     64      4     8      8.16
sched                8    128      8    16     16.33
tap_banks            5     80      5    10     10.21
window               4     64      4     8      8.16
writer               7    112      7    14     14.29
total               74  1,184     74   148    151.05
=============  =======  =====  =====  ====  ========

Every unit has four modules or more, and the lanes and the scheduler have eight. Each kind of cell
stands once in every module, 74 times in all, and every spare cell is LVT after the leakage
recovery stage:

========  =====================  =====
kind      cell                   count
========  =====================  =====
inv0      INVx1_ASAP7_75t_L         74
inv1      INVx1_ASAP7_75t_L         74
buf       BUFx2_ASAP7_75t_L         74
nand2_0   NAND2x1_ASAP7_75t_L       74
nand2_1   NAND2x1_ASAP7_75t_L       74
nor2_0    NOR2x1_ASAP7_75t_L        74
nor2_1    NOR2x1_ASAP7_75t_L        74
and2      AND2x2_ASAP7_75t_L        74
or2       OR2x2_ASAP7_75t_L         74
aoi21     AOI21x1_ASAP7_75t_L       74
oai21     OAI21x1_ASAP7_75t_L       74
aoi22     AOI22x1_ASAP7_75t_L       74
oai22     OAI22x1_ASAP7_75t_L       74
ao22      AO22x1_ASAP7_75t_L        74
xor2      XOR2x2_ASAP7_75t_L        74
nand3     NAND3x1_ASAP7_75t_L       74
dff       DFFHQNx1_ASAP7_75t_L      74
tielo     TIELOx1_ASAP7_75t_L       74
tiehi     TIEHIx1_ASAP7_75t_L       74
========  =====================  =====

Reach
-----

The table measures from every register of the units (SRAMs and reset synchronizers aside) to the
centre of the nearest module::

    registers 14757: nearest module at most 19.1 um (99% within 16.2 um), nearest module of the own unit at most 88.9 um

So every register has a module within the 20 um that the placement aims at. The nearest module of
a register's own unit can be much farther, because a module belongs to the unit with most registers
around it. A one-off count on the final DEF, with the unit names of ``scripts/units.tcl`` and the
same module centres, gives the worst case of each unit. It reproduces the 14,757 registers and both
figures above:

===========  =========  ==============  ============
unit         registers  own module, um  beyond 20 um
===========  =========  ==============  ============
writer           2,934            88.9            85
lanes            1,656            47.0           120
engine             565            40.0            84
sched            2,950            31.9            41
other units      6,652    29.5 or less           178
===========  =========  ==============  ============

A fix at such a register uses the module of the neighbouring unit, which is at most 19.1 um away.
The units only name the modules, and nothing in the layout ties a module to its unit.

Clock leaves
------------

Each spare flop takes its clock from a leaf of the tree with its neighbours. The table lists the
leaf driver of every spare flop, the arrival at its clock pin and the mean arrival at the other
sinks of the leaf, at SS on sign-off's parasitics. A count of the leaves' sinks in the final DEF
adds which of them hold functional registers.

========================================  =====================================
Figure                                    Spare flops
========================================  =====================================
flops, on ``core_clk``, on ``ctl_clk``    74, 70, 4
leaves that carry a spare flop            54
leaf shared with functional registers     68 flops (7 to 29 registers a leaf)
leaf of spare flops only                  6 flops on two leaves
clock arrival at SS                       264.6 to 294.2 ps
arrival against the leaf's mean           at most 2.7 ps, median 0.35 ps
========================================  =====================================

The two leaves without functional registers are ``clkbuf_leaf_150_core_clk`` (two flops of the
lanes at 285.9 and 286.0 ps) and ``clkbuf_leaf_182_core_clk`` (two flops of the lag bank and two of
the lanes, 282.4 to 283.1 ps). Their arrivals lie within the spread of the other leaves in the
table, so a fix flop on them talks to its neighbours across the skew of the tree, as any register
on another leaf does. Of the 68 flops that share a leaf, 63 arrive within 1 ps of the leaf's mean.

Cost
----

=======================================  ==============  ============  =====
Figure                                   Spares          Block         Share
=======================================  ==============  ============  =====
Cells (placed, without taps and fill)    1,406           79,271        1.8%
Cell area                                151.05 um2      12,501.5 um2  1.2%
Hold buffers on a spare cell's nets      0               802           0%
Leakage at SS, ``make leakage``          0.0106 mW       1.167 mW      0.9%
Leakage at TT, ``make leakage``          0.0012 mW       0.818 mW      0.1%
Power at TT on the workload, sign-off    0.089 mW        30.02 mW      0.3%
=======================================  ==============  ============  =====

The block's cells, area and power are the figures of the whole sign-off run of the layout, and its
hold buffers the row of ``make rf-report`` (run `rf_f26e5f7 <rf_f26e5f7.rst>`_). No net of the
final DEF joins a hold buffer to a spare cell, as expected of cells whose inputs are tied to their
module's ``TIELOx1``.
``make leakage`` gave::

    leakage slow 1.167 mW
    leakage slow SRAM 0.773 mW in 6 cells
    leakage slow SLVT 0.118 mW in 1928 cells
    leakage slow LVT  0.166 mW in 12485 cells
    leakage slow RVT  0.111 mW in 64858 cells
    leakage slow spares 0.0106 mW in 1406 cells, counted above by threshold
    leakage typical 0.818 mW

The power at TT is the sum of the spares' rows in the instance table of the whole sign-off run of
the same layout (``power/instances.tsv``, on the workload activity). Of the 88.9 uW, 87.6 uW is
the internal power of the 74 flops, whose clock pins toggle every cycle (1.18 uW each), and
1.2 uW leakage, 1.07 uW of it in the gates. The tie cells draw nothing in the table. The switching power of
the leaf wires to the spare flops' clock pins is charged to the clock tree and was not split out.
Against the 14.02 mW that sign-off computes without the fixed SRAM figures, the spares take 0.6%.

The stages from detailed placement on warn in each repair that the 74 ``TIELOx1`` outputs hold too
many pins to be repaired. That is intended. Each ``TIELOx1`` holds every input of its module, and
the gates are dont_touch, so repair may neither split the tie net nor buffer it.

The table stops with a failure on a layout without spares. On the final database of release 1.1,
copied into this build and kept from being remade (``make spares-table BUILD=build/r11flow -o
build/r11flow/final/bdm.odb``), it gave::

    spares_table: FAIL, no spare cells in build/r11flow/final/bdm.odb

Not checked
-----------

* The clock arrivals come from sign-off's SS parasitics in a flow session, at one corner. The
  leaves at FF were not read.
* The reach counts distance to the module's centre, not the wire that a metal fix would need.
* No metal fix was tried on the spares, and no fix flop was timed against its neighbours.
