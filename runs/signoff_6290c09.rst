Layout misses of the whole sign-off, and the flow of 6290c09
============================================================

The first whole sign-off (``make signoff``) judged the routed layout of the flow at 15316dd. Of its
layout checks three items failed, and the crossing item on ``ctl_rst_n`` failed in the RTL, which
1741135 has since changed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 145 pins over; worst u_engine.g_lane[0].u_lane.sample_i[6]$_SDFFE_PP0P_/SE 0.3461 ns (at most 0.32)
            fail slew/shift/SS: 145 pins over; ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 76.347 ps (at most 60), u_writer.u_pack.wr_data[61]$_SDFF_PP0_/CLK; 19 of 14664 pins over
            fail slew/shift/TT: ...
    ERROR record       0 of 1 items passed

Routing, DRC, LVS, power, IR, SDC, constrained, exceptions, gate-level simulation and the RTL check
passed, and the kit has no antenna rules (antenna N/A).

Scan enable
-----------

The 145 pins were all on one net: a single INVx8 of the scan enable tree drove 145 SE pins over
220 um of wire. Design repair at placement had built the tree with at most 64 pins a net, but both
modes hold ``scan_en`` by case analysis, so the timer saw a slew of about 0.1 ns on every branch.
Setup repair at the clock-tree stage then took out 761 buffers and merged the branches. The
placement stage now lifts the case on ``scan_en`` for its design repair, keeps a fifth of each slew
limit in hand and marks the whole tree dont_touch, so that timing repair leaves it as built. Run 1
(the flow of 15316dd with this change) kept 572 tree buffers from placement to the end, and
sign-off's worst slew at SS fell to 0.223 ns, on a data net.

Run 1 failed ``port_buffers`` on ``ctl_rst_n`` instead: setup repair had taken off the port buffer
to speed up the clears of the synchronizer flops. The port nets are now dont_touch once the port
buffers are in, the clock ports aside.

SRAM clocks
-----------

The 19 registers over the clock slew limit hung on ``clknet_leaf_30_core_clk``, a BUFx8 leaf on
which the clock-tree stage had also put the clock pins of ``u_smp_ram0`` and ``u_smp_ram1``. Each
SRAM clock pin is 25 fF, as much as 40 register clock pins. Each SRAM clock pin now gets a BUFx8 of
its own, fed from the input of the nearest leaf buffer, so it stays at the leaves' depth and loads no
leaf. Sign-off's worst clock-pin slew at TT became 23.5 ps in run 2 (clocks 16 of 16 passed), and
the largest insertion delay fell from 303.3 ps (``u_smp_ram0``) to 264.4 ps in run 3.

ECO stage
---------

``make eco`` reads the routed database, extracts its wires with the platform's rules, lifts the
scan enable's case to count slew and load misses, repairs design rules, setup and hold (to 5 ps),
legalizes the changed cells around the locked rest and routes the touched nets again. Its extraction
came within 1 ps of sign-off's hold at FF on run 1 (12.1 against 11.7 ps) and 6.8 ps under
sign-off's setup (48.5 against 55.3 ps). On the routed database of 15316dd it found the 145 slew
misses and mended them with three buffers on the merged net, and its own extraction afterwards
counted no slew or load miss, setup 42.7 ps and hold 13.6 ps (hold 6.2 ps before), with no router
violation left. On run 3 it found nothing to repair.

Results
-------

Runs 1 and 2 kept the RTL of 15316dd, and run 3 is the RTL of 6dac513 (reset select from kit
cells) with the flow of 6290c09. Sign-off ran ``--only`` on each, in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off (15316dd)
     - Run 1
     - Run 2 (with ECO)
     - Run 3 (6290c09)
   * - Worst slew, SS
     - 0.346 ns, 145 pins over
     - 0.223 ns
     - 0.215 ns
     - 0.283 ns
   * - Port buffers
     - pass
     - fail (``ctl_rst_n``)
     - fail (``ctl_rst_n``)
     - pass
   * - Worst clock-pin slew, TT
     - 76.3 ps, 19 pins over
     - not run
     - 23.5 ps
     - 25.2 ps
   * - Setup slack, func SS
     - +51.8 ps
     - +55.3 ps
     - +51.2 ps
     - +50.5 ps
   * - Hold slack, func FF
     - +6.1 ps
     - +11.7 ps
     - +15.1 ps
     - +12.6 ps
   * - Insertion delay, max (check-insertion)
     - 303.3 ps
     - not run
     - not run
     - 264.4 ps

Run 3 passed every group that it ran (44 minutes on four jobs, beside other runs)::

    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=6.4565e+05 period_ns=1 setup_slack_ns=0.050481 hold_slack_ns=0.01264

Clock skew was 31.3 ps and port skew 12.1 ps. The picture ``final_6290c09.png`` shows run 3 with
its wires on M2 to M4.

Not run on run 3: DRC, LVS, power, IR and the checks of the sources. The ``record`` item wants a
row in ``runs/signoff.csv`` from a whole run with ``--record``. Clock wires are estimated on M5 and
routed on M4 to M7, as before, since the insertion delay keeps 85 ps under its limit of 350 ps.
