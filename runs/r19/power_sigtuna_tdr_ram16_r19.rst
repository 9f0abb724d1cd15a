sigtuna_tdr_ram16
~~~~~~~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in build/signoff/sigtuna_tdr_ram16 and the netlist build/sigtuna_tdr_ram16/final.v.

Sign-off's power_mw: 113.578 mW over its window (build/signoff/sigtuna_tdr_ram16/report.json); the classes add up to 113.578 mW.
Window: bench_sweep_start_ns 3256 ns, bench_sweep_end_ns 47274 ns.

==============================================  =========  ===========  ============  ==========  ============  ========  ======
class                                           instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
==============================================  =========  ===========  ============  ==========  ============  ========  ======
partitions (their own sign-off runs)                    4        0.000         0.000       0.000        81.408    81.408   71.7%
memory macros                                          16        0.124         0.000       2.062         0.000     2.187    1.9%
memory macros, the specification's 1.5 mW each         16        0.000         0.000       0.000        24.000    24.000   21.1%
clock-tree buffers and inverters                      329        0.445         0.810       0.016         0.000     1.271    1.1%
clock gates                                            46        0.029         0.001       0.001         0.000     0.031    0.0%
flip-flops behind a clock gate                       3033        0.019         0.002       0.001         0.000     0.023    0.0%
flip-flops on a free clock                           1311        1.763         0.475       0.001         0.000     2.238    2.0%
spare cells                                           216        0.055         0.000       0.000         0.000     0.055    0.0%
hold repair cells                                    1519        0.032         0.013       0.000         0.000     0.045    0.0%
port buffers                                         1028        0.422         0.103       0.009         0.000     0.535    0.5%
other buffers (synthesis and repair)                  879        0.057         0.313       0.002         0.000     0.372    0.3%
combinational logic                                 11290        0.185         1.218       0.011         0.000     1.413    1.2%
taps and fillers                                   282907        0.000         0.000       0.000         0.000     0.000    0.0%
all                                                302594        3.130         2.936       2.104       105.408   113.578  100.0%
==============================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  ========================================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  ========================================================================================================
(none: partitions (their own sign-off runs))          4       0.000       0.000        81.408    81.408  partitions 81.41
u_ram_self3                                           5       0.034       0.258         3.000     3.292  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.29, flip-flops on a free clock 0.00
u_ram_self0                                           5       0.034       0.258         3.000     3.291  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.29, clock gates 0.00
u_ram_self1                                           5       0.033       0.258         3.000     3.291  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.29, clock gates 0.00
u_ram_self2                                           5       0.033       0.258         3.000     3.291  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.29, flip-flops on a free clock 0.00
u_ram_aggr1                                           5       0.003       0.258         3.000     3.261  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.26, flip-flops on a free clock 0.00
u_ram_aggr0                                           5       0.002       0.258         3.000     3.260  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.26, flip-flops on a free clock 0.00
u_ram_aggr2                                           5       0.002       0.258         3.000     3.260  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.26, flip-flops on a free clock 0.00
u_ram_aggr3                                           5       0.002       0.258         3.000     3.260  memory macros, the specification's 1.5 mW each 3.00, memory macros 0.26, flip-flops on a free clock 0.00
u_xbar                                              528       1.465       0.000         0.000     1.465  flip-flops on a free clock 1.47
(none: combinational logic)                       11284       1.402       0.011         0.000     1.413  combinational logic 1.41
(none: clock-tree buffers and inverters)            329       1.255       0.016         0.000     1.271  clock-tree buffers and inverters 1.27
(none: port buffers)                               1028       0.525       0.009         0.000     0.535  port buffers 0.53
(none: other buffers (synthesis and repair))        879       0.370       0.002         0.000     0.372  other buffers 0.37
u_ring_core                                         166       0.220       0.000         0.000     0.220  flip-flops on a free clock 0.22
u_sweep                                             113       0.150       0.000         0.000     0.150  flip-flops on a free clock 0.15
u_profile_acc                                      2354       0.086       0.002         0.000     0.088  flip-flops on a free clock 0.05, flip-flops behind a clock gate 0.02, clock gates 0.01
u_deconv                                            491       0.077       0.001         0.000     0.077  flip-flops on a free clock 0.08, clock gates 0.00, flip-flops behind a clock gate 0.00
(none: spare cells)                                 216       0.055       0.000         0.000     0.055  spare cells 0.05
u_deskew                                             39       0.050       0.000         0.000     0.050  flip-flops on a free clock 0.05
(none: hold repair cells)                          1519       0.045       0.000         0.000     0.045  hold repair cells 0.05
u_seed_fifo1                                        110       0.044       0.000         0.000     0.044  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo0                                        110       0.043       0.000         0.000     0.044  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo2                                        110       0.043       0.000         0.000     0.043  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_seed_fifo3                                        110       0.043       0.000         0.000     0.043  flip-flops on a free clock 0.04, clock gates 0.00, flip-flops behind a clock gate 0.00
u_ring                                              216       0.028       0.000         0.000     0.028  flip-flops on a free clock 0.03
(none: flip-flops on a free clock)                   11       0.014       0.000         0.000     0.014  flip-flops on a free clock 0.01
u_core_reset_sync                                     3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_core_sync                                4       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_ring_sync                                4       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
u_ring_reset_sync                                     3       0.000       0.000         0.000     0.000  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         282907       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  ========================================================================================================
