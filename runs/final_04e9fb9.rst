Routed layout and sign-off timing of the RTL at 04e9fb9
=======================================================

The flow at 0c56a7c, with buffers on every switching port, took the RTL of 04e9fb9 (``RF_ENTRIES``
24) from a clean clone through the clock trees, routing and the final stage to a DEF and GDS, then
sign-off's slack, electrical and clocks groups judged the routed layout in both modes at SS, TT and
FF (31 minutes on 8 threads).

::

    PASS  electrical   13 of 13 items passed
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed
    figures: period_ns=1 setup_slack_ns=0.077942 hold_slack_ns=0.001275

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (flow)
     - Clock trees (flow)
     - Routed (flow)
     - Sign-off
   * - Setup slack
     - +62.9 ps
     - +21.2 ps
     - +52.8 ps
     - +77.9 ps (func, SS)
   * - Hold slack
     - +24.8 ps (ideal)
     - +10.0 ps
     - +10.0 ps
     - +1.3 ps (func, FF)
   * - Cells
     - 75,152
     - 81,181
     - 82,413
     -
   * - SLVT share
     - 1.3%
     - 0.8%
     - 1.4%
     -

Shift mode had 170.8 ps of setup slack at SS. The registers' mean clock arrival at SS was 263.6 ps on
core_clk and 264.7 ps on ctl_clk, with 38.5 ps of clock skew, 13.6 ps of port skew and a worst clock
slew of 56.2 ps. The router left no violation. Hold repair added 5,718 buffers at the clock-tree
stage.

Hold at FF keeps only 1.3 ps of the 10 ps that the flow repairs to, since the flow times on estimated
wires. It passes, but with little room for the routing changes of an ECO. The SRAM paths rest on the
kit's typical-only SRAM views, so their slack is an estimate. Not run: routing, DRC, LVS, power, IR
and the other sign-off groups.
