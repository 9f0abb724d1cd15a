sigtuna_tdr
~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in build/signoff/sigtuna_tdr and the netlist build/sigtuna_tdr/final.v.

Sign-off's power_mw: 99.987 mW over its window (build/signoff/sigtuna_tdr/report.json); the classes add up to 99.987 mW.
Window: bench_sweep_start_ns 3256 ns, bench_sweep_end_ns 47274 ns.

==============================================  =========  ===========  ============  ==========  ============  ========  ======
class                                           instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
==============================================  =========  ===========  ============  ==========  ============  ========  ======
partitions (their own sign-off runs)                    4        0.000         0.000       0.000        81.314    81.314   81.3%
memory macros                                           8        0.124         0.000       1.031         0.000     1.155    1.2%
memory macros, the specification's 1.5 mW each          8        0.000         0.000       0.000        12.000    12.000   12.0%
clock-tree buffers and inverters                      368        0.479         0.788       0.017         0.000     1.284    1.3%
clock gates                                            38        0.023         0.001       0.001         0.000     0.025    0.0%
flip-flops behind a clock gate                       3033        0.019         0.001       0.001         0.000     0.022    0.0%
flip-flops on a free clock                           1303        1.738         0.537       0.000         0.000     2.275    2.3%
spare cells                                           216        0.054         0.000       0.000         0.000     0.055    0.1%
hold repair cells                                    1964        0.010         0.004       0.000         0.000     0.015    0.0%
port buffers                                         1036        0.422         0.109       0.009         0.000     0.540    0.5%
other buffers (synthesis and repair)                  909        0.053         0.336       0.001         0.000     0.390    0.4%
combinational logic                                 10285        0.154         0.748       0.008         0.000     0.911    0.9%
taps and fillers                                   359077        0.000         0.000       0.000         0.000     0.000    0.0%
all                                                378249        3.077         2.525       1.071        93.314    99.987  100.0%
==============================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  =========================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  =========================================================================================
(none: partitions (their own sign-off runs))          4       0.000       0.000        81.314    81.314  partitions 81.31
u_ram_self0                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_self1                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_self3                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_self2                                           2       0.032       0.129         1.500     1.661  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.16, clock gates 0.00
u_ram_aggr0                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_ram_aggr1                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_ram_aggr2                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_ram_aggr3                                           2       0.000       0.129         1.500     1.629  memory macros, the specification's 1.5 mW each 1.50, memory macros 0.13, clock gates 0.00
u_xbar                                              528       1.520       0.000         0.000     1.520  flip-flops on a free clock 1.52
(none: clock-tree buffers and inverters)            368       1.267       0.017         0.000     1.284  clock-tree buffers and inverters 1.28
(none: combinational logic)                       10278       0.902       0.008         0.000     0.911  combinational logic 0.91
(none: port buffers)                               1036       0.531       0.009         0.000     0.540  port buffers 0.54
(none: other buffers (synthesis and repair))        909       0.389       0.001         0.000     0.390  other buffers 0.39
u_ring_core                                         166       0.218       0.000         0.000     0.218  flip-flops on a free clock 0.22
u_sweep                                             113       0.149       0.000         0.000     0.149  flip-flops on a free clock 0.15
u_profile_acc                                      2354       0.083       0.002         0.000     0.084  flip-flops on a free clock 0.05, flip-flops behind a clock gate 0.02, clock gates 0.01
u_deconv                                            491       0.074       0.000         0.000     0.075  flip-flops on a free clock 0.07, clock gates 0.00, flip-flops behind a clock gate 0.00
(none: spare cells)                                 216       0.054       0.000         0.000     0.055  spare cells 0.05
u_deskew                                             39       0.051       0.000         0.000     0.051  flip-flops on a free clock 0.05
u_seed_fifo0                                        110       0.044       0.000         0.000     0.044  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo2                                        110       0.043       0.000         0.000     0.044  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo1                                        110       0.043       0.000         0.000     0.044  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo3                                        110       0.043       0.000         0.000     0.043  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_ring                                              216       0.027       0.000         0.000     0.027  flip-flops on a free clock 0.03
(none: hold repair cells)                          1964       0.015       0.000         0.000     0.015  hold repair cells 0.01
(none: flip-flops on a free clock)                   11       0.015       0.000         0.000     0.015  flip-flops on a free clock 0.01
u_ring_reset_core_sync                                4       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_sync                                     3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_sync                                     4       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_ring_sync                                4       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         359077       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  =========================================================================================
