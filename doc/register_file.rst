Register file
=============

The engine's register file (``u_engine.u_regfile``, ``rtl/bdm_regfile.sv``) holds
24 entries of 24 bits, a complex pair of 12-bit values each, with eight read
ports and four write ports. Each entry is a row of flops behind its own clock
gate, which opens only on a write to it. A read port registers its address and
returns the addressed entry in the next cycle through a 24-way mux straight
from the entry flops, so the mux output is caught by the users' own registers,
not by flops of the file.

.. list-table:: Read ports and the registers that capture them
   :header-rows: 1

   * - Port
     - User
     - Capturing registers
   * - R0 to R3
     - lane 0 to 3 operand
     - ``g_lane[n].u_lane.sample_i``, ``sample_q`` (13 bits each)
   * - R4
     - LMS regressor
     - ``u_lms.regressor_i``, ``regressor_q``
   * - R5
     - broadcast tap of the four lanes, start sample
     - ``g_lane[n].u_lane.tap_i``, ``tap_q``, ``u_lane_sum.sample``
   * - R6
     - loop noise operand
     - ``u_loop.noise_i``, ``noise_q``
   * - R7
     - end sequence
     - ``u_end.saved_noise``

The register names are those of the RTL, found by the timer as the endpoints
of the paths that start at each port's ``address`` register. The run and the
make target behind every figure below are listed at the end.

Size
----

In release 1.2 the file has 4,080 cells at synthesis and 4,075 in the routed
layout, about one cell in nineteen of the block. It is not the largest unit.
The lanes and the scheduler are each more than three times its size. In
release 1.0 the hold repair buffers alone outnumbered it 2.8 to one, and in
1.2 they are 802. The RTL of 1.2 is that of 1.1, and so is its synthesized
netlist, byte for byte.

.. list-table:: Register file against the block
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Share of cells
     - Share of cell area
   * - Synthesis, RTL of 17320c3 and f26e5f7
     - 4,080 of 71,790
     - 575.1
     - 5.7%
     - 5.4% (3.3% with SRAMs)
   * - Routed layout of release 1.2 (f26e5f7)
     - 4,075 of 79,277
     - 629.7
     - 5.1%
     - 5.0% (3.2% with SRAMs)
   * - Routed layout of release 1.1 (17320c3)
     - 4,071 of 77,256
     - 630.4
     - 5.3%
     - 5.1% (3.2% with SRAMs)
   * - Routed layout of release 1.0 (61045eb)
     - 4,114 of 89,078
     - 630.0
     - 4.6%
     - 4.8% (3.1% with SRAMs)
   * - The file synthesized on its own
     - 5,642
     - 796.9
     - (7.9% of 71,790)
     -

Cells counted in the routed layout exclude taps, fill and decaps. Areas are
the cells' footprints in the LEF, which sum to 17,665.6 um2 for the
synthesized netlist, where synthesis counts 17,522.9 um2 from the Liberty
areas. The routed layout's register file is 54.6 um2 larger than its
synthesized netlist, mostly because every one of its 624 flops becomes a scan
flop. The spare cells of 1.2 count in a row of their own, not in the units
around them.

The count depends on how unnamed logic is attributed (see below). Attributed by
the units its output reaches first, the file has 3,133 cells in the routed
layout of 1.2, and with the repair buffers that drive it, 4,162. Synthesized on
its own, with nothing around it to prune unused mux inputs or to absorb its
last gates, it has 5,642 cells. So the file holds between 4% and 8% of the
block's cells by any of these counts.

Against the estimate
--------------------

