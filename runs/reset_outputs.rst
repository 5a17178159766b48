Reset bound reaching the configuration outputs
==============================================

This run placed the RTL of the working tree after 3ec8278, in which the engine was not yet wired, so
its cell count is not the design's. It decided how the reset pins are constrained.

The constraints bounded every path from ``core_rst_n`` and ``ctl_rst_n`` by ``set_max_delay 1000``.
The configuration gates ``axil_awready``, ``axil_wready`` and ``axil_arready`` with its synchronized
reset, so the control reset reaches those outputs through the synchronizer (and in test through the
bypass). The maximum delay then counted against the outputs' 1,000 ps output delay, which leaves
0 ps. Setup repair chased these paths:

::

    0 |  0 |    0 | ... | -134.044 | -728.5 | 11 | axil_wready
    final |  0 | 2732 | ... | -110.418 | -531.4 |  5 | axil_wready
    [INFO RSZ-0051] Resized 2732 instances: 1348 up, 0 up match, 281 down, 1103 VT

It swapped 1,103 cells to SLVT (7.8% of the cells) for paths that no repair can close.

Two changes followed. Repairs before setup repair may no longer pick SLVT cells, and the weak and
scan-less cells stay barred once SLVT is released for setup repair. The reset bound first moved to
end at register pins, which early sign-off then refused (run early_reset_budgets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (partial RTL, same tree)
   * - WNS ctl_clk
     - -110.4 ps
     - +400.6 ps
   * - SLVT share
     - 7.8%
     - 1.2%
