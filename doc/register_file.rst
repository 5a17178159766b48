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

The file has 4,126 cells at synthesis and 4,107 in the routed layout, about one
cell in twenty of the block. It is not the largest unit. The lanes and the
scheduler are each more than three times its size, and in the routed layout the
hold repair buffers alone outnumber it almost three to one.

.. list-table:: Register file against the block
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Share of cells
     - Share of cell area
   * - Synthesis, RTL of 508f019
     - 4,126 of 73,066
     - 575.7
     - 5.6%
     - 5.4% (3.3% with SRAMs)
   * - Routed layout, RTL of 508f019
     - 4,107 of 89,033
     - 635.1
     - 4.6%
     - 4.8% (3.1% with SRAMs)
   * - The file synthesized on its own
     - 5,642
     - 796.9
     - (7.7% of 73,066)
     -

Cells counted in the routed layout exclude taps, fill and decaps. Areas are
the cells' footprints in the LEF, which sum to 17,705.1 um2 for the synthesized
netlist, where synthesis counts 17,562.4 um2 from the Liberty areas. The routed
layout's register file is 59.4 um2 larger than its synthesized netlist, mostly
because every one of its 624 flops becomes a scan flop (45.5 um2).

The count depends on how unnamed logic is attributed (see below). Attributed by
the units its output reaches first, the file has 3,117 cells in the routed
layout, and with the repair buffers that drive it, 4,329. Synthesized on its own,
with nothing around it to prune unused mux inputs or to absorb its last gates,
it has 5,642 cells. So the file holds between 3.5% and 8% of the block's cells
by any of these counts.

Against the estimate
--------------------

The requirements estimated the block at about 50,000 cells and took the register
file to hold the largest share of them. The frozen RTL has 73,066 cells at
synthesis, and the file holds 5.6% of them, the sixth unit by size. Most of the
extra cells sit in the lanes (14,437) and the scheduler (13,281), with the writer
(8,343) and the tap and lag banks (5,711 and 5,398) next. These five units hold
65% of the block. The specification's figures agree with this count: the writer
and scheduler have 21,624 cells (about 21,500 in the specification) and the
whole engine, register file, loop, lag bank and control included, has 42,416
(about 42,000).

Read-port timing
----------------

We time the routed database on wires extracted with the kit's rules, one corner
per session, with propagated clocks and the functional constraints. Each port's
figure is the worst slack from its ``address`` register through the read mux to
a data pin of a user's register. Paths into scan inputs and the address
register's own hold loop are left out. The second figure of each corner starts
at the entry flops and ends at the same registers.

.. list-table:: Worst slack of each read port, routed layout (ps)
   :header-rows: 1

   * - Port
     - Setup at SS, from the address
     - Setup at SS, from the entries
     - Hold at FF, from the address
     - Hold at FF, from the entries
   * - R0
     - 95.2
     - 259.2
     - 105.0
     - 56.3
   * - R1
     - 83.3
     - 226.8
     - 100.9
     - 66.4
   * - R2
     - 92.7
     - 246.4
     - 97.0
     - 63.3
   * - R3
     - 122.0
     - 273.7
     - 98.1
     - 57.7
   * - R4
     - 318.8
     - 491.8
     - 94.4
     - 59.4
   * - R5
     - 141.7
     - 328.7
     - 97.3
     - 71.2
   * - R6
     - 338.1
     - 597.8
     - 94.4
     - 56.8
   * - R7
     - 248.3
     - 533.7
     - 114.7
     - 75.5

Every port meets setup at SS and hold at FF. The lane ports R0 to R3 are the
tightest, with R1 the worst at +83.3 ps, well above the block's worst setup
slack of +43.5 ps after the ECO, so the file does not limit the clock. Their
paths are long because the lane negates the imaginary part of a conjugated
operand before its register. In the worst R1 path the clock-to-output, the
address decode and the mux take about 500 ps, and the last 340 ps are a chain
of AND gates, which fits the carry of that negation. The
R4, R6 and R7 users register the entry as it comes and have 248 ps or more to
spare.

Cells by unit
-------------

