Register-file report on the release 1.2 layout (f26e5f7)
========================================================

The release 1.2 candidate is the layout of f26e5f7, with spare cells and the scan enable timed in
shift mode. Its final DEF has md5 cfef9df5466c44c3cf885667f38e9953, the DEF of the clean clone that
the whole sign-off of release 1.2 judges and of the partial sign-off ``so-12d``. We copied that
build folder into this worktree, where every stage stamp matched its inputs, so nothing was built
again, and ran::

    make rf-report RF_THREADS=3 THREADS=3

with its defaults (the build's own netlist as ``RF_NETLIST``). It took 3 min 20 s. The synthesized
netlist has sha256 6f7f60f3e14c32c4..., the netlist of release 1.1 byte for byte, since the RTL did
not change, and the ``RF_ENTRIES=24`` synthesis gave it again. The figures are summed up in
``doc/register_file.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rf_17320c3)
     - Release 1.2 (rf_f26e5f7)
   * - Synthesized cells, register file cells and share
     - 71,790, 4,080, 5.7%
     - 71,790, 4,080, 5.7%
   * - Layout cells, without taps and fill
     - 77,256
     - 79,277
   * - Layout cell area with SRAMs (um2)
     - 19,401.7
     - 19,523.9
   * - Register file cells, area (um2), share of cells
     - 4,071, 630.4, 5.3%
     - 4,075, 629.7, 5.1%
   * - Register file by output cone, with the repair buffers that drive it
     - 3,133, 4,136
     - 3,133, 4,162
   * - Spare cells
     - none
     - 1,406
   * - Clock tree cells
     - 903
     - 895
   * - Hold repair buffers
     - 575
     - 802
   * - Timing repair buffers and inverters
     - 4,260
     - 4,574
   * - Slew and load repair buffers, port buffers
     - 4, 177
     - 5, 178
   * - Taps, fill and decaps
     - 112,028
     - 112,181
   * - Worst read-port setup at SS, from the address / from the entries (ps)
     - +30.0 (R2) / +46.7 (R5)
     - +32.1 (R1) / +66.4 (R0)
   * - Worst read-port hold at FF, from the address / from the entries (ps)
     - +87.5 (R1) / +62.6 (R1)
     - +100.2 (R1) / +59.7 (R6)
   * - Block's worst setup at SS, hold at FF, same sessions (ps)
     - +30.0, +5.1
     - +32.1, +10.0
   * - Register-file sizes 24, 32 and 40, block cells
     - 71,790, 73,165, 75,515
     - 71,790, 73,165, 75,515
   * - The file synthesized on its own
     - 5,642 cells, 624 registers, 796.9 um2
     - 5,642 cells, 624 registers, 796.9 um2

The spares are a row of their own (1,406 cells, 151.0 um2) and count in no unit. The file has four
layout cells more than in 1.1 and the same 648 named cells. Its share falls to 5.1% because the
layout grew by 2,021 cells, mostly the spares, 227 hold buffers more (the ECO now repairs hold to
10 ps, and once more under the shift SDC) and 314 timing repair cells more.

The leakage recovery stage now stops at +32 ps on the flow's extraction instead of +30 ps, and the
read ports sit at that bar again. Three ports lie within 1 ps of the block's worst path from the
address (R0, R1 and R5 at +32.1 to +32.6 ps) and R3 within 7 ps, and R1 is the block's worst path
in the same session. The ports have the margin of the bar and nothing more, as in 1.1:

::

    Startpoint: u_engine.u_regfile.address[1][4]$_SDFFE_PP0P_
    Endpoint: u_engine.g_lane[1].u_lane.sample_i[4]$_SDFFE_PP0P_
                          286.6  286.6   clock network delay (propagated)
        27   17.4  136.5  107.9  596.1 ^ _089413_/Y (OR3x2_ASAP7_75t_R)
        12   11.6  144.6  115.1  711.2 v _089414_/Y (INVx1_ASAP7_75t_R)
    ...
                   36.4    0.4 1151.9 ^ u_engine.g_lane[1].u_lane.sample_i[4]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_L)
                          229.8 1229.8   clock network delay (propagated)
                                  32.1   slack (MET)

The lane register behind the lane's clock gate is clocked 56.8 ps before the address register here
(40.7 ps on the worst path of 1.1), and the path pays that on top of its data delay. Hold from the
address rose at R0, R1 and R3 and fell at the other ports, by up to 21.2 ps at R5, and its lowest
figure is +100.2 ps at R1. The lowest hold from the entries is +59.7 ps at R6, 49.7 ps above the
block's worst.

Not checked: the slacks come from the flow's extraction, not from sign-off's parasitics, and the
report ran once. Sign-off reports only its worst path, which in the whole run is not a read port
(+37.4 ps at SS, from the LMS update into a tap bank). Its timing tables keep the worst path of every
endpoint, and where that path starts at a port's address register they read R0 to R3 at +49.3 to
+60.1 ps, R5 at +50.7 ps and R7 at +66.9 ps. These are only upper bounds of the ports' worst, since
an endpoint whose worst path starts elsewhere hides its address path, but they lie 17 to 20 ps
above the flow's figures for the same ports. ``make picture-units`` ran on the same layout and gave
``runs/floorplan_1.2.png`` (run record `spares_1.2 <spares_1.2.rst>`_).