The requirements estimated the block at about 50,000 cells and took the register
file to hold the largest share of them. The RTL of release 1.0 has 73,066 cells
at synthesis, and that of 1.1 and 1.2, with the scheduler queues and the SRAM
clocks gated, 71,790. The file holds 5.7% of them, the sixth unit by size. Most of
the extra cells sit in the lanes (14,399) and the scheduler (13,280), with the
writer (8,246) and the lag and tap banks (5,372 and 4,780) next. These five
units hold 64% of the block. The specification's figures agree with this
count: the writer and scheduler have 21,526 cells (about 21,500 in the
specification) and the whole engine, register file, loop, lag bank and control
included, has 41,459 (about 42,000).

Read-port timing
----------------

We time the routed database on wires extracted with the kit's rules, one corner
per session, with propagated clocks and the functional constraints. Each port's
figure is the worst slack from its ``address`` register through the read mux to
a data pin of a user's register. Paths into scan inputs and the address
register's own hold loop are left out. The second figure of each corner starts
at the entry flops and ends at the same registers.

.. list-table:: Worst slack of each read port, routed layout of release 1.2 (ps)
   :header-rows: 1

   * - Port
     - Setup at SS, from the address
     - Setup at SS, from the entries
     - Hold at FF, from the address
     - Hold at FF, from the entries
     - Setup at SS from the address, release 1.1
   * - R0
     - 32.2
     - 66.4
     - 112.0
     - 78.6
     - 33.9
   * - R1
     - 32.1
     - 218.0
     - 100.2
     - 64.7
     - 30.9
   * - R2
     - 42.0
     - 192.3
     - 125.5
     - 63.4
     - 30.0
   * - R3
     - 38.3
     - 138.0
     - 114.0
     - 68.1
     - 36.8
   * - R4
     - 184.4
     - 379.1
     - 104.3
     - 61.1
     - 101.4
   * - R5
     - 32.6
     - 97.0
     - 111.4
     - 68.7
     - 32.8
   * - R6
     - 117.6
     - 455.8
     - 115.1
     - 59.7
     - 140.4
   * - R7
     - 47.7
     - 373.3
     - 102.7
     - 73.2
     - 32.3

Every port meets setup at SS and hold at FF. The leakage recovery stage moves
cells with setup slack to spare to RVT until paths come down to a bar on the
flow's extraction, +30 ps in 1.1 and +32 ps since 1.2, and it takes the read
ports there as well. R0, R1 and R5 lie within 1 ps of the bar, and R1 at
+32.1 ps is the block's worst path in the same session, where release 1.0 had
+88.6 ps at R0. In the whole sign-off of the same layout (run
``cells_power_1.2``) the block's worst setup path at SS is +37.4 ps, from the
LMS update into a tap bank. Sign-off reports only the worst path, so it gives
no figure for the read ports.

In release 1.0 the lane ports R0 to R3 were the tightest, because the lane
negates the imaginary part of a conjugated operand before its register. In the
worst R1 path of 1.2 the address decode runs through RVT OR gates with fan-outs
of 12 to 27, and the lane register behind the lane's clock gate is clocked
56.8 ps before the address register, which the path pays as well (40.7 ps on
the worst path of 1.1). Hold is tightest at R1 from the address (+100.2 ps)
and at R6 from the entries (+59.7 ps), against +10.0 ps for the whole block.

Cells by unit
-------------

