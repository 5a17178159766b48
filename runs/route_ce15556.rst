Routed layout of the RTL at ce15556
===================================

The clock-tree layout of run clock_tree_ce15556 was routed on M2 to M7: global route, setup and hold
repair on its wires, fill of both thresholds in the rows, then detailed route. The whole stage took
under four minutes on 8 threads and left no violation by the router's own check:

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 609953 um.
    M2 87529, M3 171833, M4 131539, M5 104279, M6 71413, M7 43358, M8 0, M9 0 (um)

Slack by the global-route wires fell to +35.3 ps on core_clk and stands at +466.8 ps on ctl_clk,
with hold at +10.0 ps. No extraction, sign-off timing, DRC deck, LVS or IR run followed, so these are
the router's estimates only.
