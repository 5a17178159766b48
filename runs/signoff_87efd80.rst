Whole sign-off of the RTL frozen at 508f019
===========================================

``make signoff`` at 87efd80 built the layout with the constraints of 5a60c5c (the RTL of 508f019,
73,060 cells at synthesis) and ran every check of the sign-off command in both modes at every
corner, then the project checks. It took 83 minutes with four jobs. The verdict was OPEN, with only
the record open, since ``runs/signoff.csv`` did not exist yet::

    SIGNOFF OPEN bdm (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_payload_msps=125 synth_cells=73060 die_area_um2=34117 core_area_um2=34117 cell_area_um2=13223
             wire_length_um=6.3824e+05 power_mw=50.666 period_ns=1 setup_slack_ns=0.050331 hold_slack_ns=0.013158
             timed_endpoints=60746 exceptions=7 excepted_endpoints=29717 max_delays_ns=1

The four misses of the run on 35b3fad are gone: crossings pass with plain synchronizer flops, the
clock-pin slew at TT is 29.0 ps against 60, and the scan-enable slew at SS is 0.259 ns against 0.32.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - 36 of 36
     - setup +50.3 ps at SS (func), hold +13.2 ps at FF; shift setup +241.6 ps (``core_rst_n`` to a lane
       register under the 1 ns bound)
   * - clocks
     - 16 of 16
     - clock-pin slew 29.0 ps at TT, port-register skew 8.6 ps on core_clk
   * - electrical
     - 13 of 13
     - worst slew 0.259 ns at SS on a scan enable pin, every port buffered
   * - crossings
     - 4 of 4
     - each reset reaches two synchronizer chains only
   * - constrained, sdc, exceptions
     - 19, 23, 3
     - the reset pins are timed by their 1 ns bound alone
   * - routing, drc, lvs
     - 6, 3, 7
     - 0 router violations, 0 opens or shorts in 92,738 nets
   * - ir, power
     - 2, 4
     - 1.77% on VDD, 1.93% on VSS (at ``u_smp_ram0``), 50.67 mW on ``workload`` at TT
   * - equiv, rtl
     - 6, 7
     - every register of the final netlist proved against the synthesized one; against the RTL,
       1,078 of 45,047 compare points rest on 64 random runs of 20,000 cycles
   * - bench, gatesim, coverage, mutants
     - 15, 22, 3, 2
     - the 11 runs then listed, on the synthesized and the final netlist from four starts; 98.9% of
       lines and 97.4% of branches; 28 of 30 and 17 of 20 mutants caught

Not judged or only in part: the DRC deck ran on 74 of the die's 368 windows, and 61,608 markers in
13 rules that stock blocks break too were not judged; the SRAMs are black boxes in DRC and LVS and
have typical-only timing views; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins. The surviving mutants are discussed in ``tests/cases/README.rst``.

Project checks on the same layout
---------------------------------

All six passed (``make project-checks`` after the sign-off, on its slow-corner parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``check-insertion``
     - core_clk 308.3 ps max, 292.5 mean; ctl_clk 312.2 ps max (limit 350)
   * - ``check-vt``
     - 0.63% SLVT of 89,027 standard cells (limit 28%)
   * - ``check-outline``
     - core 226.04 by 150.93 um, 1.5:1, 51.9% at the floorplan, 59.3% once placed
   * - ``check-scan``
     - 8 chains shift, core_clk chains of 2,050 to 2,051 flops
   * - ``check-xprop``
     - no unknown output in 254 core_clk and 126 ctl_clk samples after each reset
   * - ``check-async``
     - no register with an asynchronous set or clear (four on the layout of 1741135)

Bench checks with more runs
---------------------------

After the whole run, design.json listed the eight new directed runs and the two mutant runs beside
the first eleven. A partial run (``--only bench,gatesim,mutants,coverage``) at 90a8789 on the same
layout passed all four: bench 23 of 23 items, gatesim 38 of 38 (19 runs on the synthesized and final
netlists from four starts), 98.9% of lines and 97.4% of branches, and 29 of 30 and 18 of 20 mutants
caught, with ``bdm_engine_start.sv:211`` and ``bdm_writer.sv:282`` (both argued equivalent) and
``bdm_window.sv:139`` (an open miss, see ``tests/cases/README.rst``) left. The design check, which
that partial run left out, allows at most twelve listed runs, and CI failed it::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 19 runs (at most 12)

design.json therefore lists twelve runs (the first eleven and ``cut_tail``), and ``make ci`` runs all
twenty cases in the testbench besides.

With the mutant stimuli folded into ``ctl_reset`` and ``ingress`` (9693727), a partial run
(``--only lock,design,bench,gatesim,mutants,coverage``) on the same layout passed all six: the design
check with twelve listed runs, bench 16 of 16 items, gatesim 24 of 24, coverage 98.9% and 97.4%,
and 29 of 30 and 18 of 20 mutants caught. The survivors left are ``bdm_engine_start.sv:211`` and
``bdm_writer.sv:282`` (argued equivalent) and ``bdm_window.sv:139`` (open miss). CI (``.ci/run`` on a
clean clone with an empty HOME) passed at 9693727 in 15 minutes.