.. list-table:: Cells and area by unit, RTL and routed layout of release 1.2 (f26e5f7), and the routed layout of release 1.1
   :header-rows: 1

   * - Unit
     - Synthesis cells
     - Layout cells
     - Layout area (um2)
     - Share of layout cells
     - Layout cells, release 1.1
   * - Register file (``u_engine.u_regfile``)
     - 4,080
     - 4,075
     - 629.7
     - 5.1%
     - 4,071
   * - Lanes (``u_engine.g_lane``)
     - 14,399
     - 14,318
     - 2,122.5
     - 18.1%
     - 14,307
   * - Lane sum
     - 1,580
     - 1,579
     - 238.0
     - 2.0%
     - 1,579
   * - LMS update path
     - 3,605
     - 3,574
     - 495.2
     - 4.5%
     - 3,526
   * - Loop (predictor and slicer)
     - 3,933
     - 3,919
     - 607.6
     - 4.9%
     - 3,924
   * - Lag bank
     - 5,372
     - 5,366
     - 880.6
     - 6.8%
     - 5,368
   * - Tap banks
     - 4,780
     - 4,780
     - 909.4
     - 6.0%
     - 4,780
   * - Engine control (slot, start and end sequences, other engine registers)
     - 3,710
     - 3,668
     - 536.4
     - 4.6%
     - 3,659
   * - Writer
     - 8,246
     - 8,205
     - 1,642.1
     - 10.3%
     - 8,200
   * - Scheduler
     - 13,280
     - 13,221
     - 2,129.2
     - 16.7%
     - 13,216
   * - Reader
     - 1,628
     - 1,627
     - 274.4
     - 2.1%
     - 1,625
   * - RAM arbiter
     - 2,616
     - 2,593
     - 614.9
     - 3.3%
     - 2,589
   * - Window
     - 637
     - 636
     - 105.5
     - 0.8%
     - 636
   * - Configuration
     - 1,352
     - 1,344
     - 233.3
     - 1.7%
     - 1,344
   * - Decision output
     - 434
     - 434
     - 87.2
     - 0.5%
     - 434
   * - Reset synchronizers and their reset fan-out
     - 141
     - 113
     - 10.5
     - 0.1%
     - 114
   * - SRAMs, with their clock gates
     - 12
     - 12
     - 7,024.2
     - 0.0%
     - 12
   * - Logic shared by several units
     - 1,985
     - 1,953
     - 210.5
     - 2.5%
     - 1,953
   * - Spare cells
     -
     - 1,406
     - 151.0
     - 1.8%
     -
   * - Clock trees
     -
     - 895
     - 164.8
     - 1.1%
     - 903
   * - Hold repair buffers
     -
     - 802
     - 56.2
     - 1.0%
     - 575
   * - Timing repair buffers and inverters
     -
     - 4,574
     - 386.6
     - 5.8%
     - 4,260
   * - Slew and load repair buffers
     -
     - 5
     - 0.9
     - 0.0%
     - 4
   * - Port buffers
     -
     - 178
     - 13.1
     - 0.2%
     - 177
   * - Total
     - 71,790
     - 79,277
     - 19,523.9
     - 100%
     - 77,256
   * - Taps, fill and decaps (not in the total)
     -
     - 112,181
     - 13,634.5
     -
     - 112,028

The routed layout has 7,487 cells more than the synthesized netlist, against
5,466 in release 1.1 and 16,012 in release 1.0. Of the 2,021 cells that 1.2
adds to 1.1, 1,406 are spare cells, 227 hold buffers (the ECO stage now repairs
hold to 10 ps, and once more under the shift SDC) and 314 timing repair cells.
Taken by the unit of the cells they drive, most repair buffers go to the lanes
(927), the scheduler (765) and the writer (674), and 1,042 drive cells of more
than one unit. At synthesis the tap banks have 931 cells fewer than in 1.0 and
the decision output 96 fewer, although their RTL did not change. We did not
trace these to a cause.

How cells are attributed
------------------------

Synthesis flattens the block. Registers, clock gates, SRAMs and a few
instantiated cells keep their hierarchical names (such as
``u_engine.u_regfile.g_entry[3].value[7]``), which give their unit directly.
About four cells in five are unnamed gates, and the layout adds buffers named
after the step that made them. The rules are these:

* A named cell belongs to the unit of its name, by the first matching prefix in
  ``scripts/units.tcl``. The SRAMs' clock gates carry the names of the SRAM
  wrappers and count with the SRAMs.
* An unnamed gate, or a gate that the layout's restructuring remapped, belongs to
  the one unit whose named cells feed its input cone. If registers of several
  units feed it, it belongs to the one unit whose named cells its output cone
  reaches. If both cones touch several units, it counts as shared logic. Cones
  are traced through unnamed gates and repair buffers, and stop at named cells.
  SRAMs, ports and clock trees add no unit.
