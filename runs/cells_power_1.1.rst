Cells and power of the 1.1 layout
=================================

Release 1.1 gates the scheduler queues and the six SRAM clocks, repairs hold where the wires are
known and recovers leakage with RVT cells. This record gives the tables of
`cells_power_1.0 <cells_power_1.0.rst>`_ again for the release 1.1 layout, so that the two releases
can be compared line by line.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (1ec9fc3)
     - 1.1 (17320c3)
   * - Standard cells placed, at synthesis
     - 89,072, 73,066
     - 77,250, 71,790
   * - Hold buffers
     - 11,446
     - 575
   * - Repair buffers (``rebuffer``, ``load_slew``)
     - 4,177
     - 4,264
   * - Clock tree buffers, clock gates
     - 773, 104
     - 903, 142
   * - Cell area without SRAMs
     - 13,158 um2
     - 12,379 um2
   * - Power at TT on the workload (``power_mw``)
     - 50.86 mW
     - 29.94 mW
   * - SRAMs, computed and fixed
     - 16.94 + 16.00 mW
     - 1.14 + 16.00 mW
   * - Clock trees
     - 5.30 mW
     - 3.83 mW
   * - Registers
     - 10.21 mW
     - 6.81 mW
   * - Logic
     - 1.89 mW
     - 1.72 mW
   * - Hold buffers, repair buffers, ties and port buffers
     - 0.126, 0.391, 0.007 mW
     - 0.002, 0.424, 0.007 mW
   * - Leakage at SS, all and of the cells (``make leakage``)
     - 1.890, 1.117 mW
     - 1.080, 0.307 mW
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +46.3, +13.2 ps
     - +35.3, +5.2 ps
   * - Insertion delay on ``core_clk``, ``ctl_clk``, sign-off parasitics
     - 306.7, 303.8 ps
     - 312.8, 280.6 ps
   * - Insertion delay on ``core_clk``, ``ctl_clk``, the check's own extraction
     - 299.5, 300.6 ps
     - 304.0, 277.3 ps
   * - SLVT share, RVT share
     - 2.63%, 0%
     - 0.58%, 84.14%
   * - Static IR drop
     - 1.92% (13.5 mV)
     - 1.25% (8.7 mV, ``VSS``)
   * - Port slack ``smp_*`` in, setup SS and hold FF
     - 343.1, 23.6 ps
     - 308.4, 22.6 ps
   * - ``dec_*`` in
     - 212.2, 29.6 ps
     - 85.8, 22.5 ps
   * - ``dec_*`` out
     - 273.7, 63.4 ps
     - 224.3, 56.7 ps
   * - ``axil_*`` in
     - 786.1, 16.5 ps
     - 752.6, 14.4 ps
   * - ``axil_*`` out
     - 751.9, 43.0 ps
     - 715.1, 57.5 ps
   * - ``scan_*`` in
     - 305.0, 15.6 ps
     - 303.7, 20.3 ps
   * - ``scan_*`` out
     - 317.7, 41.3 ps
     - 200.1, 45.1 ps
   * - resets in, setup SS
     - 939.3 ps
     - 904.8 ps

The 1.0 figures are those of `release_1.0 <release_1.0.rst>`_ and `cells_power_1.0
<cells_power_1.0.rst>`_, with the check's own extraction from `leakage_1.1 <leakage_1.1.rst>`_ and
the port slack from the flat runs of the release build (``views_work/flat_SS.txt`` and
``flat_FF.txt``). The 1.1 port slack comes from the same files of run `views_17320c3
<views_17320c3.rst>`_. Power fell by 20.9 mW, of which 15.8 mW is the SRAM clocks, 3.4 mW the
registers (the scheduler queues alone 3.3 mW) and 1.5 mW the clock trees. The timing margins are
what the leakage recovery stage left, down to its bars. The port groups lost setup for the same
reason, the ``dec_ready`` input most (126 ps).

The layout and the sign-off run
-------------------------------

