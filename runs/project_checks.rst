Project checks on the routed layout of 04e9fb9
==============================================

The project's own checks cover the targets that sign-off does not judge. We ran them on the routed
layout of the RTL at 04e9fb9, built by the flow at 0c56a7c in a clean clone (the layout of
`final_04e9fb9 <final_04e9fb9.rst>`_), with the scripts of cbbad1a. The X check ran on the RTL at 35b3fad. All five pass.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Time
   * - ``check-insertion``
     - 350 ps at SS, both clocks
     - core_clk 317.7 ps max, 283.0 mean, 270.8 min; ctl_clk 283.1, 281.6, 280.1 (sign-off's SPEF)
     - 3.0 min
   * - ``check-vt``
     - 28% SLVT
     - 1.36% (1,119 SLVT of 82,413 standard cells)
     - 12 s
   * - ``check-outline``
     - 1.5:1 wide east-west, 52% at the start
     - core 225.40 by 150.39 um, 51.9% at the floorplan stage, 58.3% once routed
     - 40 s
   * - ``check-scan``
     - every chain shifts
     - 8 chains (2,036 to 2,037 flops on core_clk, 406 on ctl_clk), 128 bits each, none wrong
     - 27 s
   * - ``check-xprop``
     - no unknown output after a reset
     - no unknown value in 256 core_clk and 128 ctl_clk samples
     - 1.3 s

Times are for one make call on at most 4 threads while sign-off ran beside it. The scan time includes the
netlist written from the DEF and the cell models made from the Liberty files. ``make project-checks``
later ran all five in one call in 5.1 minutes, and ``make project-checks-fail`` in 4.2 minutes, on a
rebuild of the same RTL with clock-tree and routing settings not yet committed. All five passed there
too (core_clk 308.9 ps on its own extraction, 0.77% SLVT of 86,667 cells).

Insertion delay
---------------

The latest clock pin is the clock of ``u_smp_ram3``, the sample RAM at the east end of the south edge::

    core_clk: 14262 pins, insertion delay max 317.7 ps, mean 283.0 ps, min 270.8 ps (limit 350 ps)
      317.7 ps  u_smp_ram3.u_macro/clk
      314.2 ps  u_writer.u_pack.wr_data[33]$_SDFF_PP0_/CLK
    ctl_clk: 408 pins, insertion delay max 283.1 ps, mean 281.6 ps, min 280.1 ps (limit 350 ps)

Without sign-off's SPEF the check extracts the routed wires itself with the kit's RC rules. On this
layout that gave 308.7 ps on core_clk and 279.8 ps on ctl_clk, about 9 ps below sign-off's figure,
because the technology LEF carries no via resistance. A figure within 10 ps of the limit should
therefore be read on sign-off's SPEF. Wires estimated from the placement gave 387.9 ps, 70 ps over
extraction, so the estimate is used only on a layout without wires. The 317.7 ps figure came from
the script before the extraction fallback was added, which read the SPEF in the same way.

Broken inputs
-------------

Each check was seen to fail once on a broken copy made by its ``-fails`` target
(``make project-checks-fail`` runs all five).

.. list-table::
   :header-rows: 1

   * - Target
     - Broken copy
     - Result
   * - ``check-insertion-fails``
     - every clock-tree buffer swapped for BUFx2, same parasitics
     - fails, core_clk 615.7 ps and ctl_clk 354.2 ps
   * - ``check-vt-fails``
     - every third LVT cell swapped for its SLVT twin
     - fails, 34.24% SLVT
   * - ``check-outline-fails``
     - the ten top rows taken out of the core
     - fails, core 225.40 by 147.69 um
   * - ``check-scan-fails``
     - the scan enable of the 1000th scan flop tied low
     - fails, chain 5 wrong in all 128 bits
   * - ``check-xprop-fails``
     - ``u_dec_out.dec_valid`` forced unknown at 40 ns
     - fails, 217 unknown samples

What these checks leave out
---------------------------

The scan shift runs at zero delay, so the shift path's hold and setup are left to sign-off's shift
mode. Capture is not exercised, and the resets are held inactive during the shift. The chain lengths
come from the stitch report and the polarity of each chain from the netlist, so a chain whose length
differs from the report fails in the simulation.

The X check runs the RTL with the testbench's SRAM and clock-gate models, with no traffic on the
ports. An unknown that only traffic or an unwritten SRAM word can bring is not covered, and the
netlist is not run in four states. The simulator warns of a second writer of a view in
``bdm_sched_queue.sv`` (line 108), which this check does not judge.

Insertion delay is judged at SS only, in functional mode. The outline check reads the floorplan
settings from the current flow scripts, not from those of the run.

On the layout of the frozen RTL
-------------------------------

``make project-checks`` ran again at e153624 on the layout that ``make signoff`` rebuilt in the main
build folder for the frozen RTL (1741135). All five pass. The insertion delay comes from the
check's own extraction of the routed wires, since sign-off has not extracted this layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - ``check-insertion``
     - core_clk 275.6 ps max, 254.6 mean, 243.9 min; ctl_clk 271.0, 268.8, 267.8
   * - ``check-vt``
     - 0.64% (550 SLVT of 86,559 standard cells)
   * - ``check-outline``
     - core 225.07 by 150.12 um, 52.0% at the floorplan stage, 59.4% once placed
   * - ``check-scan``
     - 8 chains shift, none wrong
   * - ``check-xprop``
     - no unknown value in 256 core_clk and 128 ctl_clk samples
