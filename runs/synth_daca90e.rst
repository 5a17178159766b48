First synthesis of the RTL (daca90e)
====================================

The whole RTL of ``rtl/files.f`` at daca90e was synthesized at the slow corner in LVT cells, with
registers kept by name and polarity and the clock gates as instantiated. We counted cells at three
register-file sizes to choose ``RF_ENTRIES``, which the plan sizes for about 50,000 cells.

.. list-table::
   :header-rows: 1

   * - RF_ENTRIES
     - Cells
     - Registers
     - Area (um2, SRAMs included)
   * - 24
     - 69,930
     - 13,431
     - 17,003.1
   * - 32 (RTL default)
     - 71,220
     - 13,623
     - 17,225.7
   * - 40
     - 73,717
     - 13,815
     - 17,454.0

The SRAMs take 6,879.7 um2 of the area (four 256x128 at 1,375.9 and two 256x64 at 688.0), so the
standard cells at 32 entries take 10,346 um2 against the plan's 6,500. Registers are the difference:
13,623 flip-flops (13,462 DFFHQNx1) against the 7,000 of the plan, with 103 clock gates. Eight
register-file entries move only 1,300 to 2,500 cells, so no size in 24 to 40 comes near 50,000; 24
comes nearest. The synthesis estimate met the 1,000 ps clock with 24 ps to spare. Its latest path ran
through a lane multiplier (``u_engine.g_lane[3].u_lane.sample_q[8]`` to ``iq_high[20]``).

Warning SV-276 named a read of ``saved_noise`` in ``bdm_engine_start.sv`` (line 197) that can pass the
end of its vector; simulation gives x there and the netlist any value.
