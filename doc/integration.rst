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
The table gives the late arrival of the rising edge from each clock pin to the registers and to the
SRAM clock pins of the release 1.3 layout, on extracted wires with the 5% late derate (``make
views-check`` on the layout of f46d2b7, run `release_1.3 <../runs/release_1.3.rst>`_). The
``core_clk`` row of the registers also counts the six SRAM clock pins, so its earliest figure is an
SRAM's. The two register rows count the 80 spare flops (76 and 4), which sit on the leaves of
their neighbours.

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
     - registers and SRAMs
     - 14,535
     - 237.1
     - 291.1
     - 309.7
     - 137.7
     - 173.1
     - 182.8
   * - ``core_clk``
     - SRAMs
     - 6
     - 237.1 (estimate)
     - 240.1 (estimate)
     - 242.9 (estimate)
     - 137.7 (estimate)
     - 140.4 (estimate)
     - 143.0 (estimate)
   * - ``ctl_clk``
     - registers
     - 415
     - 304.4
     - 306.1
     - 308.4
     - 178.4
     - 180.7
     - 182.3

Each SRAM is clocked through its own clock gate, which sits at the SRAM's clock pin and is fed two
levels above the nearest register leaf. The SRAMs therefore see their clock about 51 ps before the
mean register at SS (73 ps in release 1.2), which gives the SRAM inputs their hold without hold
buffers. The SRAM figures are estimates because the SRAMs' clock pin loads come from their
typical-only views. ``make check-insertion`` reads the functional constraints, so its figures carry
their 5% late derate. On the sign-off parasitics of the same layout it gives at most 311.4 ps on
``core_clk`` and 310.0 ps on ``ctl_clk``, within the 350 ps limit (run `release_1.3
<../runs/release_1.3.rst>`_).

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
(``make views-check`` on the release 1.3 layout, run `release_1.3 <../runs/release_1.3.rst>`_;
the method is in `views_0810338 <../runs/views_0810338.rst>`_). No port path starts or ends at an
SRAM, so none of these figures rests on the SRAMs' typical-only views. The last column gives the
flat setup of release 1.2 (run `cells_power_1.2 <../runs/cells_power_1.2.rst>`_) for comparison.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Setup, flat (ps)
     - Setup, model (ps)
     - Hold, flat (ps)
     - Hold, model (ps)
     - Setup, flat, release 1.2 (ps)
   * - ``smp_*``
     - in
     - 317.9
     - 318.2
     - 22.8
     - 22.9
     - 311.3
   * - ``dec_*``
     - in
     - 76.6
     - 76.9
     - 25.0
     - 25.7
     - 95.6
   * - ``dec_*``
     - out
     - 228.5
     - 218.2
     - 64.4
     - 58.7
     - 227.5
   * - ``axil_*``
     - in
     - 738.5
     - 738.6
     - 20.2
     - 20.3
     - 748.6
   * - ``axil_*``
     - out
     - 732.6
     - 702.3
     - 56.9
     - 40.0
     - 657.6
   * - ``scan_*``
     - in
     - 232.8
     - 233.0
     - 20.2
     - 20.3
     - 293.5
   * - ``scan_*``
     - out
     - 278.2
     - 267.8
     - 44.7
     - 37.2
     - 259.8
   * - resets
     - in
     - 915.6
     - 1163.0 (not valid)
     - none
     - none
     - 919.4

Every group keeps at least 76 ps of setup and 20 ps of hold. The ``dec_ready`` input has the least
setup margin, 76.6 ps against 95.6 ps in release 1.2. The leakage recovery stage moves cells with
setup to spare to higher thresholds down to a bar of 32 ps and does not keep the port paths' margin
(on the 1.1 layout this input had 180.6 ps before that stage). The further loss of 19 ps since
release 1.2 has not been traced. A ``dec_ready`` that arrives later than its 450 ps budget has
76 ps in hand.