We built the release 1.1 layout at 17320c3 from synthesis with ``make final THREADS=4``. Its final
DEF has md5 1a74999df15eccd7d0519e1fe61b780e and sha256 11cbab7a8e16588b..., the DEF that the
partial sign-off ``so-int`` read (``layout/final.def`` there, and the hash in the inputs of its
``report.json``). That run checked placement, routing, LVS, electrical, slack, power, IR and clocks,
passed all eight, and left the other 25 checks out (from its log)::

    PASS  placement    4 of 4 items passed, 39 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  electrical   13 of 13 items passed, 1190 s
    PASS  slack        36 of 36 items passed, 1193 s
    PASS  routing      6 of 6 items passed, 1326 s
    PASS  power        4 of 4 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1815 s
    PASS  clocks       16 of 16 items passed, 2330 s
    figures: die_area_um2=34117 core_area_um2=34117 cell_area_um2=12379 wire_length_um=6.2582e+05 power_mw=29.937 period_ns=1 setup_slack_ns=0.035342 hold_slack_ns=0.005231
    SIGNOFF PARTIAL bdm (not signed off): 8 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, drc, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its worst setup path at SS is a lane path (``u_engine.g_lane[2].u_lane.sample_i[7]`` to
``ii_high[21]``, +35.3 ps), and its worst hold at FF a shift step from the RAM arbiter's forwarded
data into an entry's scan input (+5.2 ps). The IR drop is 1.04% on ``VDD`` and 1.25% on ``VSS``,
both at buffers near the root of the ``core_clk`` tree.

The tables were made from a copy of that run (``build/so-int``) and this build's stage DEFs and
final database, in a clean output folder::

    make -j4 recovery-hold recovery-stages recovery-power recovery-gating RECOVERY_SIGNOFF=build/so-int
    make recovery-sram RECOVERY_SIGNOFF=build/so-int
    make recovery-fails RECOVERY_SIGNOFF=build/so-int

The first command took 3 min 31 s and the second 33 s. The copy has everything the scripts read
(``report.json``, ``power/instances.tsv`` and ``macro*.lib``, ``activity/activity.tcl``,
``parasitics/SS.spef`` and ``FF.spef``). Two changes to the scripts were needed first. Their timing
sessions loaded only the LVT and SLVT Liberty (``FLOW_VTS``), which leaves the 64,997 RVT cells
without timing or leakage, so they now take ``FINAL_VTS``. The stage table now reads
``10_leakage.def`` where the flow has one. The 1.0 power table came out as before with both changes
(``make recovery-power R10=...`` on the release build, 50.861 mW and 1.8905 mW at SS).

``make leakage`` on the final database gave::

    leakage slow 1.080 mW
    leakage slow SRAM 0.773 mW in 6 cells
    leakage slow SLVT 0.027 mW in 451 cells
    leakage slow LVT  0.166 mW in 11802 cells
    leakage slow RVT  0.113 mW in 64997 cells
    leakage typical 0.803 mW

