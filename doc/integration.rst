Integration notes
=================

Sandfly-BDM is one flat block of the receiver's upstream quarter. It sits
between the channelizer on its west side and the burst framer on its east side,
with the configuration fabric and the clock spine to its north.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``ctl_clk`` at 500 MHz. The chip's clock unit
divides ``ctl_clk`` from ``core_clk`` and must deliver the two edge-aligned,
because every path between them is timed as synchronous with 1 ns for the worst
edge pair. The block's trees are built from the north edge and balanced to each
other, with at most 350 ps of insertion delay to every flop and SRAM clock pin.
The channelizer and the framer run at that latency from the shared spine.

Clock insertion
---------------

The spine balances the block against its neighbours by the clock arrival at the block's registers.
The table gives the late arrival of the rising edge from each clock pin to the flops and to the
SRAM clock pins of the final layout, on extracted wires with the 5% late derate (run
`views_0810338 <../runs/views_0810338.rst>`_, on the layout of the RTL of 508f019).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - SS min (ps)
     - SS mean (ps)
     - SS max (ps)
     - FF min (ps)
     - FF mean (ps)
     - FF max (ps)
   * - ``core_clk``
     - flops
     - 14,359
     - 276.8
     - 289.8
     - 305.7
     - 163.3
     - 173.3
     - 183.3
   * - ``core_clk``
     - SRAMs
     - 6
     - 298.4 (estimate)
     - 299.9 (estimate)
     - 302.9 (estimate)
     - 177.4 (estimate)
     - 178.9 (estimate)
     - 180.0 (estimate)
   * - ``ctl_clk``
     - flops
     - 408
     - 308.8
     - 309.8
     - 311.1
     - 178.6
     - 179.9
     - 181.1

The SRAM figures are estimates because the SRAMs' clock pin loads come from their typical-only
views.

Port timing
-----------

Every input enters a register and every output leaves one (see `interface.rst <interface.rst>`_),
so each port group is budgeted as a share of one clock's period. A budget counts from the clock
arrival at the block's registers, where the spine also clocks the neighbours' registers. The chip's
logic outside the block takes the share in the last column, and the block keeps the rest of the
period. In functional mode the budgets are these:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - At the pin
     - Chip's logic outside
   * - ``smp_valid``, ``smp_data``
     - ``core_clk``
     - input arrives 400 ps after the clock
     - 400 ps from the neighbour's register to the pin
   * - ``dec_ready``
     - ``core_clk``
     - input arrives 450 ps after the clock, drives only the skid buffer's enables
     - 450 ps from the neighbour's register to the pin
   * - ``dec_valid``, ``dec_data``
     - ``core_clk``
     - output leaves 450 ps before the next clock
     - 450 ps from the pin to the neighbour's register, its setup included
   * - ``axil_*``
     - ``ctl_clk``
     - 1.0 ns in and out
     - 1.0 ns either way
   * - ``scan_in[0:6]``, ``scan_out[0:6]``, ``scan_mode``, ``scan_en``
     - ``core_clk``
     - 40% of the period in and out
     - 400 ps either way
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ctl_clk``
     - 40% of the period in and out
     - 800 ps either way
   * - ``core_rst_n``, ``ctl_rst_n``
     - none
     - at most 1 ns from the pin to the first synchronizer stage
     - any time, no hold relation to either clock

Shift mode gives every timed port 40% of its 10 ns period. The budgets assume that
``BUFx2_ASAP7_75t_L`` drives every input, that every output sees 4 fF (10 fF on the ``axil_*``
outputs), 30 ps of setup and 10 ps of hold uncertainty, and that an input may change from the clock
edge on (a minimum delay of 0) while an output must be held until then.

The slack of each group in functional mode follows, from the flat routed block with extracted wires
(flat) and from the Liberty models under the integration SDC (model), setup at SS and hold at FF
(run `views_0810338 <../runs/views_0810338.rst>`_). No port path starts or ends at an SRAM, so none
of these figures rests on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Setup, flat (ps)
     - Setup, model (ps)
     - Hold, flat (ps)
     - Hold, model (ps)
   * - ``smp_*``
     - in
     - 361.1
     - 361.4
     - 22.7
     - 22.8
   * - ``dec_*``
     - in
     - 206.6
     - 206.8
     - 19.2
     - 19.3
   * - ``dec_*``
     - out
     - 291.5
     - 304.1
     - 55.8
     - 52.6
   * - ``axil_*``
     - in
     - 787.6
     - 787.7
     - 16.1
     - 16.1
   * - ``axil_*``
     - out
     - 773.1
     - 766.9
     - 43.6
     - 40.3
   * - ``scan_*``
     - in
     - 286.7
     - 287.0
     - 20.6
     - 20.7
   * - ``scan_*``
     - out
     - 364.6
     - 376.1
     - 38.2
     - 43.6
   * - resets
     - in
     - 930.1
     - 1181.1 (not valid)
     - none
     - none