On the inputs the models read at most 0.7 ps kinder than the flat block (``dec_ready``, hold at FF)
and never more pessimistic. On the outputs they read from 5.7 to 30.3 ps worse than the flat block
and never better, because the flat run credits the clock path that the launching register shares
with the budget's reference register (in release 1.0, for instance, 18.1 ps on ``dec_data[7]`` at
SS). A model's virtual clock shares no path with the block's tree, and at the chip the neighbours'
registers share none of it either, so chip timing with the models needs no margin of its own on the
outputs. The models of release 1.0 lacked the 5% derates on their clock-to-output arcs and read the
outputs up to 14.8 ps too kindly; the section on views below gives the cause and the fix. The reset
bound is set with ``-ignore_clock_latency``, which the models cannot follow because their clock tree
stays in the capture time, so they read it by the insertion delay too kindly. Only the flat figure
holds for the resets.

Pin order
---------

The block sets its own pin order, so that the channelizer on the west edge and
the framer on the east edge can line their pins up with ours, and the LEF and
Liberty views list the pins in that order. The flow's pin script
(``flow/pins.tcl``) places every pin from a fixed sequence of interfaces on
each edge, in the direction of increasing offset:

* West, on M4, from y = 98 um: ``smp_data[0]`` to ``smp_data[31]``, then
  ``smp_valid``. The samples enter level with the middle of the writer, 14 um
  above the sample RAMs, because the writer's port registers fan the channel
  field out to the state of every channel.
* North, on M5, from x = 114 um: the AXI4-Lite write address, write data,
  write response, read address and read data channels, each with its address
  or data bits first, then its strobe or response bits, valid and ready. They
  lie over the configuration block. The clocks and resets follow from
  x = 145.5 um at a 1.92 um pitch (``core_rst_n``, ``core_clk``, ``ctl_clk``,
  ``ctl_rst_n``), over the middle of the engine's registers, where both clock
  trees start.
* East, on M4, from y = 119 um: ``dec_data[0]`` to ``dec_data[15]``, then
  ``dec_valid`` and ``dec_ready``, level with the output stage at the slicer's
  end of the engine.
* South, on M5, from x = 125 um: ``scan_in[0]`` to ``scan_in[7]``,
  ``scan_out[0]`` to ``scan_out[7]``, ``scan_en`` and ``scan_mode``, east of
  the SRAM columns.

Bus bits are 0.096 um apart (every second track of M4 or M5) and interfaces
five pitches apart. The M5 supply straps cross the north and south edges every
5.4 um, and the pin placer keeps pins two tracks away from them, so an interface
that would meet a strap starts after it and a bus never straddles one. Every
offset is on its layer's track grid and on the 1 nm manufacturing grid.

