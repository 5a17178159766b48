Placed layout of the RTL at ce15556
===================================

This is the flow that CI runs, through detailed placement with setup repair, on the whole RTL of
``rtl/files.f`` at ce15556 with ``RF_ENTRIES`` at its default of 32. Synthesis gave 71,121 cells
(13,623 registers) and 17,160.6 um2 with the SRAMs. The core came out at 223.88 by 149.31 um
(52.0% of it taken by cells and SRAMs at the floorplan), and 55.9% once scan flops, buffers and
repair were in. The picture is ``placed_ce15556.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - core_clk
     - ctl_clk
   * - Worst setup slack (ideal clocks, placement wires)
     - +59.5 ps
     - +407.7 ps
   * - Failing endpoints
     - 0
     - 0
   * - Goal
     - -50 ps or better
     - -100 ps or better

Worst paths of each clock, with the cells on the data path:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - +59.5
     - ``u_engine.g_lane[2].u_lane.real_low[7]``
     - ``u_engine.g_lane[2].u_lane.acc_i[31]``
     - 24
   * - +61.9
     - ``u_engine.g_lane[2].u_lane.sample_i[0]``
     - ``u_engine.g_lane[2].u_lane.qi_low[23]``
     - 28
   * - +407.7
     - ``u_window.core_in_reset`` (core_clk)
     - ``u_cfg.axil_rdata[7]`` (ctl_clk)
     - 14

The lane accumulators and the second multiply stage set the core clock. The worst ctl_clk path
crosses from the core domain, and has the 1 ns of the worst edge pair.

Scan: 13,619 flops on eight chains stitched by place, 1,887 or 1,888 on each of the seven core_clk
chains and 406 on the ctl_clk chain, which holds every ctl_clk flop. The four synchronizer flops are
off the chains. Global placement ended at an overflow of 0.0996; setup repair resized 4,491 cells
and left 0.1% of the cells in SLVT.

Sign-off's early run on the placed DEF (in both modes, at every corner, 8 minutes on 8 threads):

::

    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 74928 of 74928 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ctl_rst_n
    PASS  sdc          23 of 23 items passed

The equivalence check of the placed netlist (taps left out, ``scan_out`` made an inner wire) against
the RTL, with ``scan_en`` held at 0 and both clocks listed, passed in 69 s on 6 threads:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 6

``scripts/check_floorplan.tcl`` passed every item in 40 s (utilization 52.0% at the floorplan, 56.1%
placed; the core_clk pin lies 33.6 um east of the registers' centroid at x = 112.5 um).

Not run here: extraction, sign-off timing, and the shift mode's slack.
