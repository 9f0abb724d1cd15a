sigtuna_tdr
~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in build/signoff/sigtuna_tdr and the netlist build/sigtuna_tdr/final.v.

Sign-off's power_mw: 99.968 mW over its window (build/signoff/sigtuna_tdr/report.json); the classes add up to 99.968 mW.
Window: bench_sweep_start_ns 3256 ns, bench_sweep_end_ns 47274 ns.

==============================================  =========  ===========  ============  ==========  ============  ========  ======
class                                           instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
==============================================  =========  ===========  ============  ==========  ============  ========  ======
partitions (their own sign-off runs)                    4        0.000         0.000       0.000        81.314    81.314   81.3%
memory macros                                           8        0.124         0.000       1.031         0.000     1.155    1.2%
memory macros, the specification's 1.5 mW each          8        0.000         0.000       0.000        12.000    12.000   12.0%
clock-tree buffers and inverters                      338        0.493         0.768       0.015         0.000     1.276    1.3%
clock gates                                            38        0.022         0.001       0.001         0.000     0.024    0.0%
flip-flops behind a clock gate                       3033        0.019         0.001       0.002         0.000     0.022    0.0%
flip-flops on a free clock                           1299        1.733         0.494       0.000         0.000     2.227    2.2%
spare cells                                           216        0.054         0.000       0.000         0.000     0.055    0.1%
hold repair cells                                    1393        0.004         0.003       0.000         0.000     0.007    0.0%
port buffers                                         1042        0.422         0.109       0.009         0.000     0.540    0.5%
other buffers (synthesis and repair)                  803        0.052         0.341       0.001         0.000     0.395    0.4%
combinational logic                                 10227        0.156         0.788       0.008         0.000     0.952    1.0%
taps and fillers                                   361031        0.000         0.000       0.000         0.000     0.000    0.0%
all                                                379440        3.080         2.505       1.070        93.314    99.968  100.0%
==============================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  =========================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  =========================================================================================
(none: partitions (their own sign-off runs))          4       0.000       0.000        81.314    81.314  partitions 81.31
u_ram_self3                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_self2                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_self0                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_self1                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_aggr3                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_ram_aggr1                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_ram_aggr2                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_ram_aggr0                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_xbar                                              528       1.478       0.000         0.000     1.478  flip-flops on a free clock 1.48
(none: clock-tree buffers and inverters)            338       1.261       0.015         0.000     1.276  clock-tree buffers and inverters 1.28
(none: combinational logic)                       10221       0.943       0.008         0.000     0.952  combinational logic 0.95
(none: port buffers)                               1042       0.531       0.009         0.000     0.540  port buffers 0.54
(none: other buffers (synthesis and repair))        803       0.394       0.001         0.000     0.395  other buffers 0.39
u_ring_core                                         166       0.217       0.000         0.000     0.217  flip-flops on a free clock 0.22
u_sweep                                             113       0.148       0.000         0.000     0.148  flip-flops on a free clock 0.15
u_profile_acc                                      2354       0.084       0.002         0.000     0.086  flip-flops on a free clock 0.05, flip-flops behind a clock gate 0.02, clock gates 0.01
u_deconv                                            491       0.074       0.001         0.000     0.074  flip-flops on a free clock 0.07, clock gates 0.00, flip-flops behind a clock gate 0.00
(none: spare cells)                                 216       0.054       0.000         0.000     0.055  spare cells 0.05
u_deskew                                             39       0.050       0.000         0.000     0.050  flip-flops on a free clock 0.05
u_seed_fifo0                                        110       0.045       0.000         0.000     0.045  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo3                                        110       0.043       0.000         0.000     0.043  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo1                                        110       0.043       0.000         0.000     0.043  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo2                                        110       0.043       0.000         0.000     0.043  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_ring                                              216       0.027       0.000         0.000     0.027  flip-flops on a free clock 0.03
(none: flip-flops on a free clock)                    7       0.009       0.000         0.000     0.009  flip-flops on a free clock 0.01
(none: hold repair cells)                          1393       0.007       0.000         0.000     0.007  hold repair cells 0.01
u_core_reset_sync                                     4       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_core_sync                                3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_ring_sync                                4       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_sync                                     3       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         361031       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  =========================================================================================
