Clock trees of the RTL at ce15556
=================================

The placed layout of run placed_ce15556 went on through the clock-tree stage, which is not part of
CI: both trees built from the north edge with LVT buffers and wires estimated on M5, the SRAM clock
pins hung on the nearest register leaf, both trees brought to the same mean arrival, then hold
repaired at the fast corner with 10 ps in hand and setup at the slow corner.

The core_clk tree has 13,215 sinks and 614 buffers, the ctl_clk tree 408 sinks and 28 buffers.
Before balancing, the registers' mean arrivals were 275.1 ps and 142.8 ps. Seven BUFx4 at the ctl_clk
root brought that tree to 284.5 ps, within 10 ps of core_clk:

::

    CTS-0901  core_clk  Latency 273.7 - 287.4 ps, skew 13.6 ps, largest slew at a register 39.6 ps
    CTS-0901  ctl_clk   Latency 144.9 - 146.5 ps, skew 1.5 ps, largest slew at a register 28.3 ps
    clock tree: mean arrival core_clk 275.1, ctl_clk 284.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - With clock trees
   * - WNS core_clk
     - +59.5 ps (ideal)
     - +60.4 ps
   * - WNS ctl_clk
     - +407.7 ps (ideal)
     - +485.0 ps
   * - Worst hold slack
     - +8.2 ps (ideal, slow corner)
     - +10.0 ps (both corners)
   * - Cells
     - 74,928
     - 78,934
   * - Cell area
     - 11,644 um2
     - 12,078 um2
   * - SLVT share
     - 0.1%
     - 0.5%

Hold repair found 2,782 failing endpoints and added 3,930 buffers, most of them on the SRAM data and
address pins, whose hold time the fakeram model states at every corner, and on the scan inputs,
where one flop's output meets the next flop's SI. Note that the clock gates are reached up to 130 ps
before the last register (CTS-0927), so the timer shows 174 ps of latency spread on core_clk between
a gate's clock pin and the latest register; the registers themselves lie within 55 ps.

The insertion delay stays under the 350 ps cap on the registers (319.6 ps at the latest), but the
SRAM clock pins and the spread were not measured against it by a script, and no extraction was run.
Both corners read the same SRAM Liberty file, and the timer warned that the second read found the
library already loaded (STA-1140), so the fast corner's SRAM arcs were not checked separately.
