Register-file report on the final layout of the RTL at 508f019 (d894077)
=========================================================================

``make rf-report RF_NETLIST=/var/cache/bdm-frozen/bdm_508f019.v RF_THREADS=4`` was run at d894077 on
the final database of ``make final`` at f477024, whose flow and RTL are those of 5719288 (RTL frozen at
508f019). The database in this build folder was made again from the same sources, and its final DEF is
byte-identical to that of f477024 (sha256 8d48fa16f087a513...). The figures are summed up in
``doc/register_file.rst``.

The register file has 4,126 cells at synthesis (5.6% of 73,066) and 4,107 in the routed layout (4.6% of
89,033 without taps and fill). It is the sixth unit by size, behind the lanes, the scheduler, the writer
and the tap and lag banks. Every read port meets setup at SS and hold at FF on extracted wires. The
worst is R1 at +83.3 ps setup, from ``u_engine.u_regfile.address[1][4]`` to
``u_engine.g_lane[1].u_lane.sample_q[11]``, and the worst hold from an address register is +94.4 ps
(R4 and R6). The block's worst slack in the same sessions, +43.5 ps setup at SS and +13.8 ps hold at FF,
is the ECO stage's own figure.

Synthesis at 24 entries in ``build/rf24`` gave 73,066 cells, 14,761 registers and 17,562.385 um2, the
frozen netlist's figures exactly. The file synthesized on its own has 5,642 cells, an upper bound on the
attributed count, since inside the block synthesis prunes mux inputs that no address can select and
merges the last gates into the users' logic.

Not checked: the attribution rule has no reference to compare with, as synthesis keeps no hierarchy for
unnamed gates. Its sensitivity is shown by the ``reverse`` column (output cone first), which gives the
file 3,117 cells in the layout. The slacks come from the flow's own extraction, not from the sign-off
parasitics. Reading the last 340 ps of the R1 path as the lane's negation carry rests on the gate types
along it, as the gates are unnamed.

Output of the report, without the synthesis stage lines:

.. code-block:: text

   == cells by unit, layout build/flow/final/bdm.odb
   unit                     cells   area_um2  cells%   area%   named  reverse  by_load
   register_file             4107      635.1     4.6     3.1     648     3117     4329
   lanes                    14277     2126.5    16.0    10.5    1665    15382    15669
   lane_sum                  1636      240.9     1.8     1.2     278     1717     1784
   LMS                       3421      483.1     3.8     2.4     231     3097     3692
   loop                      3921      612.5     4.4     3.0     583     4020     4187
   lag_bank                  5369      885.3     6.0     4.4    1089     5433     5896
   tap_banks                 5707      938.3     6.4     4.6    1538     6107     6886
   engine_control            3627      534.6     4.1     2.6     565     3195     4021
   writer                    8286     1673.4     9.3     8.3    3008     8200    11085
   scheduler                13208     2139.8    14.8    10.6    2950    13233    15857
   reader                    1674      276.9     1.9     1.4     366     2203     1944
   RAM_arbiter               2578      610.7     2.9     3.0    1237     2118     4054
   window                     641      105.2     0.7     0.5     171      658      925
   configuration             1338      233.6     1.5     1.2     406     1406     1960
   decision_output            530       88.2     0.6     0.4     141      535      608
   reset_synchronizers        113       10.5     0.1     0.1       8       12      118
   SRAMs                        6     7022.4     0.0    34.7       6        6        6
   shared_logic              1991      215.4     2.2     1.1       0     1991     5356
   clock_tree                 656      121.7     0.7     0.6       0      656      656
   hold_repair              11816      940.4    13.3     4.6       0    11816        0
   timing_repair             3942      336.0     4.4     1.7       0     3942        0
   slew_and_load_repair        12        1.0     0.0     0.0       0       12        0
   port_buffers               177       14.1     0.2     0.1       0      177        0
   taps_and_fill           112189    12912.9       -       -       0   112189   112189
   total                    89033    20245.6
   == cells by unit, synthesis /var/cache/bdm-frozen/bdm_508f019.v
   unit                     cells   area_um2  cells%   area%   named  reverse  by_load
   register_file             4126      575.7     5.6     3.3     648     3130     4126
   lanes                    14437     2002.2    19.8    11.3    1660    15551    14437
   lane_sum                  1641      219.3     2.2     1.2     278     1731     1641
   LMS                       3475      464.7     4.8     2.6     231     3143     3475
   loop                      3938      568.2     5.4     3.2     583     4039     3938
   lag_bank                  5398      801.7     7.4     4.5    1089     5487     5398
   tap_banks                 5711      826.4     7.8     4.7    1538     6124     5711
   engine_control            3690      493.5     5.1     2.8     565     3222     3690
   writer                    8343     1427.8    11.4     8.1    2998     8250     8343
   scheduler                13281     1915.6    18.2    10.8    2950    13330    13281
   reader                    1687      250.1     2.3     1.4     366     2214     1687
   RAM_arbiter               2599      523.7     3.6     3.0    1237     2132     2599
   window                     641       92.6     0.9     0.5     171      659      641
   configuration             1357      203.6     1.9     1.1     406     1419     1357
   decision_output            530       77.6     0.7     0.4     141      535      530
   reset_synchronizers        172       24.7     0.2     0.1       8       60      172
   SRAMs                        6     7022.4     0.0    39.7       6        6        6
   shared_logic              2034      215.4     2.8     1.2       0     2034     2034
   clock_tree                   0        0.0     0.0     0.0       0        0        0
   hold_repair                  0        0.0     0.0     0.0       0        0        0
   timing_repair                0        0.0     0.0     0.0       0        0        0
   slew_and_load_repair         0        0.0     0.0     0.0       0        0        0
   port_buffers                 0        0.0     0.0     0.0       0        0        0
   taps_and_fill                0        0.0       -       -       0        0        0
   total                    73066    17705.1
   == read ports, worst setup slack at SS (ps), layout build/flow/final/bdm.odb
   corner slow, check max, parasitics extracted, worst slack of the block 43.5 ps
   port  from_addr from_entry endpoints  capturing_registers
   R0         95.2     259.2        26  u_engine.g_lane[0].u_lane.sample_q (13), u_engine.g_lane[0].u_lane.sample_i (13)
   R1         83.3     226.8        26  u_engine.g_lane[1].u_lane.sample_q (13), u_engine.g_lane[1].u_lane.sample_i (13)
   R2         92.7     246.4        26  u_engine.g_lane[2].u_lane.sample_q (13), u_engine.g_lane[2].u_lane.sample_i (13)
   R3        122.0     273.7        26  u_engine.g_lane[3].u_lane.sample_q (13), u_engine.g_lane[3].u_lane.sample_i (13)
   R4        318.8     491.8        24  u_engine.u_lms.regressor_i (12), u_engine.u_lms.regressor_q (12)
   R5        141.7     328.7       152  u_engine.g_lane[1].u_lane.tap_q (16), u_engine.g_lane[2].u_lane.tap_i (16), u_engine.g_lane[3].u_lane.tap_i (16), u_engine.g_lane[3].u_lane.tap_q (16), u_engine.g_lane[2].u_lane.tap_q (16), u_engine.g_lane[1].u_lane.tap_i (16), u_engine.g_lane[0].u_lane.tap_q (16), u_engine.g_lane[0].u_lane.tap_i (16), u_engine.u_lane_sum.sample (24)
   R6        338.1     597.8        24  u_engine.u_loop.noise_i (12), u_engine.u_loop.noise_q (12)
   R7        248.3     533.7        96  u_engine.u_end.saved_noise (96)

   == read ports, worst hold slack at FF (ps), layout build/flow/final/bdm.odb
   corner fast, check min, parasitics extracted, worst slack of the block 13.8 ps
   port  from_addr from_entry endpoints  capturing_registers
   R0        105.0      56.3        26  u_engine.g_lane[0].u_lane.sample_i (13), u_engine.g_lane[0].u_lane.sample_q (13)
   R1        100.9      66.4        26  u_engine.g_lane[1].u_lane.sample_i (13), u_engine.g_lane[1].u_lane.sample_q (13)
   R2         97.0      63.3        26  u_engine.g_lane[2].u_lane.sample_i (13), u_engine.g_lane[2].u_lane.sample_q (13)
   R3         98.1      57.7        26  u_engine.g_lane[3].u_lane.sample_i (13), u_engine.g_lane[3].u_lane.sample_q (13)
   R4         94.4      59.4        24  u_engine.u_lms.regressor_q (12), u_engine.u_lms.regressor_i (12)
   R5         97.3      71.2       152  u_engine.u_lane_sum.sample (24), u_engine.g_lane[0].u_lane.tap_i (16), u_engine.g_lane[2].u_lane.tap_i (16), u_engine.g_lane[1].u_lane.tap_i (16), u_engine.g_lane[3].u_lane.tap_i (16), u_engine.g_lane[0].u_lane.tap_q (16), u_engine.g_lane[3].u_lane.tap_q (16), u_engine.g_lane[2].u_lane.tap_q (16), u_engine.g_lane[1].u_lane.tap_q (16)
   R6         94.4      56.8        24  u_engine.u_loop.noise_q (12), u_engine.u_loop.noise_i (12)
   R7        114.7      75.5        96  u_engine.u_end.saved_noise (96)

   == register-file size at synthesis
   RF_ENTRIES    cells  registers   area_um2  register_file    share
   24            73066      14761  17562.385           4126     5.6%
   32            73724      14953  17742.593           5039     6.8%
   40            76158      15145  18020.255           6386     8.4%
   == register file synthesized on its own, RF_ENTRIES 24
   cells 5642
   registers 624
   area 796.914
