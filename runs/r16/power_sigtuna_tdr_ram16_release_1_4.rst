sigtuna_tdr_ram16, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in /var/cache/pw/base_sigtuna_tdr_ram16 and the netlist /var/cache/sigtuna-build/sigtuna_tdr_ram16/final.v.

Sign-off's power_mw: 80.844 mW over its window (/var/cache/pw/base_sigtuna_tdr_ram16/report.json), without the partitions, whose own runs it did not find; with them at their own runs' power (87.243 mW) the level draws 168.087 mW.

==============================================  =========  ===========  ============  ==========  ============  ========  ======
class                                           instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
==============================================  =========  ===========  ============  ==========  ============  ========  ======
partitions (their own sign-off runs)                    4        0.000         0.000       0.000        87.243    87.243   51.9%
memory macros                                          16       45.739         0.000       2.062         0.000    47.802   28.4%
memory macros, the specification's 1.5 mW each         16        0.000         0.000       0.000        24.000    24.000   14.3%
clock-tree buffers and inverters                      297        0.789         1.505       0.008         0.000     2.302    1.4%
clock gates                                            12        0.008         0.000       0.001         0.000     0.008    0.0%
flip-flops behind a clock gate                       1604        0.004         0.000       0.001         0.000     0.005    0.0%
flip-flops on a free clock                           2736        3.611         0.413       0.001         0.000     4.025    2.4%
spare cells                                           216        0.055         0.000       0.000         0.000     0.055    0.0%
hold repair cells                                    1400        0.015         0.007       0.000         0.000     0.022    0.0%
port buffers                                         1034        0.423         0.105       0.009         0.000     0.537    0.3%
other buffers (synthesis and repair)                 1347        0.150         0.737       0.003         0.000     0.890    0.5%
combinational logic                                 11872        0.193         0.997       0.010         0.000     1.199    0.7%
taps and fillers                                   279592        0.000         0.000       0.000         0.000     0.000    0.0%
all                                                300146       50.986         3.763       2.096       111.243   168.087  100.0%
==============================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  ========================================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  ========================================================================================================
(none: partitions (their own sign-off runs))          4       0.000       0.000        87.243    87.243  partitions 87.24
u_ram_self3                                           3       5.719       0.258         3.000     8.977  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
u_ram_self1                                           3       5.719       0.258         3.000     8.977  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
u_ram_self0                                           3       5.719       0.258         3.000     8.977  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
u_ram_self2                                           3       5.719       0.258         3.000     8.977  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
u_ram_aggr2                                           3       5.719       0.258         3.000     8.976  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
u_ram_aggr0                                           3       5.719       0.258         3.000     8.976  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
u_ram_aggr3                                           3       5.719       0.258         3.000     8.976  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
u_ram_aggr1                                           3       5.719       0.258         3.000     8.976  memory macros 5.98, memory macros, the specification's 1.5 mW each 3.00, flip-flops on a free clock 0.00
(none: clock-tree buffers and inverters)            297       2.294       0.008         0.000     2.302  clock-tree buffers and inverters 2.30
u_xbar                                              528       1.413       0.000         0.000     1.413  flip-flops on a free clock 1.41
(none: combinational logic)                       11866       1.189       0.010         0.000     1.199  combinational logic 1.20
u_profile_acc                                      2350       0.969       0.002         0.000     0.971  flip-flops on a free clock 0.96, clock gates 0.01, flip-flops behind a clock gate 0.00
(none: other buffers (synthesis and repair))       1347       0.887       0.003         0.000     0.890  other buffers 0.89
u_deconv                                            489       0.632       0.000         0.000     0.632  flip-flops on a free clock 0.63
(none: port buffers)                               1034       0.527       0.009         0.000     0.537  port buffers 0.54
u_ring_core                                         166       0.219       0.000         0.000     0.220  flip-flops on a free clock 0.22
u_sweep                                             113       0.148       0.000         0.000     0.148  flip-flops on a free clock 0.15
u_seed_fifo3                                        107       0.138       0.000         0.000     0.138  flip-flops on a free clock 0.14
u_seed_fifo0                                        107       0.138       0.000         0.000     0.138  flip-flops on a free clock 0.14
u_seed_fifo1                                        107       0.138       0.000         0.000     0.138  flip-flops on a free clock 0.14
u_seed_fifo2                                        107       0.137       0.000         0.000     0.137  flip-flops on a free clock 0.14
(none: spare cells)                                 216       0.055       0.000         0.000     0.055  spare cells 0.05
u_deskew                                             39       0.050       0.000         0.000     0.050  flip-flops on a free clock 0.05
u_ring                                              216       0.028       0.000         0.000     0.028  flip-flops on a free clock 0.03
(none: hold repair cells)                          1400       0.022       0.000         0.000     0.022  hold repair cells 0.02
(none: flip-flops on a free clock)                    7       0.010       0.000         0.000     0.010  flip-flops on a free clock 0.01
u_core_reset_sync                                     3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_core_sync                                3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_sync                                     4       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_ring_sync                                4       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         279592       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  ========================================================================================================
