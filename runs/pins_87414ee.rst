Fixed outline and pin order, placed and routed at 87414ee
=========================================================

The floorplan now takes the outline frozen with the RTL (4186 sites by 559 rows, 226.044 by
150.930 um) instead of deriving it from each synthesis, and every pin is placed by
``flow/pins.tcl`` in the order of the pin order table in ``doc/integration.rst``. Before, the pin
placer chose the order of the samples, decisions, AXI4-Lite and test pins inside regions of each
edge for wirelength, so a new layout could reorder the bits that the channelizer and the framer
line up with. The netlist is the frozen one of 508f019 (73,066 cells), the same as before, so the
starting utilization is unchanged at 51.9%.

Both layouts went from the frozen netlist through the ECO stage (``make eco``). "Before" is the
flow at 5719288. We reran its placement in this worktree, which matched the main build exactly, and
took its clock tree, routing and ECO figures from the main build's reports (8 threads). "After" is
the flow at 87414ee, run here with ``make eco THREADS=6``. The port rows are the worst slack of
each interface against its budget in the constraints (smp_* in at 400 ps, dec_ready in at 450 ps,
dec_* out at 450 ps, axil_* 1.0 ns), at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (5719288)
     - After (87414ee)
   * - Placed WNS core_clk / ctl_clk (ps)
     - +56.3 / +394.7
     - +63.2 / +363.6
   * - Placed TNS core_clk / ctl_clk (ps)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Placed hold, ideal clocks (ps)
     - +19.5
     - +23.9
   * - Utilization at the floorplan / placed
     - 51.9% / 56.0%
     - 51.9% / 56.0%
   * - Placed cells / SLVT share
     - 76,790 / 1.4%
     - 76,853 / 2.6%
   * - Clock tree WNS core_clk / ctl_clk, hold (ps)
     - +45.5 / +418.4, +14.9
     - +40.8 / +330.4, +15.0
   * - Routed WNS core_clk / ctl_clk, hold (ps)
     - +37.0 / +401.2, +15.0
     - +29.2 / +288.9, +15.0
   * - Routed TNS, router violations
     - 0.0, 0
     - 0.0, 0
   * - Routed WNS core_clk / ctl_clk, extracted (ps)
     - +43.5 / +413.8
     - +38.4 / +305.4
   * - After the ECO stage, extracted: WNS core_clk / ctl_clk, hold (ps)
     - +43.5 / +392.7, +13.8
     - +38.4 / +286.1, +14.0
   * - After the ECO stage: slew and load violations, router violations
     - 0 and 0, 0
     - 0 and 0, 0
   * - Placed port slack smp_* / dec_ready / dec_* out / axil_* in / axil_* out (ps)
     - +459.6 / +236.0 / +314.3 / +863.6 / +763.3
     - +458.9 / +229.4 / +301.1 / +869.6 / +763.7
   * - Routed port slack, extracted, same order (ps)
     - +364.5 / +207.1 / +301.8 / +787.6 / +773.5
     - +347.5 / +216.6 / +261.5 / +786.2 / +747.7
   * - Worst routed path from the writer's port registers, extracted (ps)
     - +112.2
     - +111.5

The routed WNS rows marked extracted come from a separate session on each routed database
(``extract_parasitics`` with the kit's rules, propagated clocks). The others are the flow's own
summaries, which at the routing stage still use wires estimated from the global route. Every port
budget is met with at least 216 ps to spare, and no failing endpoint was left at any stage. The
worst routed core_clk path lies in the engine's lanes, as it did before:

::

    Startpoint: u_engine.g_lane[2].u_lane.sample_i[1]$_SDFFE_PP0P_
    Endpoint: u_engine.g_lane[2].u_lane.ii_low[22]$_SDFF_PP0_
                    29.2   slack (MET)

The worst ctl_clk path, ``u_window.core_in_reset`` to ``u_cfg.axil_rdata[15]``, crosses from the
core domain with the 1 ns of the worst edge pair. It lost 112 ps at the route but keeps +288.9 ps.

A first pin order (71a3f30) started the samples at y = 88 um, just above the sample RAMs. It placed
at +61.7 ps and routed at +24.7 ps on core_clk, and the flow's worst routed path then started at a
port register of the writer (``u_writer.port_data[24]`` to ``u_writer.limit_near``). Extracted, the
worst path from those registers had +87.2 ps, against +112.2 before. The writer's port registers fan the channel field out to the state of all
16 channels, so we moved the samples to y = 98 um, level with the middle of the writer, and the
paths from those registers came back to +111.5 ps. The core_clk figures of the two orders differ
by about as much as a small change of the placer's input can move them, so the 5 to 8 ps lost
once routed against 5719288 is not traced to one pin.

Checks on the placed layout of 87414ee:

* ``make check-floorplan``: all passed, among them the outline at 4186 sites by 559 rows, 51.9% at
  the floorplan, 181 pins at their edge, layer and offset of the table within 5 nm, 11 buses at one
  pitch each, every pin on its tracks and clear of the straps. The same check on the placed DEF of
  5719288 fails on the pin order, as it must.
* ``make check-floorplan-fails``: the check failed on the clock pin moved south and on
  ``smp_data[3]`` and ``smp_data[4]`` swapped, there naming both bits and nothing else.
* ``make early THREADS=6``: placement, exceptions, constrained and sdc passed (SIGNOFF PARTIAL, as
  an early run is). ``make equivalence THREADS=6``: EQUIVALENT, 50 s.

Not run: the final database and GDS, the hand-off views, the whole sign-off
(sign-off timing, DRC, LVS, IR) and the shift mode's slack. The views and the sign-off figures of
the README belong to the layout of 5719288 until they are rebuilt from this flow.