On the inputs the models agree with the flat block to 0.3 ps. On the outputs the models read from
6.2 ps worse to 12.6 ps better, for two causes. Their clock-to-output arcs lack the 5% derate of
the SDC they were written with (``dec_data[12]`` at SS takes 462.5 ps on the model and 485.3 ps flat, and
485.3 / 1.05 is 462.2), which flatters the model. The flat run credits the clock path that the
launching register shares with the budget's reference register (10.2 ps on that path, 30.9 ps on
``axil_rdata[7]``), which the model's virtual clock cannot, so this works against the model. Chip timing with the models should
therefore keep 15 ps of margin on the block's outputs. The reset bound is set with
``-ignore_clock_latency``, which the models cannot follow because their clock tree stays in the
capture time, so they read it by the insertion delay too kindly. Only the flat figure holds for the
resets.

Resets
------

Both resets are asynchronous, active low, and can be asserted alone. Each is
sampled by a synchronizer on its own clock for assertion and release alike, so
the clock must run while the reset is low, and a reset must be low at one
rising edge at least. A domain enters reset at the third rising edge of its
clock after its reset port is first sampled low, and leaves it at the third
rising edge after the port is sampled high. The chip must not present samples
in the first two core edges after ``core_rst_n`` rises, because they are lost.

A core reset abandons every burst in progress without a last or aborted word.
The framer, which is not reset with the core domain, treats a word with
``first`` set as the end of any unfinished burst of its channel and counts that
burst as aborted.

Firmware start-up
-----------------

The SRAMs are not cleared by a reset. After both resets, firmware writes the 24
taps of every channel through the filter-state window (for example ``w0`` = 1.0,
that is 8192, and every other tap 0), clears the lag words and word 14 through
``LAG_CLEAR`` or the lag window, sets ``MODULATION`` and ``MU``, and then sets
``ENABLE`` with the adaptation enables it wants. Taps of a channel are changed
only while that channel has no unfinished record, or with ``ENABLE`` clear and
``STATUS`` showing the engine idle.

Test
----

``scan_mode`` and ``scan_en`` must be low in functional operation. In shift
mode both clocks run at 100 MHz. The eight chains each stay inside one clock
domain.

Views
-----

``make views`` writes the hand-off views of the routed block to ``build/flow/views``, from the
final database of the layout flow (``build/flow/final/bdm.odb``). Each corner's model and
parasitics come from a timer session of its own, because with several corners loaded the fast model
took the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``bdm.gds``
     - the layout that sign-off judges
     - a copy of ``build/flow/final/bdm.gds``
   * - ``bdm.lef``
     - abstract with pins, and obstructions over every layer in use
     - ``write_abstract_lef -bloat_occupied_layers``, pins then put in the pin order
   * - ``bdm_SS.lib``, ``bdm_TT.lib``, ``bdm_FF.lib``
     - timing model at each corner
     - ``write_timing_model`` from the functional SDC without ``set_driving_cell``, pins then put in
       the pin order
   * - ``bdm.v``
     - final netlist
     - ``write_verilog``
   * - ``bdm_supplies.v``
     - final netlist with ``VDD`` and ``VSS``, for the chip's LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``bdm_SS.spef``, ``bdm_TT.spef``, ``bdm_FF.spef``
     - parasitics of every net
     - ``extract_parasitics`` in each corner's session
   * - ``bdm_func.sdc``, ``bdm_shift.sdc``
     - each mode's constraints as the chip reads them with the models
     - ``scripts/integration_sdc.py`` from ``constraints/``
   * - ``check.rst``
     - the model check's tables
     - ``scripts/compare_views.py``

The kit has one set of extraction rules, which sign-off also takes at every corner, so the three
SPEF files hold the same values (two nets differ in the last digit). The models are written in
functional mode only, and without the port drivers of the flow's SDC, because with them every arc
would carry the clock port's driver and the chip would read the block's hold too kindly.

The integration SDC of a mode is the flow's SDC flattened, less two parts. The sign-off's budget
procedures are dropped because they need the block's registers, and the derates because the models
were written with them. Budgets count from a virtual clock for each clock (``core_clk_registers``,
``ctl_clk_registers``), whose source latency is the early and late arrival of the register that
the flow's budgets count from (250.2 and 290.1 ps on ``core_clk`` at SS). The SDC holds these for
each corner, and ``bdm_corner`` chooses one (``slow`` unless set before the file is read). The
clocks must be propagated, as the SDC sets them, because the models carry the clock tree as arcs
that only a propagated clock takes up. On an ideal clock the timer puts the edge at the registers
and the virtual clocks' latency counts twice. Driving cells and loads stay as the budgets assume
them. Every exception keeps its comment from ``constraints/``.

The LEF lists its pins in the order of the pin table, one bit at a time. The Liberty models list
their pins in the same order and each bus's bits in it too, but keep every bus whole at the place
of its first bit, since Liberty cannot split a bus. ``scripts/order_pins.py`` reports each bus that
the table splits, and fails, leaving no view behind, if a pin of a view is missing from the table
or a pin of the table is missing from a view. ``make views`` therefore fails until the table
exists.

``make views-check`` times the SS and FF models under a wrapper that has the block's ports, with
the functional integration SDC, and compares each port group's worst setup (SS) and hold (FF) with
the flat routed block's on its extracted wires. It fails if any figure is more than 30 ps apart or
missing on one side, except the reset bound for the reason above. ``make views-check-fails`` shows
it failing when the fast model stands in for the slow one. The shift SDC is only read on the SS
model, to find names that match nothing. Not checked: the LEF in a parent's placement and routing,
the supplies netlist by LVS, the TT model, and the shift mode's timing through any model.
