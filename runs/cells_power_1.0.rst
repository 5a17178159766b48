Cells and power of the 1.0 layout
=================================

Release 1.1 is to cut area and power with the function unchanged, so we first looked at where the
cells and the power of release 1.0 go. Everything below was read from the release build of commit
1ec9fc3 in ``/var/cache/bdm-release/repo/build``: the stage DEFs and the final database and DEF of
``flow/`` (final DEF sha256 a741d6258f8215e0...) and the sign-off run in ``signoff/bdm`` (its
``power/instances.tsv`` sha256 e94da8cb7869824b..., ``activity/activity.tcl`` 7e503e1947ff57aa...,
``parasitics/SS.spef`` and ``FF.spef``). The release folder was only read. The RTL of this branch is
that of 1ec9fc3.

The tables were made by the scripts of ``scripts/recovery/`` through ``scripts/recovery.mk``, in a
clean output folder, in 5 min 20 s:

::

    make -j4 recovery R10=/var/cache/bdm-release/repo/build
    make recovery-fails R10=/var/cache/bdm-release/repo/build

``R10`` sets ``RECOVERY_FLOW`` and ``RECOVERY_SIGNOFF``, which default to ``build/flow`` and
``build/signoff/bdm``, so the same targets will run on the 1.1 layout. Each table below is a copy of
a file in ``build/recovery`` (``hold_classes.rst``, ``hold_slack.rst``, ``stages.rst``,
``power.rst``, ``clock_gating.rst``, ``clock_gates.rst`` with every gate, and ``sram.rst``), some with
columns left out. ``make recovery-fails`` feeds the power and SRAM tables a sign-off instance table
that has lost one hold buffer's row and whose filter-state RAM draws 1% more internal power. Both
scripts failed on it, as they must::

    scripts/recovery/power_groups.py: FAIL, power_mw less the groups is 15.973098 mW, the limits' SRAM figures give 16.000 mW
    scripts/recovery/sram_power.py: FAIL, u_fs_ram: the clock and single-bit pins give 2.690346 mW, sign-off 2.717250 mW

In short, the SRAMs' clock pins draw 16.1 of the 34.9 mW that sign-off computes, although the SRAMs
are enabled in fewer than 7% of the cycles, and a clock gate in front of each SRAM would take 15.8 mW
off. Ungated registers whose outputs change in fewer than one cycle in a thousand draw another 5.6 mW. Of the
11,446 hold buffers, 7,363 protect endpoints that keep at least 5 ps of hold slack at FF without
them, because hold was repaired with 15 ps in hand on estimated wires.

Hold buffers
------------

Each buffer named ``hold*`` was followed forward through buffers and inverters to the endpoints it
feeds. Where the chain met a logic gate, the trace went on through the gate's fan-out to the next
registers, SRAM pins or ports (91 buffers). A buffer whose endpoints are of two classes is counted as
mixed.

==============  =======  ========  =========  =================================================
endpoint class  buffers  area_um2  endpoints  endpoint pins
==============  =======  ========  =========  =================================================
scan input         8660     669.6       7861  SI
SRAM pin           2138     185.5        671  wd_in 1919, addr_in 187, we_in 26, ce_in 15
register data       628      53.6        307  D
output port           0       0.0          0
mixed                20       1.7         27  13 data and scan input, 7 with an SRAM pin
all               11446     910.3       8857
==============  =======  ========  =========  =================================================

The hold buffers are 6.9% of the 13,158 um2 of standard cells, and three quarters of them sit on
scan paths, mostly a lone BUFx2 between one flop's QN and the next flop's SI (7,140 of the 7,861
scan endpoints have a single buffer). A buffer counts to the first stage whose DEF, written with the
stage's database, holds its name. No stage took a hold buffer out again, so no name can have
been used twice.

============  =======  ========  ==========  ========  =============  =====
first in      buffers  area_um2  scan input  SRAM pin  register data  mixed
============  =======  ========  ==========  ========  =============  =====
7_clock_tree    10285     822.8        7905      1967            399     14
8_route          1024      77.6         679       146            193      6
9_eco             137      10.0          76        25             36      0
============  =======  ========  ==========  ========  =============  =====

The routing stage gave 490 of the clock-tree stage's hold buffers another cell and the ECO 27 more.