The table is generated from the layout. ``scripts/pin_table.tcl`` writes it
from the pins of the power grid stage (``openroad -exit -no_init
scripts/pin_table.tcl``), and the floorplan check (``make check-floorplan``)
fails on a layout whose pins differ from it by more than 5 nm in offset or in
edge or layer. We keep the sequence in the pin script rather than have the flow
read this document, so a change of order is made there and the table written
again, and the neighbours' views follow. Offsets are pin centres measured along
the edge from the die's south-west corner (y on the west and east edges, x on
the north and south edges).

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Offset (um)
   * - ``smp_data[0]``
     - west
     - M4
     - 98.028
   * - ``smp_data[1]``
     - west
     - M4
     - 98.124
   * - ``smp_data[2]``
     - west
     - M4
     - 98.220
   * - ``smp_data[3]``
     - west
     - M4
     - 98.316
   * - ``smp_data[4]``
     - west
     - M4
     - 98.412
   * - ``smp_data[5]``
     - west
     - M4
     - 98.508
   * - ``smp_data[6]``
     - west
     - M4
     - 98.604
   * - ``smp_data[7]``
     - west
     - M4
     - 98.700
   * - ``smp_data[8]``
     - west
     - M4
     - 98.796
   * - ``smp_data[9]``
     - west
     - M4
     - 98.892
   * - ``smp_data[10]``
     - west
     - M4
     - 98.988
   * - ``smp_data[11]``
     - west
     - M4
     - 99.084
   * - ``smp_data[12]``
     - west
     - M4
     - 99.180
   * - ``smp_data[13]``
     - west
     - M4
     - 99.276
   * - ``smp_data[14]``
     - west
     - M4
     - 99.372
   * - ``smp_data[15]``
     - west
     - M4
     - 99.468
   * - ``smp_data[16]``
     - west
     - M4
     - 99.564
   * - ``smp_data[17]``
     - west
     - M4
     - 99.660
   * - ``smp_data[18]``
     - west
     - M4
     - 99.756
   * - ``smp_data[19]``
     - west
     - M4
     - 99.852
   * - ``smp_data[20]``
     - west
     - M4
     - 99.948
   * - ``smp_data[21]``
     - west
     - M4
     - 100.044
   * - ``smp_data[22]``
     - west
     - M4
     - 100.140
   * - ``smp_data[23]``
     - west
     - M4
     - 100.236
   * - ``smp_data[24]``
     - west
     - M4
     - 100.332
   * - ``smp_data[25]``
     - west
     - M4
     - 100.428
   * - ``smp_data[26]``
     - west
     - M4
     - 100.524
   * - ``smp_data[27]``
     - west
     - M4
     - 100.620
   * - ``smp_data[28]``
     - west
     - M4
     - 100.716
   * - ``smp_data[29]``
     - west
     - M4
     - 100.812
   * - ``smp_data[30]``
     - west
     - M4
     - 100.908
   * - ``smp_data[31]``
     - west
     - M4
     - 101.004
   * - ``smp_valid``
     - west
     - M4
     - 101.100
   * - ``axil_awaddr[0]``
     - north
     - M5
     - 114.060
   * - ``axil_awaddr[1]``
     - north
     - M5
     - 114.156
   * - ``axil_awaddr[2]``
     - north
     - M5
     - 114.252
   * - ``axil_awaddr[3]``
     - north
     - M5
     - 114.348
   * - ``axil_awaddr[4]``
     - north
     - M5
     - 114.444
   * - ``axil_awaddr[5]``
     - north
     - M5
     - 114.540
   * - ``axil_awaddr[6]``
     - north
     - M5
     - 114.636
   * - ``axil_awaddr[7]``
     - north
     - M5
     - 114.732
   * - ``axil_awaddr[8]``
     - north
     - M5
     - 114.828
   * - ``axil_awaddr[9]``
     - north
     - M5
     - 114.924
   * - ``axil_awaddr[10]``
     - north
     - M5
     - 115.020
   * - ``axil_awaddr[11]``
     - north
     - M5
     - 115.116
   * - ``axil_awaddr[12]``
     - north
     - M5
     - 115.212
   * - ``axil_awvalid``
     - north
     - M5
     - 115.308
   * - ``axil_awready``
     - north
     - M5
     - 115.404
   * - ``axil_wdata[0]``
     - north
     - M5
     - 119.484
   * - ``axil_wdata[1]``
     - north
     - M5
     - 119.580
   * - ``axil_wdata[2]``
     - north
     - M5
     - 119.676
   * - ``axil_wdata[3]``
     - north
     - M5
     - 119.772
   * - ``axil_wdata[4]``
     - north
     - M5
     - 119.868
   * - ``axil_wdata[5]``
     - north
     - M5
     - 119.964
   * - ``axil_wdata[6]``
     - north
     - M5
     - 120.060
   * - ``axil_wdata[7]``
     - north
     - M5
     - 120.156
   * - ``axil_wdata[8]``
     - north
     - M5
     - 120.252
   * - ``axil_wdata[9]``
     - north
     - M5
     - 120.348
   * - ``axil_wdata[10]``
     - north
     - M5
     - 120.444
   * - ``axil_wdata[11]``
     - north
     - M5
     - 120.540
   * - ``axil_wdata[12]``
     - north
     - M5
     - 120.636
   * - ``axil_wdata[13]``
     - north
     - M5
     - 120.732
   * - ``axil_wdata[14]``
     - north
     - M5
     - 120.828
   * - ``axil_wdata[15]``
     - north
     - M5
     - 120.924
   * - ``axil_wdata[16]``
     - north
     - M5
     - 121.020
   * - ``axil_wdata[17]``
     - north
     - M5
     - 121.116
   * - ``axil_wdata[18]``
     - north
     - M5
     - 121.212
   * - ``axil_wdata[19]``
     - north
     - M5
     - 121.308
   * - ``axil_wdata[20]``
     - north
     - M5
     - 121.404
   * - ``axil_wdata[21]``
     - north
     - M5
     - 121.500
   * - ``axil_wdata[22]``
     - north
     - M5
     - 121.596
   * - ``axil_wdata[23]``
     - north
     - M5
     - 121.692
   * - ``axil_wdata[24]``
     - north
     - M5
     - 121.788
   * - ``axil_wdata[25]``
     - north
     - M5
     - 121.884
   * - ``axil_wdata[26]``
     - north
     - M5
     - 121.980
   * - ``axil_wdata[27]``
     - north
     - M5
     - 122.076
   * - ``axil_wdata[28]``
     - north
     - M5
     - 122.172
   * - ``axil_wdata[29]``
     - north
     - M5
     - 122.268
   * - ``axil_wdata[30]``
     - north
     - M5
     - 122.364
   * - ``axil_wdata[31]``
     - north
     - M5
     - 122.460
   * - ``axil_wstrb[0]``
     - north
     - M5
     - 122.556
   * - ``axil_wstrb[1]``
     - north
     - M5
     - 122.652
   * - ``axil_wstrb[2]``
     - north
     - M5
     - 122.748
   * - ``axil_wstrb[3]``
     - north
     - M5
     - 122.844
   * - ``axil_wvalid``
     - north
     - M5
     - 122.940
   * - ``axil_wready``
     - north
     - M5
     - 123.036
   * - ``axil_bresp[0]``
     - north
     - M5
     - 123.516
   * - ``axil_bresp[1]``
     - north
     - M5
     - 123.612
   * - ``axil_bvalid``
     - north
     - M5
     - 123.708
   * - ``axil_bready``
     - north
     - M5
     - 123.804
   * - ``axil_araddr[0]``
     - north
     - M5
     - 124.860
   * - ``axil_araddr[1]``
     - north
     - M5
     - 124.956
   * - ``axil_araddr[2]``
     - north
     - M5
     - 125.052
   * - ``axil_araddr[3]``
     - north
     - M5
     - 125.148
   * - ``axil_araddr[4]``
     - north
     - M5
     - 125.244
   * - ``axil_araddr[5]``
     - north
     - M5
     - 125.340
   * - ``axil_araddr[6]``
     - north
     - M5
     - 125.436
   * - ``axil_araddr[7]``
     - north
     - M5
     - 125.532
   * - ``axil_araddr[8]``
     - north
     - M5
     - 125.628
   * - ``axil_araddr[9]``
     - north
     - M5
     - 125.724
   * - ``axil_araddr[10]``
     - north
     - M5
     - 125.820
   * - ``axil_araddr[11]``
     - north
     - M5
     - 125.916
   * - ``axil_araddr[12]``
     - north
     - M5
     - 126.012
   * - ``axil_arvalid``
     - north
     - M5
     - 126.108
   * - ``axil_arready``
     - north
     - M5
     - 126.204
   * - ``axil_rdata[0]``
     - north
     - M5
     - 130.284
   * - ``axil_rdata[1]``
     - north
     - M5
     - 130.380
   * - ``axil_rdata[2]``
     - north
     - M5
     - 130.476
   * - ``axil_rdata[3]``
     - north
     - M5
     - 130.572
   * - ``axil_rdata[4]``
     - north
     - M5
     - 130.668
   * - ``axil_rdata[5]``
     - north
     - M5
     - 130.764
   * - ``axil_rdata[6]``
     - north
     - M5
     - 130.860
   * - ``axil_rdata[7]``
     - north
     - M5
     - 130.956
   * - ``axil_rdata[8]``
     - north
     - M5
     - 131.052
   * - ``axil_rdata[9]``
     - north
     - M5
     - 131.148
   * - ``axil_rdata[10]``
     - north
     - M5
     - 131.244
   * - ``axil_rdata[11]``
     - north
     - M5
     - 131.340
   * - ``axil_rdata[12]``
     - north
     - M5
     - 131.436
   * - ``axil_rdata[13]``
     - north
     - M5
     - 131.532
   * - ``axil_rdata[14]``
     - north
     - M5
     - 131.628
   * - ``axil_rdata[15]``
     - north
     - M5
     - 131.724
   * - ``axil_rdata[16]``
     - north
     - M5
     - 131.820
   * - ``axil_rdata[17]``
     - north
     - M5
     - 131.916
   * - ``axil_rdata[18]``
     - north
     - M5
     - 132.012
   * - ``axil_rdata[19]``
     - north
     - M5
     - 132.108
   * - ``axil_rdata[20]``
     - north
     - M5
     - 132.204
   * - ``axil_rdata[21]``
     - north
     - M5
     - 132.300
   * - ``axil_rdata[22]``
     - north
     - M5
     - 132.396
   * - ``axil_rdata[23]``
     - north
     - M5
     - 132.492
   * - ``axil_rdata[24]``
     - north
     - M5
     - 132.588
   * - ``axil_rdata[25]``
     - north
     - M5
     - 132.684
   * - ``axil_rdata[26]``
     - north
     - M5
     - 132.780
   * - ``axil_rdata[27]``
     - north
     - M5
     - 132.876
   * - ``axil_rdata[28]``
     - north
     - M5
     - 132.972
   * - ``axil_rdata[29]``
     - north
     - M5
     - 133.068
   * - ``axil_rdata[30]``
     - north
     - M5
     - 133.164
   * - ``axil_rdata[31]``
     - north
     - M5
     - 133.260
   * - ``axil_rresp[0]``
     - north
     - M5
     - 133.356
   * - ``axil_rresp[1]``
     - north
     - M5
     - 133.452
   * - ``axil_rvalid``
     - north
     - M5
     - 133.548
   * - ``axil_rready``
     - north
     - M5
     - 133.644
   * - ``core_rst_n``
     - north
     - M5
     - 145.500
   * - ``core_clk``
     - north
     - M5
     - 147.420
   * - ``ctl_clk``
     - north
     - M5
     - 149.340
   * - ``ctl_rst_n``
     - north
     - M5
     - 151.260
   * - ``dec_data[0]``
     - east
     - M4
     - 119.004
   * - ``dec_data[1]``
     - east
     - M4
     - 119.100
   * - ``dec_data[2]``
     - east
     - M4
     - 119.196
   * - ``dec_data[3]``
     - east
     - M4
     - 119.292
   * - ``dec_data[4]``
     - east
     - M4
     - 119.388
   * - ``dec_data[5]``
     - east
     - M4
     - 119.484
   * - ``dec_data[6]``
     - east
     - M4
     - 119.580
   * - ``dec_data[7]``
     - east
     - M4
     - 119.676
   * - ``dec_data[8]``
     - east
     - M4
     - 119.772
   * - ``dec_data[9]``
     - east
     - M4
     - 119.868
   * - ``dec_data[10]``
     - east
     - M4
     - 119.964
   * - ``dec_data[11]``
     - east
     - M4
     - 120.060
   * - ``dec_data[12]``
     - east
     - M4
     - 120.156
   * - ``dec_data[13]``
     - east
     - M4
     - 120.252
   * - ``dec_data[14]``
     - east
     - M4
     - 120.348
   * - ``dec_data[15]``
     - east
     - M4
     - 120.444
   * - ``dec_valid``
     - east
     - M4
     - 120.540
   * - ``dec_ready``
     - east
     - M4
     - 120.636
   * - ``scan_in[0]``
     - south
     - M5
     - 125.004
   * - ``scan_in[1]``
     - south
     - M5
     - 125.100
   * - ``scan_in[2]``
     - south
     - M5
     - 125.196
   * - ``scan_in[3]``
     - south
     - M5
     - 125.292
   * - ``scan_in[4]``
     - south
     - M5
     - 125.388
   * - ``scan_in[5]``
     - south
     - M5
     - 125.484
   * - ``scan_in[6]``
     - south
     - M5
     - 125.580
   * - ``scan_in[7]``
     - south
     - M5
     - 125.676
   * - ``scan_out[0]``
     - south
     - M5
     - 125.772
   * - ``scan_out[1]``
     - south
     - M5
     - 125.868
   * - ``scan_out[2]``
     - south
     - M5
     - 125.964
   * - ``scan_out[3]``
     - south
     - M5
     - 126.060
   * - ``scan_out[4]``
     - south
     - M5
     - 126.156
   * - ``scan_out[5]``
     - south
     - M5
     - 126.252
   * - ``scan_out[6]``
     - south
     - M5
     - 126.348
   * - ``scan_out[7]``
     - south
     - M5
     - 126.444
   * - ``scan_en``
     - south
     - M5
     - 126.540
   * - ``scan_mode``
     - south
     - M5
     - 126.636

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

