CI flow on the RTL at 04e9fb9
=============================

``make ci-flow`` ran from a clean clone of the repository at 975095c, whose RTL is that of 04e9fb9
with ``RF_ENTRIES`` at 24, on 8 threads. It took 678 s and passed every step.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis
     - 30 s
     - 71,646 cells, 14,664 registers, 17,463.6 um2 with the SRAMs
   * - floorplan to detailed placement
     - 57 s
     - no unconstrained endpoint, no unmatched constraint, SRAMs legal, supplies connected
   * - equivalence of the placed netlist with the RTL
     - 49 s
     - equivalent (exit 0)
   * - early sign-off on the placed DEF
     - 510 s
     - placement, exceptions, constrained and sdc pass in both modes
   * - floorplan and scan check
     - 30 s
     - all items pass

The core is 225.40 by 150.39 um; cells and SRAMs took 51.9% of it at the floorplan and 56.3% once
placed. Global placement ended at an overflow of 0.0991, and 1.0% of the cells are SLVT.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - +59.2
     - ``u_engine.g_lane[1].u_lane.sample_i[0]``
     - ``u_engine.g_lane[1].u_lane.ii_low[23]``
     - 28
   * - +440.6
     - ``u_window.win_rd_ack`` (core_clk)
     - ``u_cfg.axil_rdata[9]`` (ctl_clk)
     - 14

Slack is with ideal clocks and placement wires; no failing endpoint in either clock. Scan: seven
core_clk chains of 2,036 or 2,037 flops and one ctl_clk chain of 406, the synchronizer flops off
them. Synthesis alone, without wires, showed -74.3 ps from ``u_writer.push_rec_a[3]`` to
``u_sched.eng_rec[4]``, which placement and repair closed.