To find what required each class, we took that class's buffers out of a scratch copy of the final
database (``remove_buffers`` in the layout tool's session, nothing written back) and timed every
endpoint at one corner a session. The timing set-up is the flow's after the clock tree (the
functional SDC, propagated clocks), with the case on ``scan_en`` lifted. Note that the flow itself
repaired hold with ``scan_en`` held at 0, as sign-off times it. Lifting the case adds the 14,861 SE
pins to the 30,370 endpoints timed with it. No SI slack moves, because the kit's Liberty gives SI a
hold check with no condition on SE, and of the other class endpoints only
``u_engine.u_lms.delta_q[9]$_SDFF_PP0_/D`` moved (by 2.6 ps at FF). Every net keeps sign-off's extracted parasitics
(``parasitics/SS.spef`` and ``FF.spef``, read by ``read_spef``) except the nets on either side of the
removed buffers. Those are dropped from a copy of the SPEF, and the timer estimates them from the
placement. With nothing removed and the SE pins left aside, the sessions give sign-off's own figures,
+31.84 ps at SS and +13.22 ps at FF (sign-off: +31.857 and +13.209).

=============  ======  =========  ===========  ============  ==============  ===============  ===========
class          corner  endpoints  worst, with  median, with  worst, without  median, without  below 0 ps
=============  ======  =========  ===========  ============  ==============  ===============  ===========
scan input     SS           7861         37.5          59.7           -33.5             36.3            6
scan input     FF           7861         15.6          24.8           -21.3             11.9          368
SRAM pin       SS            671         89.3         112.9            16.2             45.2            0
SRAM pin       FF            671         21.1          30.9           -21.8             -5.3          475
register data  SS            307         48.6          73.5           -16.4             47.7           96
register data  FF            307         15.8          30.1           -17.0             16.1          101
mixed          SS             27         49.8          72.8            10.2             42.8            0
mixed          FF             27         20.1          29.8            -4.4             14.6            1
=============  ======  =========  ===========  ============  ==============  ===============  ===========

The next table sorts the endpoints by the corner that needs their buffers, and each buffer by the
most demanding of its endpoints. The slow corner needs buffers at 102 endpoints, all but 6 of them
register data inputs, where a late capture clock at SS beats a short path. The fast corner alone
needs them at 843 more, most of them SRAM pins. Everything else meets hold at FF without its buffers.

=============  =========  ====  =======  ============  =========  ==========  ========
class                     all   fail SS  fail FF only  FF 0-5 ps  FF 5-15 ps  FF 15 ps+
=============  =========  ====  =======  ============  =========  ==========  ========
scan input     endpoints  7861        6           362        721        6208       564
\              buffers    8660       19           793       1050        6231       567
SRAM pin       endpoints   671        0           475         66          63        67
\              buffers    2138        0          1714        184         136       104
register data  endpoints   307       96             5          6          35       165
\              buffers     628      289            12         16          66       245
mixed          endpoints    27        0             1          2          13        11
\              buffers      20        0             2          4          12         2
=============  =========  ====  =======  ============  =========  ==========  ========

By stage, the clock-tree stage put in 6,608 buffers whose endpoints keep 5 ps or more at FF without
them. That stage repairs to a 15 ps margin on wires estimated from the placement. The routing stage
added 686 such buffers on global-route estimates, and the ECO on extracted wires, with a 5 ps margin,
only 69.

============  =======  =======  ============  =========  ==========  ========
first in      buffers  fail SS  fail FF only  FF 0-5 ps  FF 5-15 ps  FF 15 ps+
============  =======  =======  ============  =========  ==========  ========
7_clock_tree    10285      301          2280       1096        6268       340
8_route          1024        7           206        125         152       534
9_eco             137        0            35         33          25        44
============  =======  =======  ============  =========  ==========  ========

The scan input buffers are needed in shift mode only, since SI is captured only while ``scan_en``
is asserted. Their hold check does not depend on the mode, so functional timing checks it as well, and
sign-off's shift and functional hold figures are the same (+31.857 ps at SS, +13.209 ps at FF).
The other classes are needed in functional mode.

The joined nets are estimated, so we timed each class once more with its buffers left in and only the
same nets estimated. The difference from the extracted slack is the error of the estimate. At FF it
is within 2 ps at 98% of the scan endpoints and 72% of the SRAM pins, but single endpoints are off by
-8 to +33 ps, so the counts near 0 and 5 ps are good to a few endpoints, not exactly.