Neither reset clears the filter-state or lag RAM, and a reset in the middle of
an access leaves every word whole, either with its new value or with its old
one. A core reset during the end of a record can leave that channel with some
tap and lag words updated and the others not, and a control reset can drop a
window write that firmware had started and clears the kept window halves.
After a core reset, firmware that needs exact taps and lags therefore writes
the taps again and clears the lags with ``LAG_CLEAR``, and it repeats every
window write that was answered SLVERR. After a control reset, it repeats every
window write that had not been answered, both halves.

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

In shift mode ``scan_en`` is timed from its port to every SE pin and clock-gate
test enable under the budget of the other scan ports. It may change from the
clock edge at the registers (minimum delay 0) up to 4 ns after it (40% of the
10 ns test clock), both counted from the ``core_clk`` arrival at the register
nearest the mean. At the block's pins that arrival lies 162 ps (FF) to 271 ps
(SS) after the rising edge at the ``core_clk`` pin, in sign-off's timing of the
1.3 layout. The tester's ``scan_en``, as it reaches the block's pin, must
therefore change no earlier than that arrival and no later than 4 ns after it,
both measured from the rising edge at the block's ``core_clk`` pin. A change
between 0.28 and 4.16 ns after that edge suits every corner. Skew between the chip's test clock
and ``scan_en`` routes counts against this window. Within it the 1.3 layout
keeps +14.3 ps of hold at FF (+42.6 ps at SS) and +4.75 ns of setup at SS. The
worst hold at FF is at the SE pin of ``u_ram_arb.forward_data[4]``, and the
worst setup at the SE pin of ``u_engine.idle_symbols[1]``. These figures come
from the whole sign-off run of the layout (run `release_1.3
<../runs/release_1.3.rst>`_).

