Hold margin of the flow (04e9fb9)
=================================

Sign-off on the routed layout of run final_04e9fb9 found 1.3 ps of hold slack at FF where the flow
had repaired to 10 ps on estimated wires, so the estimate read 8.7 ps high. The clock-tree and
routing stages now repair hold to 15 ps. The same RTL and flow otherwise, from the same clean clone,
went through the clock trees and routing again and sign-off's slack group judged it (11 minutes):

::

    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.075813 hold_slack_ns=0.009414

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 10 ps
     - Margin 15 ps
   * - Sign-off hold slack (FF)
     - +1.3 ps
     - +9.4 ps
   * - Sign-off setup slack (SS)
     - +77.9 ps
     - +75.8 ps
   * - Hold buffers at the clock-tree stage
     - 5,718
     - 10,239
   * - Cells after routing
     - 82,413
     - 86,667
   * - Cell area after routing
     - 12,728 um2
     - 13,062 um2

The 5 ps cost 4,500 buffers and 2.6% of the cell area, because thousands of ends (scan inputs and
SRAM data pins) sat just at the old margin. The router again left no violation. The electrical and
clocks groups were not run again on this layout.