=============  ======  =========  ====  ======  =======  ===========
class          corner  endpoints  mean  lowest  highest  within 2 ps
=============  ======  =========  ====  ======  =======  ===========
scan input     SS           7861  +0.5   -13.5    +42.3          87%
scan input     FF           7861  +0.2    -6.6    +32.7          98%
SRAM pin       SS            671  +1.1   -21.3    +25.5          61%
SRAM pin       FF            671  +1.0    -8.4    +20.9          72%
register data  SS            307  +0.7    -0.9    +15.7          94%
register data  FF            307  +0.4    -0.5     +9.8          97%
=============  ======  =========  ====  ======  =======  ===========

With the case on ``scan_en`` lifted, the SE pins are the worst endpoints of the block, at -22.70 ps
at SS and -9.21 ps at FF (``u_engine.u_lms.product_ii[11]$_SDFF_PP0_/SE``). Both modes hold
``scan_en`` by case analysis, so neither the flow nor sign-off times the scan enable's own hold, and
its tree is kept from repair.

Repair buffers and resized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells count to the first stage DEF that holds their name. The final layout has no cell named
``buffer*`` or ``split*``. Its 4,175 ``rebuffer*`` cells (1,877 inverters and 2,298 buffers, 266 of
them BUFx5) all come from global placement and detailed placement. Setup repair after the clock tree
added no cell and only resized.

==============  ==========  =====  ========  =========  ===========  =====
first in        clock tree  hold   rebuffer  load_slew  port buffer  remap
==============  ==========  =====  ========  =========  ===========  =====
4_global_place                         3965
6_detail_place                          210          2          176    306
7_clock_tree           773  10285
8_route                      1024
9_eco                         137
==============  ==========  =====  ========  =========  ===========  =====

Detailed placement also took out 678 of global placement's 4,643 ``rebuffer`` cells. The next table
counts the cells that kept their name but changed cell. The threshold column counts LVT cells swapped
for their SLVT twins, and the resized column every other change of drive strength.

===============================  =======  =========  ===================================================
stages                           resized  threshold  of which
===============================  =======  =========  ===================================================
3_scan_swap to 4_global_place       2420          0  synthesized 2420
5_scan_stitch to 6_detail_place     2812       1189  synthesized 2912, rebuffer 1091, 2 with another function
6_detail_place to 7_clock_tree        98          0  synthesized 97, port buffer 1
7_clock_tree to 8_route             1199        999  synthesized 1267, hold 490, rebuffer 365, remap 47, port 29
8_route to 9_eco                      27          0  hold 27
===============================  =======  =========  ===================================================

The scan swap gave 14,757 flops their scan cell and is left out of the table.

Power at TT on the workload
---------------------------

``power/instances.tsv`` holds each instance's internal, switching and leakage power at TT on the
workload. Sign-off adds a fixed figure for each SRAM on top, the limits' ``power.macro_mw`` (3 mW per
256x128 and 2 mW per 256x64, 16 mW for the six), so the groups sum to ``power_mw`` less 16.000 mW.
They also give the report's internal, switching and leakage figures to 1e-6 mW. Clock cells are the
buffers, inverters and clock gates between the clock ports and the clock pins they feed.

=====================  ======  ========  =========  =======  ======  =====
group (mW)             cells   internal  switching  leakage  total   share
=====================  ======  ========  =========  =======  ======  =====
SRAMs                       6    16.141      0.022    0.773  16.936  48.6%
clock buffers             773     2.013      3.226    0.003   5.242  15.0%
clock gates               104     0.055      0.002    0.001   0.058   0.2%
registers               14761     9.940      0.226    0.043  10.210  29.3%
logic                   57619     0.798      1.024    0.069   1.892   5.4%
hold buffers            11446     0.086      0.026    0.014   0.126   0.4%
repair buffers           4177     0.048      0.333    0.010   0.391   1.1%
ties and port buffers     192     0.002      0.004    0.000   0.007   0.0%
computed               203148    29.084      4.864    0.913  34.861   100%
fixed SRAM figure                                            16.000
power_mw                                                     50.861
=====================  ======  ========  =========  =======  ======  =====

The 114,070 taps, fill and decap cells draw nothing and are counted in the computed row only. The
groups line up with sign-off's own split: clock 5.300 mW, sequential 10.210 mW and combinational
2.415 mW (logic, hold, repair, ties and port buffers).

Leakage at SS
~~~~~~~~~~~~~