Spare cells
-----------

The 1.3 layout carries 80 spare modules of sixteen gates, one flop and two tie
cells each, spread over the block so that a logic fix found after the masks
are made needs new metal masks only. Their inputs are tied and their outputs
drive nothing, and the spare flops stay off the scan chains. They add no pin
and lie on no port path, so the pin table and the timing models do not depend
on them, and a fix that uses them comes with new views. The 1.3 layout has
1,520 spare cells, and no register lies farther than 18.9 um from a module (run
`release_1.3 <../runs/release_1.3.rst>`_). Run `spares_1.2
<../runs/spares_1.2.rst>`_ lists the modules of release 1.2 and their cost.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and running north-south over the whole
height. ``VSS`` straps are centred at x = 2.0 + 10.8 *k* um and ``VDD`` straps at
x = 5.2 + 10.8 *k* um (*k* = 0 to 20), so the chip's grid lands on the same 10.8 um pitch. M8 holds
east-west straps of the same width and pitch under them, and the two top layers carry nothing else.
Signals stay on M1 to M7, so M8 and M9 are left to the chip's grid apart from these straps. The
block's own grid runs from the M1 and M2 rails through M5 and M6 at 5.4 um and M7 at 10.8 um (see
``flow/power_grid.tcl``).

The IR drop figure assumes the chip's bumps 50 um apart for each rail, one source point for each
bump on the nearest strap of its rail: ``VDD`` at x = 26.8, 80.8, 124.0 and 178.0 um and ``VSS`` at
x = 45.2, 99.2, 153.2 and 196.4 um, each at y = 25, 75 and 125 um (``[power]`` in
``signoff/bdm.toml``). With these the static drop on the release 1.3 layout is 1.32% of the supply
(9.21 mV) on ``VDD`` and 1.19% (8.30 mV) on ``VSS``, so the block uses under half of the 3% budget
and leaves 1.68% for the chip's grid down to the straps. Release 1.2 dropped 1.14% (7.95 mV) on
``VSS``. A chip grid that feeds the block from fewer points must repeat this analysis.

