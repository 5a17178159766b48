Register-file report on the release layout (61045eb)
=====================================================

``make rf-report`` was run at 61045eb on the final database of the release layout, which is the frozen
RTL of 508f019 placed in the fixed outline with the pin order of ``doc/integration.rst`` (the change
is described in ``runs/pins_87414ee.rst``). The report ran with its defaults, ``RF_THREADS=4`` and the
build's own synthesized netlist as ``RF_NETLIST``. That netlist is byte-identical to the frozen one,
``/var/cache/bdm-frozen/bdm_508f019.v`` (sha256 1a18fdcbbfd5c67f...), and the final DEF has sha256
a741d6258f8215e0.... ``make picture-units`` then drew ``runs/floorplan_61045eb.png`` from the same
cell map. The figures are summed up in ``doc/register_file.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (rf_d894077)
     - After (rf_61045eb)
   * - Layout cells, without taps and fill
     - 89,033
     - 89,078
   * - Layout cell area with SRAMs (um2)
     - 20,245.6
     - 20,180.6
   * - Register file cells, area (um2), share of cells
     - 4,107, 635.1, 4.6%
     - 4,114, 630.0, 4.6%
   * - Register file by output cone, with the repair buffers that drive it
     - 3,117, 4,329
     - 3,118, 4,367
   * - Clock tree cells
     - 656
     - 773
   * - Hold repair buffers
     - 11,816
     - 11,446
   * - Timing repair buffers and inverters
     - 3,942
     - 4,175
   * - Slew and load repair buffers, port buffers
     - 12, 177
     - 2, 176
   * - Taps, fill and decaps
     - 112,189
     - 114,070
   * - Worst read-port setup at SS, from the address / from the entries (ps)
     - +83.3 (R1) / +226.8 (R1)
     - +88.6 (R0) / +270.3 (R3)
   * - Worst read-port hold at FF, from the address / from the entries (ps)
     - +94.4 (R4, R6) / +56.3 (R0)
     - +79.2 (R4) / +57.0 (R6)
   * - Block's worst setup at SS, hold at FF, same sessions (ps)
     - +43.5, +13.8
     - +38.4, +14.0

Every synthesis figure came out as in rf_d894077: the cells of every unit (4,126 of 73,066 in the
register file), the three register-file sizes (73,066, 73,724 and 76,158 cells) and the file
synthesized on its own (5,642 cells, 624 registers, 796.914 um2). The differences all come from the
layout. The new outline and pins moved the placement, and with it the clock tree and the repair that
follows. The clock trees have 117 cells more, timing repair 233 more and hold repair 370 fewer, so the
block has 45 cells more in all. The register file has 7 cells more and 5.1 um2 less. Its 648 named
cells are the same, so the extra cells are unnamed gates.

Every read port still meets setup at SS and hold at FF. The worst setup is now R0 at +88.6 ps, 50 ps
above the block's worst, while R1 went from +83.3 to +99.4 ps. The R0 path ends in the lane's
imaginary operand register, as the R1 path did:

::

    Startpoint: u_engine.u_regfile.address[0][2]$_SDFFE_PP0P_
    Endpoint: u_engine.g_lane[0].u_lane.sample_q[11]$_SDFFE_PP0P_
         6    4.8   62.5   88.2  380.5 v u_engine.u_regfile.address[0][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    ...
         3    3.4   31.5   39.1  819.8 ^ _129692_/Y (OA211x2_ASAP7_75t_L)
    ...
         4    2.6   34.6   53.8  931.4 v _129767_/Y (OR4x1_ASAP7_75t_L)
    ...
         1    0.6   13.3   36.5 1099.8 ^ remap6997/Y (XNOR2x2_ASAP7_75t_L)
    ...
                                  88.6   slack (MET)

From the clock's arrival at the address register (292.3 ps) the clock-to-output, the address decode
and the mux take about 530 ps. The last 310 ps are a chain of OR gates closed by an XNOR, which is the usual form of a
two's complement negation, here the lane's negation of a conjugated operand. The hold slack from the
address registers fell most at R4 and R6, from +94.4 to +79.2 and +79.6 ps, which is still 65 ps above
the block's worst hold. The block's worst slack in the report's sessions, +38.4 ps setup at SS and
+14.0 ps hold at FF, equals the ECO stage's own figures for this layout.

Not checked: the figures are those of the report's output and of the path file it leaves
(``build/rf/ports_slow.txt``), and the report was not repeated. The database was built after the pin
order was merged (d7a32f0) and before 61045eb was committed. The commits between them add make
targets, a leakage script and notes, and change no layout stage, constraint or RTL. The attribution
rule still has no reference to compare with, and the slacks come from the flow's own extraction, not
from the sign-off parasitics. Reading the OR chain as the negation rests on the gate types, as the
gates are unnamed. No single difference between the two layouts was traced to a particular pin.
