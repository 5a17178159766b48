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

The file has 4,126 cells at synthesis and 4,114 in the routed layout, about one
cell in twenty of the block. It is not the largest unit. The lanes and the
scheduler are each more than three times its size, and in the routed layout the
hold repair buffers alone outnumber it 2.8 to one.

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
   * - Routed layout of 61045eb, RTL of 508f019
     - 4,114 of 89,078
     - 630.0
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
layout's register file is 54.3 um2 larger than its synthesized netlist, mostly
because every one of its 624 flops becomes a scan flop (45.5 um2).

The count depends on how unnamed logic is attributed (see below). Attributed by
the units its output reaches first, the file has 3,118 cells in the routed
layout, and with the repair buffers that drive it, 4,367. Synthesized on its own,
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

.. list-table:: Worst slack of each read port, routed layout of 61045eb (ps)
   :header-rows: 1

   * - Port
     - Setup at SS, from the address
     - Setup at SS, from the entries
     - Hold at FF, from the address
     - Hold at FF, from the entries
   * - R0
     - 88.6
     - 286.7
     - 105.9
     - 57.8
   * - R1
     - 99.4
     - 288.1
     - 99.5
     - 72.9
   * - R2
     - 92.9
     - 279.4
     - 107.4
     - 59.0
   * - R3
     - 122.5
     - 270.3
     - 111.1
     - 76.8
   * - R4
     - 341.2
     - 585.7
     - 79.2
     - 61.9
   * - R5
     - 140.2
     - 332.4
     - 93.9
     - 71.8
   * - R6
     - 324.7
     - 530.3
     - 79.6
     - 57.0
   * - R7
     - 254.5
     - 540.9
     - 102.6
     - 67.2

Every port meets setup at SS and hold at FF. The lane ports R0 to R3 are the
tightest, with R0 the worst at +88.6 ps, well above the block's worst setup
slack of +38.4 ps after the ECO, so the file does not limit the clock. Their
paths are long because the lane negates the imaginary part of a conjugated
operand before its register. In the worst R0 path the clock-to-output, the
address decode and the mux take about 530 ps, and the last 310 ps are a chain
of OR gates closed by an XNOR, which fits that negation. The
R4, R6 and R7 users register the entry as it comes and have 254 ps or more to
spare. Hold is tightest at R4 and R6, with +79.2 and +79.6 ps from the address,
against +14.0 ps for the whole block.

Cells by unit
-------------

.. list-table:: Cells and area by unit, RTL of 508f019, routed layout of 61045eb
   :header-rows: 1

   * - Unit
     - Synthesis cells
     - Layout cells
     - Layout area (um2)
     - Share of layout cells
   * - Register file (``u_engine.u_regfile``)
     - 4,126
     - 4,114
     - 630.0
     - 4.6%
   * - Lanes (``u_engine.g_lane``)
     - 14,437
     - 14,313
     - 2,113.0
     - 16.1%
   * - Lane sum
     - 1,641
     - 1,634
     - 239.7
     - 1.8%
   * - LMS update path
     - 3,475
     - 3,443
     - 480.9
     - 3.9%
   * - Loop (predictor and slicer)
     - 3,938
     - 3,920
     - 610.0
     - 4.4%
   * - Lag bank
     - 5,398
     - 5,375
     - 880.3
     - 6.0%
   * - Tap banks
     - 5,711
     - 5,706
     - 938.3
     - 6.4%
   * - Engine control (slot, start and end sequences, other engine registers)
     - 3,690
     - 3,621
     - 528.4
     - 4.1%
   * - Writer
     - 8,343
     - 8,281
     - 1,650.8
     - 9.3%
   * - Scheduler
     - 13,281
     - 13,219
     - 2,132.2
     - 14.8%
   * - Reader
     - 1,687
     - 1,676
     - 276.5
     - 1.9%
   * - RAM arbiter
     - 2,599
     - 2,579
     - 610.7
     - 2.9%
   * - Window
     - 641
     - 640
     - 105.3
     - 0.7%
   * - Configuration
     - 1,357
     - 1,341
     - 233.2
     - 1.5%
   * - Decision output
     - 530
     - 530
     - 88.1
     - 0.6%
   * - Reset synchronizers and their reset fan-out
     - 172
     - 112
     - 10.4
     - 0.1%
   * - SRAMs
     - 6
     - 6
     - 7,022.4
     - 0.0%
   * - Logic shared by several units
     - 2,034
     - 1,996
     - 213.7
     - 2.2%
   * - Clock trees
     -
     - 773
     - 159.0
     - 0.9%
   * - Hold repair buffers
     -
     - 11,446
     - 910.3
     - 12.8%
   * - Timing repair buffers and inverters
     -
     - 4,175
     - 333.5
     - 4.7%
   * - Slew and load repair buffers
     -
     - 2
     - 0.2
     - 0.0%
   * - Port buffers
     -
     - 176
     - 13.6
     - 0.2%
   * - Total
     - 73,066
     - 89,078
     - 20,180.6
     - 100%
   * - Taps, fill and decaps (not in the total)
     -
     - 114,070
     - 12,977.8
     -

The routed layout has 16,012 cells more than the synthesized netlist, and 11,446
of its cells are hold buffers. Taken by the unit of the cells they drive, most
repair buffers go to the writer (2,823), the scheduler (2,565), the lanes
(1,405) and the RAM arbiter (1,404), and 3,148 drive cells of more than one unit.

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
     - ``build/flow/final/bdm.odb`` of the release layout (flow of 61045eb with
       the pin order and fixed outline, RTL frozen at 508f019)
     - ``make rf-report`` at 61045eb
   * - Cells by unit, synthesis
     - ``build/flow/synth/bdm.v``, byte-identical to the frozen netlist of
       508f019
     - ``make rf-report`` at 61045eb
   * - Read-port slack
     - as the layout above
     - ``make rf-report`` (``make rf-ports``) at 61045eb
   * - Register-file sizes
     - ``make synth RF_ENTRIES=N BUILD=build/rfN THREADS=4``
     - ``make rf-report`` (``make rf-sizes``) at 61045eb
   * - The file on its own
     - ``rtl/bdm_regfile.sv`` with ``scripts/rf_alone.sdc``
     - ``make rf-report`` (``make rf-alone``) at 61045eb
   * - Floorplan picture ``runs/floorplan_61045eb.png``
     - as the layout above
     - ``make picture-units`` at 61045eb

The run is recorded in ``runs/rf_61045eb.rst``, with its figures against those
of the layout built before the pin order and fixed outline
(``runs/rf_d894077.rst``). The block's worst slack in the same sessions is the
ECO stage's own figure, +38.4 ps setup at SS and +14.0 ps hold at FF. The
picture is made from the cell map of the layout count, with each repair buffer
in the colour of the unit that it drives.