``scripts/recovery/leakage_cells.tcl`` reads the final database and the SS Liberty files in the same
set-up as ``make leakage`` (``flow/setup.tcl`` at the slow corner, functional SDC, no activity) and
writes every instance's leakage. The instances sum to 1.890477 mW, which is also what
``report_power -digits 6`` gives in the same session and what ``make leakage`` prints as 1.890 mW.
No cell of the layout is RVT.

=====================  ======  ======  ======  ======  =====
group (mW)             L       SL      SRAM    total   share
=====================  ======  ======  ======  ======  =====
SRAMs                                  0.7734  0.7734  40.9%
clock cells            0.0298                  0.0298   1.6%
registers              0.3679  0.0154          0.3833  20.3%
logic                  0.4542  0.0968          0.5510  29.1%
hold buffers           0.0915                  0.0915   4.8%
repair buffers         0.0417  0.0184          0.0601   3.2%
ties and port buffers  0.0013                  0.0013   0.1%
all                    0.9865  0.1306  0.7734  1.8905   100%
cells                   86730    2342       6   89078
=====================  ======  ======  ======  ======  =====

The SRAM figure is the fakeram Liberty's fixed 128.9 uW per macro, the same at every corner. The
2,342 SLVT cells are 2.6% of the cells and 6.9% of the leakage. An SLVT register leaks 0.186 uW
against 0.025 uW for an LVT one, and SLVT logic 0.051 uW against 0.008 uW.

Clock gating
------------

A register counts as gated when the net on its CLK pin, traced back through buffers and inverters,
comes from the GCLK pin of a clock gate. 7,541 of the 14,761 registers are gated (the 14,757 scan
flops and the four flops of the reset synchronizers), all on core_clk. No gate stands behind another.

========  =========  =====  =====  ===========  ===========
clock     registers  gated  share  register mW  of it gated
========  =========  =====  =====  ===========  ===========
core_clk      14353   7541  52.5%        9.951        1.521
ctl_clk         408      0     0%        0.259        0.000
========  =========  =====  =====  ===========  ===========

By unit (the first two levels of the name above the cell, generate indices folded), largest
ungated power first:

====================  =========  =====  ===========  ==========
unit                  registers  gated  register mW  ungated mW
====================  =========  =====  ===========  ==========
u_sched.g_queue[*]         2720      0        3.391       3.391
u_writer                   1147      0        1.376       1.376
u_engine.u_loop             583      0        0.700       0.700
u_reader                    366      0        0.441       0.441
u_engine.u_lms              231      0        0.343       0.343
u_engine.u_lane_sum         278      0        0.336       0.336
u_engine                    264      0        0.326       0.326
u_sched                     230      0        0.282       0.282
u_cfg                       406      0        0.258       0.258
u_window                    171      0        0.213       0.213
u_engine.u_end              166      0        0.201       0.201
u_writer.u_pack            1739   1600        0.210       0.173
u_dec_out                   141      0        0.171       0.171
u_engine.u_slot             100      0        0.129       0.129
u_ram_arb.g_ram[*]         1100   1024        0.107       0.092
u_engine.u_lag_bank        1088   1024        0.131       0.080
u_engine.u_regfile          624    576        0.077       0.064
other units                 215    125        0.111       0.111
u_engine.g_bank[*]         1536   1536        0.253       0.000
u_engine.g_lane[*]         1656   1656        1.152       0.000
====================  =========  =====  ===========  ==========

The activity annotation that sign-off's power step read gives each pin a toggle rate per second and
a duty, the share of the time the pin is high. A gate's enable duty is the duty of its ENA pin. The
share of clock pulses it passes, its GCLK toggle rate over its CLK toggle rate, came out the same to
four places for all 104 gates, as it must for an enable that changes only at clock edges.

=============================================  =====  =========  ==========  =========  =========  ============
clock gates                                    gates  registers  least duty  mean duty  most duty  registers mW
=============================================  =====  =========  ==========  =========  =========  ============
u_engine.g_lane[*].u_lane.u_cg                     4       1656      0.3628     0.3698     0.3725         1.152
u_engine.g_bank[*].u_taps.u_cg                     2       1536      0.1216     0.1361     0.1506         0.253
u_engine.u_lag_bank.u_cg                           1       1024      0.0350     0.0350     0.0350         0.051
u_writer.u_pack.g_channel[*].g_slot[*].u_gate     64       1600      0.0013     0.0013     0.0013         0.037
u_ram_arb.g_ram[*].g_entry[*].u_cg                 8       1024      0.0005     0.0006     0.0006         0.015
u_engine.u_regfile.g_entry[*].u_cg                24        576      0.0054     0.0070     0.0109         0.013
u_ram_arb.u_forward_cg                             1        125      0.0005     0.0005     0.0005         0.000
=============================================  =====  =========  ==========  =========  =========  ============