The figures below come from the release 1.3 layout (commit f46d2b7) and the whole sign-off run of
that layout in the working build, whose final DEF matches that of a clean clone. The run passed
every check. They are recorded in run `release_1.3 <../runs/release_1.3.rst>`_. The release 1.2
column is that of runs `cells_power_1.2 <../runs/cells_power_1.2.rst>`_ and `spares_1.2
<../runs/spares_1.2.rst>`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
     - Source of the 1.3 figure
   * - Total power, TT, workload activity
     - 30.2 mW (estimate)
     - 30.0 mW (estimate)
     - sign-off power check, whole run
   * - of which the six SRAMs
     - 17.2 mW (estimate), 16.0 mW of it the fixed SRAM figures
     - 17.1 mW (estimate)
     - sign-off power check, from the SRAMs' typical-only views and the SRAM figures of
       ``signoff/bdm.limits.toml``, whole run
   * - of which the clock trees
     - 3.9 mW
     - 3.9 mW
     - sign-off power check, whole run
   * - of which the registers
     - 6.9 mW
     - 6.8 mW
     - sign-off power check, whole run
   * - of which the spare cells
     - 0.10 mW
     - 0.09 mW
     - sign-off's instance table, whole run
   * - Leakage, TT (25 C)
     - 0.80 mW
     - 0.82 mW
     - ``make leakage``, run `release_1.3 <../runs/release_1.3.rst>`_
   * - Leakage, SS (0.63 V, 100 C)
     - 1.09 mW (limit 1.51 mW)
     - 1.17 mW
     - ``make leakage``, run `release_1.3 <../runs/release_1.3.rst>`_
   * - Static IR drop
     - 1.32% (estimate), ``VDD``
     - 1.14% (estimate), ``VSS``
     - sign-off IR check with the bump points above, whole run

