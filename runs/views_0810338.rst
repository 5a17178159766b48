Hand-off views and their model check (0810338)
==============================================

The views were written from the final database of the layout flow at f477024 on the RTL of 508f019,
the layout that sign-off passed, copied into this build whole with its stamps so that nothing was
built again. The pin table under "Pin order" in the integration notes did not exist yet, so the
views were put in the order of a draft table made from the final DEF's pins (181 signal pins,
clockwise from the south end of the west edge), kept in the build folder and not committed. The
run took about 5 minutes on 4 threads::

    make views views-check-fails THREADS=4 VIEW_TABLE=build/pin_draft/integration.rst

It wrote every view of the integration notes' list, and the model check passed. The same command
at c0939b5, from an empty views folder (3 minutes 18 seconds), gave the same figures to the last
digit, after changes to the make rules and the layout of the integration SDC only::

    note: reset in setup: not compared, bound set with -ignore_clock_latency; the model's clock tree path stays in its capture time
    note: no port path starts or ends at an SRAM
    compare_views: passed, every compared figure within 30 ps
    compare_views: FAIL, dec out setup: model 502.0 ps against flat 291.5 ps; axil in setup: model 738.7 ps against flat 787.6 ps; axil out setup: model 978.2 ps against flat 773.1 ps; scan out setup: model 560.6 ps against flat 364.6 ps
    compare_views failed on the fast model at the slow corner, as it must

Port slack
----------

Functional mode, worst slack of each group, from the flat block with its extracted wires and from
the models under a wrapper with the integration SDC. The first of two tries gave budgets on the
models from the register's arrival measured without the clock ports' drivers, and put every input
7 to 8 ps too kindly. The arrival is now measured with the flow's drivers, and the inputs agree to
0.3 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Setup SS, flat
     - Setup SS, model
     - Hold FF, flat
     - Hold FF, model
   * - ``smp_*``
     - in
     - 361.1
     - 361.4
     - 22.7
     - 22.8
   * - ``dec_*``
     - in
     - 206.6
     - 206.8
     - 19.2
     - 19.3
   * - ``dec_*``
     - out
     - 291.5
     - 304.1
     - 55.8
     - 52.6
   * - ``axil_*``
     - in
     - 787.6
     - 787.7
     - 16.1
     - 16.1
   * - ``axil_*``
     - out
     - 773.1
     - 766.9
     - 43.6
     - 40.3
   * - ``scan_*``
     - in
     - 286.7
     - 287.0
     - 20.6
     - 20.7
   * - ``scan_*``
     - out
     - 364.6
     - 376.1
     - 38.2
     - 43.6
   * - resets
     - in
     - 930.1
     - 1181.1 (not compared)
     - none
     - none

Slack is in ps. The outputs differ by up to 12.6 ps. On ``dec_data[12]`` at SS the model's
clock-to-output arc is 462.5 ps against 485.3 ps flat (488.9 ps less the 3.6 ps of the clock port's
driver), and 485.3 / 1.05 is 462.2, so the model's arc lacks the 5% late derate. The flat run also
credits 10.2 ps of common clock path between the launching register and the budget's reference
register, which the model's virtual clock lacks, and 22.8 less 10.2 is the 12.6 ps seen. The same
two causes make the ``axil_*`` outputs 6.2 ps worse on the model. On ``axil_rdata[7]`` the model's
arc is 474.4 ps against 498.0 ps flat (474.3 without the derate), but the flat run credits 30.9 ps
of common clock path there. On the reset pins the model's clock tree stays in the capture time
despite ``-ignore_clock_latency``, so the model reads the 1 ns bound by the insertion delay too
kindly (251 ps at SS, 152 ps at FF).

Clock insertion
---------------

Late arrival of the rising edge at SS and FF with the 5% derate, on extracted wires. The SRAM
figures are estimates, since the SRAMs' clock pin loads come from their typical-only views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - SS min / mean / max
     - FF min / mean / max
   * - ``core_clk``
     - flops
     - 14,359
     - 276.8 / 289.8 / 305.7
     - 163.3 / 173.3 / 183.3
   * - ``core_clk``
     - SRAMs
     - 6
     - 298.4 / 299.9 / 302.9 (estimate)
     - 177.4 / 178.9 / 180.0 (estimate)
   * - ``ctl_clk``
     - flops
     - 408
     - 308.8 / 309.8 / 311.1
     - 178.6 / 179.9 / 181.1

The integration SDC's virtual clocks carry the early and late arrival of the budgets' reference
register: 250.2 and 290.1 ps on ``core_clk`` and 273.1 and 309.8 ps on ``ctl_clk`` at SS, 151.1
and 173.1 ps and 159.3 and 179.9 ps at FF, 187.7 and 215.3 ps and 201.4 and 228.0 ps at TT.

The three SPEF files, each extracted in its corner's session with the kit's one set of rules,
agree on every net's total capacitance (117.10 pF in all) and differ only in the last digit of two
nets.

Pin order
---------

The LEF and all three models passed ``scripts/order_pins.py`` against the draft table. The LEF
follows it bit by bit. The draft splits six ``axil_*`` buses on the north edge (``axil_rdata`` by 45
other pins, for example), which the models cannot follow, so they list each of those buses whole at
its first bit and the script notes it. The ordered LEF was read back into OpenROAD by hand with the technology LEF: one cell of 226.044
by 150.93 um with 183 pins (the 181 of the table, then ``VDD`` and ``VSS``), in the table's order.
With ``dec_valid`` taken out of the table, the script failed,
and at c0939b5 ``make`` removed the LEF and all three models::

    order_pins: FAIL, build/flow/views/bdm.lef: 1 pins of the view not in the table: dec_valid

With the committed integration notes, which have no pin table yet, ``make views`` fails the same
way (``order_pins: FAIL, no section 'Pin order'``).

With ``dec_valid`` renamed ``dec_spare`` in the table, it failed on both sides::

    order_pins: FAIL, build/pin_draft/bdm.lef: 1 pins of the view not in the table: dec_valid; 1 pins of the table not in the view: dec_spare

Not run
-------

The real pin table was not there, so the committed order of the views is still unproven. Not run:
the LEF in a parent's placement and routing, LVS of the supplies netlist, any check of the TT
model, and shift-mode timing through a model (the models are functional only; the shift SDC was
only read on the SS model, with no name unmatched). The timer's warnings that the flow's SDC raises
on the output ports' ``-min`` delays appear in the flat runs as in the flow's own stages.