.. list-table:: Cells and area by unit, RTL of 508f019
   :header-rows: 1

   * - Unit
     - Synthesis cells
     - Layout cells
     - Layout area (um2)
     - Share of layout cells
   * - Register file (``u_engine.u_regfile``)
     - 4,126
     - 4,107
     - 635.1
     - 4.6%
   * - Lanes (``u_engine.g_lane``)
     - 14,437
     - 14,277
     - 2,126.5
     - 16.0%
   * - Lane sum
     - 1,641
     - 1,636
     - 240.9
     - 1.8%
   * - LMS update path
     - 3,475
     - 3,421
     - 483.1
     - 3.8%
   * - Loop (predictor and slicer)
     - 3,938
     - 3,921
     - 612.5
     - 4.4%
   * - Lag bank
     - 5,398
     - 5,369
     - 885.3
     - 6.0%
   * - Tap banks
     - 5,711
     - 5,707
     - 938.3
     - 6.4%
   * - Engine control (slot, start and end sequences, other engine registers)
     - 3,690
     - 3,627
     - 534.6
     - 4.1%
   * - Writer
     - 8,343
     - 8,286
     - 1,673.4
     - 9.3%
   * - Scheduler
     - 13,281
     - 13,208
     - 2,139.8
     - 14.8%
   * - Reader
     - 1,687
     - 1,674
     - 276.9
     - 1.9%
   * - RAM arbiter
     - 2,599
     - 2,578
     - 610.7
     - 2.9%
   * - Window
     - 641
     - 641
     - 105.2
     - 0.7%
   * - Configuration
     - 1,357
     - 1,338
     - 233.6
     - 1.5%
   * - Decision output
     - 530
     - 530
     - 88.2
     - 0.6%
   * - Reset synchronizers and their reset fan-out
     - 172
     - 113
     - 10.5
     - 0.1%
   * - SRAMs
     - 6
     - 6
     - 7,022.4
     - 0.0%
   * - Logic shared by several units
     - 2,034
     - 1,991
     - 215.4
     - 2.2%
   * - Clock trees
     -
     - 656
     - 121.7
     - 0.7%
   * - Hold repair buffers
     -
     - 11,816
     - 940.4
     - 13.3%
   * - Timing repair buffers and inverters
     -
     - 3,942
     - 336.0
     - 4.4%
   * - Slew and load repair buffers
     -
     - 12
     - 1.0
     - 0.0%
   * - Port buffers
     -
     - 177
     - 14.1
     - 0.2%
   * - Total
     - 73,066
     - 89,033
     - 20,245.6
     - 100%
   * - Taps, fill and decaps (not in the total)
     -
     - 112,189
     - 12,912.9
     -

The routed layout has 15,967 cells more than the synthesized netlist, and 11,816
of its cells are hold buffers. Taken by the unit of the cells they drive, most
repair buffers go to the writer (2,799), the scheduler (2,649), the RAM arbiter
(1,476) and the lanes (1,392), and 3,365 drive cells of more than one unit.

How cells are attributed
------------------------

Synthesis flattens the block. Registers, clock gates, SRAMs and a few
instantiated cells keep their hierarchical names (such as
``u_engine.u_regfile.g_entry[3].value[7]``), which give their unit directly.
About four cells in five are unnamed gates, and the layout adds buffers named
after the step that made them. The rules are these:

* A named cell belongs to the unit of its name, by the first matching prefix in
  ``scripts/units.tcl``.
* An unnamed gate, or a gate that the layout's restructuring remapped, belongs to
  the one unit whose named cells feed its input cone. If registers of several
  units feed it, it belongs to the one unit whose named cells its output cone
  reaches. If both cones touch several units, it counts as shared logic. Cones
  are traced through unnamed gates and repair buffers, and stop at named cells.
  SRAMs, ports and clock trees add no unit.
* Cells the layout adds (clock tree, hold, timing, slew and port buffers) are
  rows of their own. For comparison they are also attributed to the one unit
  their output cone reaches.
* Taps, fill and decaps are counted apart and left out of the totals.

Because the read mux is fed only by the file's own flops, it stays in the file,
and so does the write logic, which feeds only the file. A gate that joins the
read data with another unit's signal before a user's register (the lane's
operand select, for instance) goes to the user.

Register-file size
------------------

``RF_ENTRIES`` can be set from 24 to 40. Each size was synthesized with the
same constraints and tool settings as the frozen netlist.

.. list-table:: Synthesis by register-file size, RTL of 508f019
   :header-rows: 1

   * - ``RF_ENTRIES``
     - Cells
     - Registers
     - Area (um2, synthesis's figure, with SRAMs)
     - Register file cells
     - Register file share
   * - 24
     - 73,066
     - 14,761
     - 17,562.4
     - 4,126
     - 5.6%
   * - 32
     - 73,724
     - 14,953
     - 17,742.6
     - 5,039
     - 6.8%
   * - 40
     - 76,158
     - 15,145
     - 18,020.3
     - 6,386
     - 8.4%

Synthesis at 24 entries gives exactly the frozen netlist's count. Each eight
entries add 192 registers, and the whole block grows by 658 cells from 24 to 32
and by 2,434 from 32 to 40 entries. Even at 40 entries the file is a twelfth of
the block.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figures
     - Input
     - Command
   * - Cells by unit, layout
     - ``build/flow/final/bdm.odb`` from ``make final`` at f477024 (flow and RTL
       as at 5719288, RTL frozen at 508f019)
     - ``make rf-report`` at d894077
   * - Cells by unit, synthesis
     - frozen netlist of 508f019
     - ``make rf-report RF_NETLIST=/var/cache/bdm-frozen/bdm_508f019.v`` at
       d894077
   * - Read-port slack
     - as the layout above
     - ``make rf-report`` (``make rf-ports``) at d894077
   * - Register-file sizes
     - ``make synth RF_ENTRIES=N BUILD=build/rfN THREADS=4``
     - ``make rf-report`` (``make rf-sizes``) at d894077
   * - The file on its own
     - ``rtl/bdm_regfile.sv`` with ``scripts/rf_alone.sdc``
     - ``make rf-report`` (``make rf-alone``) at d894077
   * - Floorplan picture ``runs/floorplan_508f019.png``
     - as the layout above
     - ``make picture-units`` at 37afd3b

The output of the report is kept in ``runs/rf_d894077.rst``. The block's worst
slack in the same sessions, +43.5 ps setup at SS and +13.8 ps hold at FF, is the
ECO stage's own figure. The picture is made from the cell map of the layout
count, with each repair buffer in the colour of the unit that it drives.
