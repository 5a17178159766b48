Register-file report on the release 1.1 layout (17320c3)
========================================================

We built the release 1.1 layout at 17320c3 from synthesis with ``make final THREADS=4`` (10.5
minutes). Its final DEF has md5 1a74999df15eccd7d0519e1fe61b780e (sha256 11cbab7a8e16588b...), the
DEF that the partial sign-off ``so-int`` judged, and the synthesized netlist has sha256
6f7f60f3e14c32c4.... ``make rf-report THREADS=4`` then ran on that build with its defaults
(``RF_THREADS=4``, the build's own netlist as ``RF_NETLIST``) in 4.5 minutes. Its ``RF_ENTRIES=24``
synthesis gave the release netlist byte for byte. The figures are summed up in
``doc/register_file.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rf_61045eb)
     - Release 1.1 (rf_17320c3)
   * - Synthesized cells, register file cells and share
     - 73,066, 4,126, 5.6%
     - 71,790, 4,080, 5.7%
   * - Layout cells, without taps and fill
     - 89,078
     - 77,256
   * - Layout cell area with SRAMs (um2)
     - 20,180.6
     - 19,401.7
   * - Register file cells, area (um2), share of cells
     - 4,114, 630.0, 4.6%
     - 4,071, 630.4, 5.3%
   * - Register file by output cone, with the repair buffers that drive it
     - 3,118, 4,367
     - 3,133, 4,136
   * - Clock tree cells
     - 773
     - 903
   * - Hold repair buffers
     - 11,446
     - 575
   * - Timing repair buffers and inverters
     - 4,175
     - 4,260
   * - Slew and load repair buffers, port buffers
     - 2, 176
     - 4, 177
   * - Taps, fill and decaps
     - 114,070
     - 112,028
   * - Worst read-port setup at SS, from the address / from the entries (ps)
     - +88.6 (R0) / +270.3 (R3)
     - +30.0 (R2) / +46.7 (R5)
   * - Worst read-port hold at FF, from the address / from the entries (ps)
     - +79.2 (R4) / +57.0 (R6)
     - +87.5 (R1) / +62.6 (R1)
   * - Block's worst setup at SS, hold at FF, same sessions (ps)
     - +38.4, +14.0
     - +30.0, +5.1
   * - Register-file sizes 24, 32 and 40, block cells
     - 73,066, 73,724, 76,158
     - 71,790, 73,165, 75,515
   * - The file synthesized on its own
     - 5,642 cells, 624 registers, 796.9 um2
     - 5,642 cells, 624 registers, 796.9 um2

The file's RTL is unchanged, and so is its count on its own. In the whole block it has 46 cells
fewer at synthesis, with the same 648 named cells, so the difference is in unnamed gates that
synthesis shares or prunes with the neighbours. The largest moves at synthesis are outside the file
and outside the changed RTL: the tap banks have 931 cells fewer (4,780) and the decision output 96
fewer (434). We did not trace them. The routed layout has 5,466 cells more than its synthesized
netlist, where 1.0 had 16,012 more, and the hold buffers alone are 10,871 fewer. The six SRAM clock
gates carry the SRAMs' names and count in the SRAM row, which now has 12 cells.

The read ports lost most of their setup slack to the leakage recovery stage, which swaps cells to
RVT down to a bar of +30 ps on the flow's extraction. Six of the eight ports now lie within 7 ps of
that bar from the address (R0 to R3, R5 and R7), and R2 is as low as the block's worst path in the
same session. The worst path starts on an RVT address register and runs through RVT decode gates and
a rebuffer before the LVT mux tail:

::

    Startpoint: u_engine.u_regfile.address[2][2]$_SDFFE_PP0P_
    Endpoint: u_engine.g_lane[2].u_lane.sample_q[10]$_SDFFE_PP0P_
                          279.2  279.2   clock network delay (propagated)
         6    5.3   94.1  122.9  402.1 ^ u_engine.u_regfile.address[2][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        26   17.0  117.1   85.6  639.7 ^ _089493_/Y (INVx3_ASAP7_75t_R)
         3   15.5  126.0   83.9  916.0 ^ rebuffer2798/Y (BUFx2_ASAP7_75t_R)
    ...
                   12.0    0.1 1165.8 v u_engine.g_lane[2].u_lane.sample_q[10]$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_L)
                          238.5 1238.5   clock network delay (propagated)
                                  30.0   slack (MET)

The lane register behind the lane's clock gate is clocked 40.7 ps before the address register, which
the path pays on top of its data delay. Hold from the address rose at every port but R1 and R3, and the
worst hold from the entries is +62.6 ps at R1, 57.5 ps above the block's worst.

Not checked: the slacks come from the flow's extraction, not from sign-off's parasitics, and the
report ran once. Sign-off's own worst setup path at SS (+35.3 ps in ``so-int``) is a lane path, not
a read port, so we have no sign-off figure for the ports. The tap bank and decision output counts
at synthesis were not traced to a cause. ``make picture-units`` was not run, and the README's
floorplan picture is still that of 61045eb.
