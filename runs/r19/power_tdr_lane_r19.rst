tdr_lane
~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in build/signoff/tdr_lane and the netlist build/tdr_lane/final.v.

Sign-off's power_mw: 20.329 mW over its window (build/signoff/tdr_lane/report.json); the classes add up to 20.329 mW.
Window: bench_sweep_start_ns 3256 ns, bench_sweep_end_ns 47274 ns.

====================================  =========  ===========  ============  ==========  ============  ========  ======
class                                 instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
====================================  =========  ===========  ============  ==========  ============  ========  ======
clock-tree buffers and inverters            310        0.689         1.659       0.001         0.000     2.349   11.6%
clock gates                                  15        0.020         0.019       0.001         0.000     0.040    0.2%
flip-flops behind a clock gate             5609        6.393         1.352       0.006         0.000     7.751   38.1%
flip-flops on a free clock                 1116        2.026         0.220       0.001         0.000     2.247   11.1%
spare cells                                 288        0.084         0.000       0.000         0.000     0.084    0.4%
lane-input delay cells                      451        0.060         0.036       0.000         0.000     0.096    0.5%
hold repair cells                           216        0.051         0.013       0.000         0.000     0.064    0.3%
port buffers                                649        0.094         0.133       0.000         0.000     0.228    1.1%
other buffers (synthesis and repair)        454        0.083         0.456       0.002         0.000     0.541    2.7%
combinational logic                       16611        2.605         4.315       0.008         0.000     6.928   34.1%
taps and fillers                         113653        0.000         0.000       0.000         0.000     0.000    0.0%
all                                      139372       12.105         8.204       0.020         0.000    20.329  100.0%
====================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  ======================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
(none: combinational logic)                       16608       6.920       0.008         0.000     6.928  combinational logic 6.93
u_correlator                                       3620       6.509       0.006         0.000     6.514  flip-flops behind a clock gate 6.44, flip-flops on a free clock 0.05, clock gates 0.03
(none: clock-tree buffers and inverters)            310       2.348       0.001         0.000     2.349  clock-tree buffers and inverters 2.35
u_buffer                                           2293       1.828       0.001         0.000     1.830  flip-flops behind a clock gate 1.31, flip-flops on a free clock 0.51, clock gates 0.01
(none: flip-flops on a free clock)                  821       1.686       0.001         0.000     1.687  flip-flops on a free clock 1.69
(none: other buffers (synthesis and repair))        454       0.539       0.002         0.000     0.541  other buffers 0.54
(none: port buffers)                                649       0.227       0.000         0.000     0.228  port buffers 0.23
(none: lane-input delay cells)                      451       0.096       0.000         0.000     0.096  lane-input delay cells 0.10
(none: spare cells)                                 288       0.084       0.000         0.000     0.084  spare cells 0.08
(none: hold repair cells)                           216       0.064       0.000         0.000     0.064  hold repair cells 0.06
u_lane_reset_core                                     3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_lane_reset                                          3       0.002       0.000         0.000     0.002  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_rx                                       3       0.002       0.000         0.000     0.002  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         113653       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