The activity comes from the ``workload`` bench run on the routed netlist without cell delays, so
glitch power is left out. The SRAMs' power and the drop they cause rest on the kit's typical-only
SRAM views and the fixed SRAM figures, so the totals and the drop are estimates. Of the SRAMs'
17.2 mW, the limits' fixed figures make 16.0 mW whatever the block does. The SRAM model charges its
clock energy at every clock edge, which is why the SRAM clocks are gated. The computed part is
1.2 mW, where the ungated clocks of release 1.0 gave 16.9 mW. Leakage at SS fell by 0.07 mW from
release 1.2. The SLVT cells leak 0.10 mW less (335 cells against 1,928) and the LVT cells 0.02 mW
more (14,656 against 12,485). The spare cells leak 0.01 mW at SS and draw 0.10 mW at TT.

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
     - ``write_timing_model`` from the functional SDC without ``set_driving_cell``, clock-to-output
       arcs then derated by ``scripts/derate_model.py`` and pins put in the pin order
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
carry them. Budgets count from a virtual clock for each clock (``core_clk_registers``,
``ctl_clk_registers``), whose source latency is the early and late arrival of the register that the
flow's budgets count from (251.4 and 290.8 ps on ``core_clk`` at SS in release 1.3). The SDC holds
these for each corner, and ``bdm_corner`` chooses one (``slow`` unless set before the file is read).
The clocks must be propagated, as the SDC sets them, because the models carry the clock tree as arcs
that only a propagated clock takes up. On an ideal clock the timer puts the edge at the registers
and the virtual clocks' latency counts twice. Driving cells and loads stay as the budgets assume
them. Every exception keeps its comment from ``constraints/``.

The LEF lists its pins in the order of the pin table, one bit at a time. The Liberty models list
their pins in the same order and each bus's bits in it too, but keep every bus whole at the place
of its first bit, since Liberty cannot split a bus. ``scripts/order_pins.py`` reports each bus that
the table splits, and fails, leaving no view behind, if a pin of a view is missing from the table
or a pin of the table is missing from a view. ``make views`` therefore fails until the table
exists.

The timer that writes the models applies the SDC's derates to their input checks but leaves them
out of their clock-to-output arcs, although the SDC of the session sets them. In release 1.0 this
made the outputs read up to 14.8 ps too kindly. ``scripts/derate_model.py`` therefore scales the
delay tables of every clock-to-output arc after the session: the late arcs by the SDC's late derate
(1.05) and the early arcs, which the timer writes as the groups with an ``sdf_cond``, by its early
derate (0.95). It takes the factors from the SDC the model was written with and names them in the
Liberty header. Scaling the whole arc is exact, because every delay on such a path, from the clock
pin through the tree and the launching register to the port, is a cell or net delay that the SDC
derates by the same design-wide factor. The script fails if the SDC's cell and net derates differ.
On the release 1.0 layout the scaled arcs give the flat block's arrival at the port to 0.4 ps
(``dec_data[7]`` at SS, 511.9 ps on the model against 511.5 ps flat, and ``dec_valid`` at FF,
228.7 ps against 228.8 ps). We scale after the session rather than in it because the timer leaves
these arcs without derates whatever its SDC says. The slews, the input checks and the clock tree
path arcs stay as written, so the clock tree path arcs give the insertion delay without derates.
The SRAMs' own 10% derate is not applied, which holds only while no port path passes through an
SRAM, as the model check reports on every run.

