sigtuna_tdr, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in /var/cache/pw/base_sigtuna_tdr and the netlist /var/cache/sigtuna-build/sigtuna_tdr/final.v.

Sign-off's power_mw: 43.881 mW over its window (/var/cache/pw/base_sigtuna_tdr/report.json), without the partitions, whose own runs it did not find; with them at their own runs' power (86.835 mW) the level draws 130.716 mW.

==============================================  =========  ===========  ============  ==========  ============  ========  ======
class                                           instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
==============================================  =========  ===========  ============  ==========  ============  ========  ======
partitions (their own sign-off runs)                    4        0.000         0.000       0.000        86.835    86.835   66.4%
memory macros                                           8       22.870         0.000       1.031         0.000    23.901   18.3%
memory macros, the specification's 1.5 mW each          8        0.000         0.000       0.000        12.000    12.000    9.2%
clock-tree buffers and inverters                      273        0.678         1.330       0.009         0.000     2.017    1.5%
clock gates                                            12        0.008         0.000       0.001         0.000     0.008    0.0%
flip-flops behind a clock gate                       1604        0.004         0.000       0.001         0.000     0.005    0.0%
flip-flops on a free clock                           2725        3.590         0.555       0.001         0.000     4.147    3.2%
spare cells                                           216        0.055         0.000       0.000         0.000     0.055    0.0%
hold repair cells                                    1089        0.005         0.003       0.000         0.000     0.008    0.0%
port buffers                                         1044        0.423         0.109       0.009         0.000     0.541    0.4%
other buffers (synthesis and repair)                  784        0.039         0.244       0.001         0.000     0.284    0.2%
combinational logic                                 10726        0.139         0.769       0.006         0.000     0.914    0.7%
taps and fillers                                   363464        0.000         0.000       0.000         0.000     0.000    0.0%
all                                                381957       27.810         3.011       1.060        98.835   130.716  100.0%
==============================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  ======================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
(none: partitions (their own sign-off runs))          4       0.000       0.000        86.835    86.835  partitions 86.84
u_ram_self0                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
u_ram_self1                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
u_ram_self2                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
u_ram_self3                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
u_ram_aggr0                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
u_ram_aggr1                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
u_ram_aggr2                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
u_ram_aggr3                                           1       2.859       0.129         1.500     4.488  memory macros 2.99, memory macros, the specification's 1.5 mW each 1.50
(none: clock-tree buffers and inverters)            273       2.008       0.009         0.000     2.017  clock-tree buffers and inverters 2.02
u_xbar                                              528       1.549       0.000         0.000     1.549  flip-flops on a free clock 1.55
u_profile_acc                                      2350       0.967       0.002         0.000     0.969  flip-flops on a free clock 0.96, clock gates 0.01, flip-flops behind a clock gate 0.00
(none: combinational logic)                       10719       0.908       0.006         0.000     0.914  combinational logic 0.91
u_deconv                                            489       0.634       0.000         0.000     0.635  flip-flops on a free clock 0.63
(none: port buffers)                               1044       0.532       0.009         0.000     0.541  port buffers 0.54
(none: other buffers (synthesis and repair))        784       0.283       0.001         0.000     0.284  other buffers 0.28
u_ring_core                                         165       0.217       0.000         0.000     0.217  flip-flops on a free clock 0.22
u_sweep                                             112       0.147       0.000         0.000     0.147  flip-flops on a free clock 0.15
u_seed_fifo0                                        107       0.138       0.000         0.000     0.138  flip-flops on a free clock 0.14
u_seed_fifo3                                        107       0.138       0.000         0.000     0.138  flip-flops on a free clock 0.14
u_seed_fifo1                                        107       0.138       0.000         0.000     0.138  flip-flops on a free clock 0.14
u_seed_fifo2                                        107       0.137       0.000         0.000     0.138  flip-flops on a free clock 0.14
(none: spare cells)                                 216       0.055       0.000         0.000     0.055  spare cells 0.05
u_deskew                                             39       0.050       0.000         0.000     0.050  flip-flops on a free clock 0.05
u_ring                                              215       0.027       0.000         0.000     0.027  flip-flops on a free clock 0.03
(none: flip-flops on a free clock)                    7       0.010       0.000         0.000     0.010  flip-flops on a free clock 0.01
(none: hold repair cells)                          1089       0.008       0.000         0.000     0.008  hold repair cells 0.01
u_ring_reset_core_sync                                4       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_sync                                     4       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_sync                                     3       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_ring_sync                                4       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         363464       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