and the project checks ``make check-insertion check-vt CHECK_SIGNOFF=build/so-int`` (sign-off's SS
parasitics) and ``make check-insertion CHECK_SIGNOFF=build/none`` (the check's own extraction)::

    core_clk: 14359 pins, insertion delay max 312.8 ps, mean 284.5 ps, min 220.4 ps (limit 350 ps)
    ctl_clk: 408 pins, insertion delay max 280.6 ps, mean 279.0 ps, min 277.3 ps (limit 350 ps)
    thresholds: 0.58% SLVT, 15.28% LVT, 84.14% RVT
    core_clk: 14359 pins, insertion delay max 304.0 ps, mean 277.4 ps, min 214.7 ps (limit 350 ps)
    ctl_clk: 408 pins, insertion delay max 277.3 ps, mean 275.9 ps, min 274.7 ps (limit 350 ps)

The earliest ``core_clk`` sinks are the SRAM clock pins (220.4 to 235.4 ps on sign-off's parasitics).

Hold buffers
------------

Each buffer named ``hold*`` was followed forward through buffers and inverters to the endpoints it
feeds, and on through logic where the chain met a gate (5 buffers).

==============  =======  ========  ======  =========  ==========================
endpoint class  buffers  area_um2  share   endpoints  endpoint pins (buffers)
==============  =======  ========  ======  =========  ==========================
scan input          266      18.8   46.3%        246  SI 266
SRAM pin              0       0.0    0.0%          0
register data       308      26.5   53.6%        226  D 308
output port           0       0.0    0.0%          0
mixed                 1       0.1    0.2%          2  register data+scan input 1
all                 575      45.4  100.0%        474
==============  =======  ========  ======  =========  ==========================

No hold buffer serves an SRAM pin (2,138 in 1.0), because the SRAMs are now clocked about 40 ps
before the registers that feed them (at FF, on the clock-tree stage's estimates). Scan inputs take 266 buffers (8,660). The hold buffers are
0.4% of the cell area, against 6.9% in 1.0. 419 of them are the kit's HB delay cells, and after the
leakage recovery stage 537 are RVT:

============  =======  ========  ==========  =============  =====
first in      buffers  area_um2  scan input  register data  mixed
============  =======  ========  ==========  =============  =====
7_clock_tree      324      25.8         136            187      1
8_route           166      14.6          47            119      0
9_eco              85       5.0          83              2      0
all               575      45.4         266            308      1
============  =======  ========  ==========  =============  =====

===================  =======  ===================  =======
cell                 buffers  cell                 buffers
===================  =======  ===================  =======
HB2xp67_ASAP7_75t_R      142  BUFx4_ASAP7_75t_R         79
HB3xp67_ASAP7_75t_R      132  BUFx2_ASAP7_75t_R         64
HB1xp67_ASAP7_75t_R      112  BUFx4_ASAP7_75t_L          9
HB3xp67_ASAP7_75t_L       25  BUFx2_ASAP7_75t_L          4
HB4xp67_ASAP7_75t_R        8
===================  =======  ===================  =======

No stage took a hold buffer out or gave it another cell before the leakage stage, which swapped 537
of them to RVT.

As for 1.0, each class's buffers were taken out of a scratch copy of the final database and every
endpoint was timed at one corner a session, with the case on ``scan_en`` lifted, sign-off's
parasitics on every net but the joined ones, and those estimated from the placement. With nothing
removed and the SE pins left aside, the sessions give +19.21 ps at SS and +5.18 ps at FF (sign-off:
+19.295 and +5.231 ps).

=============  ======  =========  ==========  ===========  =============  ==============  =======
class          corner  endpoints  worst with  median with  worst without  median without  below 0
=============  ======  =========  ==========  ===========  =============  ==============  =======
scan input     SS            246        36.0         81.0          -11.9            41.3        4
scan input     FF            246         8.2         25.4          -14.6             7.1       38
register data  SS            226        53.8        104.6           -6.2            47.3       23
register data  FF            226        14.2         40.2          -10.1             7.9       88
mixed          SS              2       104.1        108.9           29.8            41.5        0
mixed          FF              2        30.5         34.3           -2.9             2.8        1
=============  ======  =========  ==========  ===========  =============  ==============  =======

=============  =========  ===  =======  ============  =========  ==========  =========
class                     all  fail SS  fail FF only  FF 0-5 ps  FF 5-15 ps  FF 15 ps+
=============  =========  ===  =======  ============  =========  ==========  =========
scan input     endpoints  246        4            36         62         131         13
\              buffers    266        5            37         64         138         22
register data  endpoints  226       23            65          8          62         68
\              buffers    308       46            65          8          66        123
mixed          endpoints    2        0             1          0           1          0
\              buffers      1        0             1          0           0          0
=============  =========  ===  =======  ============  =========  ==========  =========

============  =======  =======  ============  =========  ==========  =========
first in      buffers  fail SS  fail FF only  FF 0-5 ps  FF 5-15 ps  FF 15 ps+
============  =======  =======  ============  =========  ==========  =========
7_clock_tree      324       51           103         58         103          9
8_route           166        0             0          6          30        130
9_eco              85        0             0          8          71          6
============  =======  =======  ============  =========  ==========  =========

Nearly half of the clock-tree stage's buffers (154 of 324) serve ends that miss without them. The
route stage's 166 and the ECO's 85 serve ends that keep 0 ps or more at FF without them, by this
count. The route stage repairs only ends that miss on its global-route estimates and the ECO only
ends under 5 ps, so its 160 and the ECO's 77 buffers at ends that read 5 ps or more here were put in
against figures lower than these. Either the stage's estimates read those ends too low, or the
estimates of the joined nets read them too high here, and the error table below shows that the
latter can be off by tens of ps at single ends. We did not sort out which.

=============  ======  =========  ====  ======  =======  ===========
class          corner  endpoints  mean  lowest  highest  within 2 ps
=============  ======  =========  ====  ======  =======  ===========
scan input     SS            246  +2.3    -8.4    +47.8          60%
scan input     FF            246  +1.2    -3.9    +40.2          88%
register data  SS            226  +1.6   -11.8    +23.0          69%
register data  FF            226  +0.8    -5.2    +14.9          91%
=============  ======  =========  ====  ======  =======  ===========

With the case on ``scan_en`` lifted, the SE pins are the worst endpoints of the block, at
-37.53 ps at SS and -12.21 ps at FF (``u_engine.u_lms.product_iq[22]$_SDFF_PP0_/SE``), against
-22.70 and -9.21 ps in 1.0. Both modes hold ``scan_en`` by case analysis, so neither the flow nor
sign-off times them.

Repair buffers and resized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells count to the first stage DEF that holds their name. The synthesized netlist gives 70,808 of
the final layout's cells.

==============  ==========  ====  ========  =========  ===========  =====
first in        clock tree  hold  rebuffer  load_slew  port buffer  remap
==============  ==========  ====  ========  =========  ===========  =====
4_global_place                        4212
6_detail_place                                      4          177
7_clock_tree           903   324        48                           514
8_route                      166
9_eco                         85
10_leakage
final                  903   575      4260          4          177    514
==============  ==========  ====  ========  =========  ===========  =====

Unlike 1.0, the clock-tree stage adds 48 rebuffer and 514 remapped cells in its repair, and it
takes out 957 cells (362 rebuffer, 594 synthesized and one load_slew buffer). The next table counts
the cells that kept their name but changed cell. The threshold column counts swaps to a twin of the
same function and size.

===============================  =======  =========  ==============  =================================================
stages                           resized  threshold  other function  of which
===============================  =======  =========  ==============  =================================================
3_scan_swap to 4_global_place       2465          0               0  synthesized 2465
5_scan_stitch to 6_detail_place     2276        403              16  synthesized 1681, rebuffer 1014
6_detail_place to 7_clock_tree      2158        243               9  synthesized 1695, rebuffer 669, port buffer 43,
                                                                     load_slew 3
7_clock_tree to 8_route             1501        275               3  synthesized 1350, rebuffer 385, remap 44
8_route to 9_eco                       0          0               1  port buffer 1
9_eco to 10_leakage                    0      65019               0  synthesized 61000, rebuffer 3033, hold 537,
                                                                     remap 268, port buffer 177, load_slew 4
===============================  =======  =========  ==============  =================================================

The scan swap gave 14,757 flops their scan cell and is left out. The ECO touched 86 cells (new,
resized or moved, from its log), most of them hold buffers, which count in the first table.

Power at TT on the workload
---------------------------

Sign-off's ``power/instances.tsv`` by group, with its fixed 16 mW for the six SRAMs on top. The
groups sum to sign-off's internal, switching and leakage figures to 1e-6 mW, and every instance of
the layout has exactly one row.

=====================  ======  ========  =========  =======  ======  =====
group (mW)             cells   internal  switching  leakage  total   share
=====================  ======  ========  =========  =======  ======  =====
SRAMs                       6     0.351      0.012    0.773   1.137   8.2%
clock buffers             903     1.462      2.282    0.003   3.747  26.9%
clock gates               142     0.074      0.007    0.001   0.082   0.6%
registers               14761     6.578      0.226    0.009   6.813  48.9%
logic                   56412     0.712      0.993    0.018   1.724  12.4%
hold buffers              575     0.001      0.001    0.000   0.002   0.0%
repair buffers           4264     0.062      0.359    0.003   0.424   3.0%
ties and port buffers     193     0.003      0.004    0.000   0.007   0.1%
computed               189284     9.243      3.885    0.808  13.937   100%
fixed SRAM figure                                            16.000
power_mw                                                     29.937
=====================  ======  ========  =========  =======  ======  =====

The 112,028 taps, fill and decap cells draw nothing. The groups line up with sign-off's own split:
clock 3.829 mW, sequential 6.813 mW and combinational 2.157 mW. The registers now take half of the
computed power, and the SRAMs, which took 48.6% in 1.0, take 8.2%, mostly their leakage.

Leakage at SS
~~~~~~~~~~~~~

``scripts/recovery/leakage_cells.tcl`` in the set-up of ``make leakage`` gave 1.080174 mW, the same
as ``report_power`` in that session.

=====================  ======  ======  ======  ======  ======  =====
group (mW)             L       SL      R       SRAM    total   share
=====================  ======  ======  ======  ======  ======  =====
SRAMs                                          0.7734  0.7734  71.6%
clock cells            0.0313                          0.0313   2.9%
registers              0.0476  0.0012  0.0484          0.0973   9.0%
logic                  0.0701  0.0260  0.0585          0.1547  14.3%
hold buffers           0.0003          0.0005          0.0008   0.1%
repair buffers         0.0167  0.0001  0.0056          0.0224   2.1%
ties and port buffers  0.0000          0.0002          0.0002   0.0%
all                    0.1661  0.0274  0.1133  0.7734  1.0802   100%
cells                   11802     451   64997       6   77256
=====================  ======  ======  ======  ======  ======  =====

The cells leak 0.307 mW, against 1.117 mW in 1.0. The 64,997 RVT cells (84% of them) leak 0.113 mW,
less than the 11,802 LVT cells left (0.166 mW). The 451 SLVT cells leak 0.027 mW, 9% of the cells'
leakage. An LVT register leaks 0.028 uW and an SLVT one 0.306 uW; LVT logic 0.009 uW and SLVT logic
0.059 uW. The clock cells keep LVT, as the stage leaves them.

Clock gating
------------

A register counts as gated when its clock, traced back through buffers and inverters, comes from a
clock gate. 10,181 of the 14,761 registers are gated, where 1.0 had 7,541, and the six SRAM clock
gates drive the SRAMs alone. No gate stands behind another.

========  =========  =====  =====  ===========  ===========
clock     registers  gated  share  register mW  of it gated
========  =========  =====  =====  ===========  ===========
core_clk      14353  10181  70.9%        6.558        1.502
ctl_clk         408      0     0%        0.255        0.000
========  =========  =====  =====  ===========  ===========

The enable duty of a gate is the duty of its ENA pin in sign-off's activity annotation. The share of
clock pulses it passes came out equal to the duty, to four places, for all 142 gates.

=============================================  =====  =========  ==========  =========  =========  ============
clock gates                                    gates  registers  least duty  mean duty  most duty  registers mW
=============================================  =====  =========  ==========  =========  =========  ============
u_engine.g_lane[*].u_lane.u_cg                     4       1656      0.3628     0.3698     0.3725         1.160
u_engine.g_bank[*].u_taps.u_cg                     2       1536      0.1216     0.1361     0.1506         0.240
u_engine.u_lag_bank.u_cg                           1       1024      0.0350     0.0350     0.0350         0.047
u_writer.u_pack.g_channel[*].g_slot[*].u_gate     64       1600      0.0013     0.0013     0.0013         0.029
u_engine.u_regfile.g_entry[*].u_cg                24        576      0.0054     0.0070     0.0109         0.012
u_ram_arb.g_ram[*].g_entry[*].u_cg                 8       1024      0.0005     0.0006     0.0006         0.011
u_sched.g_queue[*].u_queue.u_entry_cg             16       2112      0.0007     0.0008     0.0009         0.003
u_sched.g_queue[*].u_queue.u_held_cg              16        528      0.0005     0.0005     0.0005         0.000
u_ram_arb.u_forward_cg                             1        125      0.0005     0.0005     0.0005         0.000
u_fs_ram.u_cg                                      1     (SRAM)      0.0643     0.0643     0.0643
u_lag_ram.u_cg                                     1     (SRAM)      0.0310     0.0310     0.0310
u_smp_ram0.u_cg to u_smp_ram3.u_cg                 4     (SRAM)      0.0084     0.0087     0.0092
=============================================  =====  =========  ==========  =========  =========  ============

The scheduler queues' 2,720 registers now draw 0.116 mW, against 3.391 mW in 1.0, and the 2,640 of
them behind the 32 new gates draw 0.003 mW of that. Their entry gates open in 0.08% of cycles and the held-record gates in 0.05%. The
largest ungated units are now the writer (1.345 mW), the loop (0.691 mW) and the reader
(0.429 mW). Ungated registers whose output changes in fewer than one cycle in a thousand still draw
2.263 mW:

=========  =======================  ====  =====  ==========
registers  changes per 1000 cycles  bits  mW     uW per bit
=========  =======================  ====  =====  ==========
ungated    below 1                  2050  2.263       1.104
ungated    1 to 10                  1264  1.439       1.138
ungated    10 to 100                1063  1.299       1.222
ungated    100 and more              203  0.310       1.526
gated      below 1                  6726  0.190       0.028
gated      1 to 10                  1817  0.161       0.089
gated      10 to 100                 934  0.610       0.653
gated      100 and more              704  0.541       0.769
=========  =======================  ====  =====  ==========

The largest of them are the writer's per-channel state (``piece_start``, ``wp``, ``length``,
``piece_word``, ``wp_word``, 608 bits and 0.695 mW, all changing less than once in a thousand
cycles) and the reader's ``buffer_data`` (250 bits, 0.289 mW, 5 changes in a thousand). We have
not looked at their enables.

SRAMs
-----

``make recovery-sram`` ran the workload case in the bench's Verilator set-up with
``tests/sram_use.sv`` bound in (BENCH PASS, 42,357 cycles out of reset). Every count is that of
1.0, and the RTL duties agree with the ``ce_in`` duties that sign-off annotated.

==========  =======  ========  =============  ======  =====  ====  ======
SRAM        enabled  RTL duty  sign-off duty  writes  reads  used  unused
==========  =======  ========  =============  ======  =====  ====  ======
u_smp_ram0      390    0.0092         0.0092     159    231   162      69
u_smp_ram1      356    0.0084         0.0084     157    199   149      50
u_smp_ram2      355    0.0084         0.0084     157    198   145      53
u_smp_ram3      370    0.0087         0.0087     157    213   158      55
u_fs_ram       2726    0.0644         0.0643    1465   1261  1261       0
u_lag_ram      1312    0.0310         0.0310     784    528   528       0
==========  =======  ========  =============  ======  =====  ====  ======

With the clock gated, each SRAM's clock pin toggles only in its enabled cycles, and the clock pin
power follows the duty (2.690 mW times the duty, 0.173 mW for the filter-state RAM). Sign-off's
internal figure for each SRAM again equals the clock pin's share plus the ``ce_in`` and ``we_in``
transitions, and the bus pins' Liberty energy is again left out of it.

==========  =========  =========  ========  =========  =======  ========  =====  ========
SRAM (mW)   clock pin  ce and we  bus pins  switching  leakage  computed  fixed  sign-off
==========  =========  =========  ========  =========  =======  ========  =====  ========
u_smp_ram0     0.0248     0.0002    0.0331     0.0009   0.1289     0.155    3.0     3.155
u_smp_ram1     0.0226     0.0002    0.0331     0.0006   0.1289     0.152    3.0     3.152
u_smp_ram2     0.0225     0.0002    0.0331     0.0003   0.1289     0.152    3.0     3.152
u_smp_ram3     0.0235     0.0002    0.0332     0.0006   0.1289     0.153    3.0     3.153
u_fs_ram       0.1730     0.0004    0.0115     0.0087   0.1289     0.311    2.0     2.311
u_lag_ram      0.0833     0.0005    0.0053     0.0012   0.1289     0.214    2.0     2.214
all            0.3497     0.0016    0.1493     0.0124   0.7734     1.137   16.0    17.137
==========  =========  =========  ========  =========  =======  ========  =====  ========

The computed SRAM power is now two thirds leakage. Holding ``ce`` low in the 227 unused sample RAM
reads would save one gated clock pulse each, 14.4 uW on the workload, as estimated for 1.0.

Checks of the scripts
---------------------

``make recovery-fails`` feeds the power and SRAM tables a sign-off instance table that has lost its
first hold buffer's row and whose filter-state RAM draws 1% more internal power. On the 1.1 layout it
first dropped no row, since it named ``hold10000``, which exists in 1.0 only, and the power table
failed on the SRAM change alone. A hold buffer that never toggles draws so little that no sum of the
power table noticed its row missing (``hold6514``, 40 pW of leakage, passed by hand). The power table
now requires exactly one row for every instance of the layout, and the target drops the first
``hold*`` row it meets. Both scripts then failed, each on its own fault::

    scripts/recovery/power_groups.py: FAIL, the power table has no row for 1 of the 189284 instances of build/flow/final/bdm.def, such as ['hold6514']
    scripts/recovery/sram_power.py: FAIL, u_fs_ram: the clock and single-bit pins give 0.173429 mW, sign-off 0.175163 mW

Not checked
-----------

* The sign-off figures come from the partial run ``so-int``. DRC, gate-level simulation,
  equivalence, the bench and 21 further checks were not in it. The whole run ``release_1.1`` of the
  same layout will give the release figures.
* The hold slacks without buffers rest on placement estimates of the joined nets, off by up to
  48 ps at single endpoints (error table above).
* The SE pins' hold with ``scan_en`` free (-37.53 ps at SS) is timed by neither the flow nor
  sign-off, and the tester's ``scan_en`` timing was not looked at.
* Power is sign-off's model on the one workload, with the SRAMs on their typical-only views and
  the fixed SRAM figures. The SRAM monitor ran in Verilator only.
* The ungated registers named above were not checked for a usable enable.