``make views-check`` times the SS and FF models under a wrapper that has the block's ports, with the
functional integration SDC, and compares each port group's worst setup (SS) and hold (FF) with the
flat routed block's on its extracted wires. A model may read at most 1 ps kinder than the flat
block, and at most 37 ps (setup) or 22 ps (hold) more pessimistic. The pessimistic side is left open
by the common clock path credit described under port timing, which the flat run takes and a model
cannot. That credit cannot exceed the late minus early clock arrival of the budget's reference
register, because the shared path is part of that register's own. On the release 1.3 layout this
spread is 39.4 ps on ``core_clk`` and 36.5 ps on ``ctl_clk`` at SS, and 21.5 ps and 21.0 ps at FF
(the arrivals that the integration SDC holds), against 38.2, 34.1, 23.3 and 18.9 ps in release 1.2.
The limits are the larger of each pair rounded up on release 1.0 (37.0 and 21.5 ps), and later
releases keep them. On release 1.3 the ``core_clk`` spread at SS exceeds the 37 ps limit by 2.4 ps,
so a ``core_clk`` output whose gap fell between 37 and 39.4 ps would fail the check although the
credit could explain it. The FF spreads lie inside the 22 ps limit. The largest gaps measured on
release 1.3 are 30.3 ps for setup and 16.9 ps for hold, both on the ``axil_*`` outputs (23.6 and
13.0 ps in 1.2), so they lie inside the limits by 6.7 and 5.1 ps. The ``dec_*`` outputs, on
``core_clk``, show at most 10.3 ps. A model that falls further behind than the spread of its clock
has lost accuracy that the credit does not explain. The check also fails on a figure missing on one
side, and leaves out the reset bound for the reason above. ``make views-check-fails`` shows it
failing on the models as the timer writes them, which read too kindly, and on an SS model whose late
clock-to-output arcs are derated by 1.15 instead of 1.05, which reads too pessimistically. The shift
SDC is only read on the SS model, to find names that match nothing.

``make views`` also runs ``make abstract-check``, which compares the LEF abstract with the record
of the release 1.0 abstract in ``tests/cases/abstract_1.0.txt``, so that a later release drops into
the chip where 1.0 did. It compares the outline (``SIZE`` and ``ORIGIN``) and every pin's
direction, use, layers, rectangles and place in the order, and fails on each pin that is moved,
missing, added or changed, naming it. The record was written from the 1.0 LEF by the same script
(``scripts/compare_abstract.py --record``), and its header gives the command. ``make
abstract-check-fails`` shows the check failing on a copy of the LEF with ``smp_data[5]`` one M4
track (0.048 um) higher, and on one with ``smp_data[3]`` and ``smp_data[4]`` swapped, and
``ABSTRACT_LEF=FILE`` points both targets at another LEF. Obstructions are not compared. The
release 1.1 abstract passes, with the outline and pins of release 1.0 byte for byte, and its
obstructions add the RVTN and RVTP layers over the whole outline to the LVT and SLVT layers, since
84% of its cells are RVT. The release 1.3 abstract passes as well (81% of its cells RVT).

Not checked: the LEF in a parent's placement and routing, the supplies netlist by LVS, the TT model
(derated like the others but never timed), and the shift mode's timing through any model.

Estimates and checks not run
----------------------------

Every path into or out of an SRAM is timed on the kit's typical-only SRAM views, derated to the
corners, so the SRAM rows of the clock insertion table, the slack on SRAM paths, the power and the IR
drop are estimates. No port path of the block touches an SRAM. For release 1.3 the views were
written and checked on the layout of f46d2b7 (run `release_1.3 <../runs/release_1.3.rst>`_), and
the sign-off figures above come from the whole sign-off run of that layout in the working build,
which passed every check without the release bars. No figure here comes from the run with the
release bars. The sign-off DRC deck is run on sampled 10 um windows of the die, 74 of the 368 in
that run.
The SRAMs are black boxes in DRC and LVS. Not run for the hand-off: the LEF in a parent's placement
and routing, LVS of the supplies netlist, any timing through the TT model, shift-mode timing
through a model, and the reset bound through a model.