An ungated register draws about 1.2 uW whatever its data does, and a gated one that changes as
seldom draws 0.05 uW. Ungated registers whose output changes in fewer than one cycle in a thousand
draw 5.6 mW:

=========  =======================  ====  =====  ==========
registers  changes per 1000 cycles  bits  mW     uW per bit
=========  =======================  ====  =====  ==========
ungated    below 1                  4698  5.609       1.194
ungated    1 to 10                  1256  1.460       1.163
ungated    10 to 100                1063  1.306       1.229
ungated    100 and more              203  0.313       1.541
gated      below 1                  4086  0.206       0.050
gated      1 to 10                  1817  0.171       0.094
gated      10 to 100                 934  0.624       0.668
gated      100 and more              704  0.520       0.738
=========  =======================  ====  =====  ==========

The largest ungated groups are the candidates for more gating. The scheduler's queue entries and
held records come first by far, 2,640 bits and 3.29 mW that change about 0.03 times in a thousand cycles.
Gated at their write enables, they would come down towards the 0.05 uW per bit of the gated
registers, some 3.2 mW less, and their leaf clock nets would stop as well. That estimate assumes an
enable that is as rare as the changes, which we have not yet checked in the RTL.

===================================  ====  =====  =======================
register                             bits  mW     changes per 1000 cycles
===================================  ====  =====  =======================
u_sched.g_queue[*].u_queue.entry     2112  2.629                     0.03
u_sched.g_queue[*].u_queue.held_rec   528  0.663                     0.00
u_reader.buffer_data                  250  0.297                     4.97
u_writer.piece_start                  144  0.169                     0.06
u_writer.wp                           144  0.168                     0.90
u_writer.u_pack.wr_data               128  0.160                    18.90
u_writer.length                       128  0.155                     0.60
u_dec_out.fifo_word                    96  0.115                     0.76
u_writer.piece_word                    96  0.113                     0.06
u_engine.u_end.saved_noise             96  0.112                     0.63
u_writer.wp_word                       96  0.111                     0.26
u_writer.idle_count                    80  0.099                     0.23
u_writer.written_count                 80  0.099                     0.18
u_writer.piece_history                 80  0.096                     0.05
===================================  ====  =====  =======================

SRAMs
-----

``tests/sram_use.sv`` is bound into the testbench top beside the locked bench files and counts, for
each SRAM, the cycles out of reset with ``ce`` high, the writes and the reads. We read the RTL to
find where each read's data goes. A sample RAM read returns in the next cycle. There the arbiter may
put held write data in its place (``forward``), and the reader may drop it (a new record has started,
or no word buffer waits for it), let a copied write of the same cycle win, or store it in a word
buffer. A stored word is used only when the engine takes a history position from it that the start
sequence writes into the register file (every position of a burst record, positions 4 to 19 of an
idle record, and none that the reader zeroes because they are older than the symbols written since
the core reset), or a symbol in a slot it takes. Filter-state and lag RAM reads are taken in the
next cycle by the tap banks' load, the start sequence's saved burst state, the end sequence's idle
count, the lag bank's sum or a window read. No such consumer took data in a cycle after no read, so
this accounting is aligned. ``make recovery-sram`` builds the bench with the monitor in the bench's
Verilator set-up and runs the workload case, which passed (BENCH PASS, 42,380 cycles).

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

The RTL run has 42,357 cycles out of reset. Its duties agree with the ``ce_in`` duties of the
gate-level run that sign-off annotated. Writes are 41 to 44% of the sample RAMs' enabled cycles and
54 and 60% of the other two. Of the 841 sample RAM reads, 227 (27%) give data that no logic uses.
None was replaced by forwarding, dropped or overwritten at its return. 124 are history words read at
a record's start before the first word the engine takes, when the record's history is zeroed or the
first word holds only positions 0 to 3 of an idle record. 103 are words fetched after the last one the
engine takes, as the reader keeps two words ahead until the next record starts (85 records). The
filter-state and lag RAMs use every read.