* Cells the layout adds (clock tree, hold, timing, slew and port buffers) are
  rows of their own. For comparison they are also attributed to the one unit
  their output cone reaches.
* Spare cells (``spare_*``) are a row of their own and are never attributed
  to a unit, since their inputs are tied and they drive nothing.
* Taps, fill and decaps are counted apart and left out of the totals.

Because the read mux is fed only by the file's own flops, it stays in the file,
and so does the write logic, which feeds only the file. A gate that joins the
read data with another unit's signal before a user's register (the lane's
operand select, for instance) goes to the user.

Register-file size
------------------

``RF_ENTRIES`` can be set from 24 to 40. Each size was synthesized with the
same constraints and tool settings as the release netlist.

.. list-table:: Synthesis by register-file size, RTL of releases 1.1 and 1.2 (f26e5f7)
   :header-rows: 1

   * - ``RF_ENTRIES``
     - Cells
     - Registers
     - Area (um2, synthesis's figure, with SRAMs)
     - Register file cells
     - Register file share
   * - 24
     - 71,790
     - 14,761
     - 17,522.9
     - 4,080
     - 5.7%
   * - 32
     - 73,165
     - 14,953
     - 17,724.4
     - 5,047
     - 6.9%
   * - 40
     - 75,515
     - 15,145
     - 17,958.7
     - 6,352
     - 8.4%

Synthesis at 24 entries gives exactly the release netlist, and the three sizes
give the figures of 1.1 again. Each eight entries
add 192 registers, and the whole block grows by 1,375 cells from 24 to 32 and
by 2,350 from 32 to 40 entries. Even at 40 entries the file is a twelfth of the
block. With the RTL of release 1.0 the three sizes gave 73,066, 73,724 and
76,158 cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figures
     - Input
     - Command
   * - Cells by unit, layout
     - ``build/flow/final/bdm.odb`` of the release 1.2 layout of f26e5f7 (final
       DEF md5 cfef9df5466c44c3cf885667f38e9953)
     - ``make rf-report RF_THREADS=3 THREADS=3`` at f26e5f7
   * - Cells by unit, synthesis
     - ``build/flow/synth/bdm.v`` of the same build
     - ``make rf-report`` at f26e5f7
   * - Read-port slack
     - as the layout above
     - ``make rf-report`` (``make rf-ports``) at f26e5f7
   * - Register-file sizes
     - ``make synth RF_ENTRIES=N BUILD=build/rfN THREADS=3``
     - ``make rf-report`` (``make rf-sizes``) at f26e5f7
   * - The file on its own
     - ``rtl/bdm_regfile.sv`` with ``scripts/rf_alone.sdc``
     - ``make rf-report`` (``make rf-alone``) at f26e5f7
   * - Release 1.1 figures
     - the release 1.1 layout of 17320c3 (final DEF md5
       1a74999df15eccd7d0519e1fe61b780e)
     - ``make rf-report THREADS=4`` at 17320c3
   * - Release 1.0 figures
     - the release 1.0 layout, RTL frozen at 508f019
     - ``make rf-report`` at 61045eb
   * - Floorplan picture ``runs/floorplan_1.2.png``
     - the release 1.2 layout
     - ``make picture-units`` at f26e5f7

The 1.2 run is recorded in ``runs/rf_f26e5f7.rst``, with its figures against
those of release 1.1 (``runs/rf_17320c3.rst``), which compares 1.1 with 1.0.
The block's worst slack in the same sessions is the leakage recovery stage's
own figure, +32.1 ps setup at SS and +10.0 ps hold at FF. The floorplan picture
is made from the cell map of the layout count, with each repair buffer in the
colour of the unit that it drives and the spare modules in black.