Sign-off's SRAM power is formed as follows. The fakeram Liberty (``fakeram_256x128.lib`` and
``fakeram_256x64.lib`` of the kit, and ``power/macro0.lib`` and ``macro1.lib`` of the sign-off run,
which differ only in the timing type of ``rd_out`` and carry the same energies) gives 1.345 pJ for
every rise and every fall of ``clk``, with no condition on ``ce_in``. Every other input pin has
0.013 pJ a transition, and the cell leaks 128.9 uW. At 1 GHz the clock alone therefore costs
2.690 mW per SRAM, accessed or not. Sign-off's internal figure for each SRAM equals the clock pin's
share plus the ``ce_in`` and ``we_in`` transitions to 1e-7. The transitions of the ``addr_in`` and
``wd_in`` buses, 0.149 mW for the six at the kit's energy, are not in it, and we did not look into
why. The fixed limits figure comes on top.

==========  =========  =========  ========  =========  =======  ========  =====  ========
SRAM (mW)   clock pin  ce and we  bus pins  switching  leakage  computed  fixed  sign-off
==========  =========  =========  ========  =========  =======  ========  =====  ========
u_smp_ram0     2.6899     0.0002    0.0331     0.0024   0.1289     2.821    3.0     5.821
u_smp_ram1     2.6899     0.0002    0.0331     0.0015   0.1289     2.821    3.0     5.821
u_smp_ram2     2.6899     0.0002    0.0331     0.0003   0.1289     2.819    3.0     5.819
u_smp_ram3     2.6899     0.0002    0.0332     0.0004   0.1289     2.819    3.0     5.819
u_fs_ram       2.6899     0.0004    0.0115     0.0131   0.1289     2.832    2.0     4.832
u_lag_ram      2.6899     0.0005    0.0053     0.0038   0.1289     2.823    2.0     4.823
all           16.1397     0.0016    0.1493     0.0215   0.7734    16.936   16.0    32.936
==========  =========  =========  ========  =========  =======  ========  =====  ========

Nothing in the design changes the fixed 16 mW, which the limits add per SRAM instance. The computed
part is 95% clock pin, so two changes come to mind.

* A clock gate in front of each SRAM's clock pin, enabled by that SRAM's ``ce``, would pass only the
  enabled cycles. With the annotated duties that takes 15.787 mW off the computed SRAM power, after
  0.55 uW for each gate (the mean TT power of the block's own 104 gates). ``power_mw`` would drop from
  50.86 to about 35.07 mW. The gate sits in the SRAM's clock path, so the SRAM clocks arrive later,
  which shifts the SRAM pins' hold (2,138 hold buffers already serve them) and the read paths' setup.
  In the fakeram model the read data then holds in idle cycles instead of going unknown. Nothing in
  the RTL relies on that, since every consumer takes read data only in the cycle after a read.
* Holding ``ce`` low in the 227 unused read cycles saves, with the gated clock, one clock pulse
  (2.69 pJ) each, 14.4 uW for the four sample RAMs on the workload. Without the gate it saves only
  the ``ce_in`` transitions, 0.14 uW in all, since the Liberty charges no energy to an access.

==========  ================  ==================================  ==============================
SRAM        gated clock (mW)  unused reads off, gated clock (uW)  unused reads off, ce only (uW)
==========  ================  ==================================  ==============================
u_smp_ram0             2.665                                4.38                          0.0423
u_smp_ram1             2.667                                3.17                          0.0307
u_smp_ram2             2.667                                3.36                          0.0325
u_smp_ram3             2.666                                3.49                          0.0337
u_fs_ram               2.517                                0.00                          0.0000
u_lag_ram              2.607                                0.00                          0.0000
==========  ================  ==================================  ==============================

Not checked
-----------

* The hold slacks without buffers rest on placement estimates of the joined nets, and the error
  table above shows how far off these can be. Each endpoint was timed with none of its buffers. A
  repair to a smaller margin would shorten some chains rather than remove them, so the buffer counts
  by column are the most that a smaller margin could save.
* The SE pins' hold with ``scan_en`` free (-22.70 ps at SS) is timed by neither the flow nor
  sign-off. We did not check what the tester's ``scan_en`` timing needs.
* The savings are in sign-off's power model on this one workload. The gated SRAM clock and the
  extra register gating were not built, placed or timed, and the 3.2 mW for the scheduler queues
  assumes an enable as rare as the data changes.
* The SRAM monitor ran in Verilator only, on the workload case only. Its fates were read from the
  RTL as described, and the split of the 124 early history reads into zeroed history and idle
  records' first positions was not counted.
* Why sign-off's power leaves out the SRAM bus pins' Liberty energy was not looked into.
