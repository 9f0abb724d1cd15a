tdr_lane_ram16
~~~~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in build/signoff/tdr_lane_ram16 and the netlist build/tdr_lane_ram16/final.v.

Sign-off's power_mw: 20.352 mW over its window (build/signoff/tdr_lane_ram16/report.json); the classes add up to 20.352 mW.
Window: bench_sweep_start_ns 3256 ns, bench_sweep_end_ns 47274 ns.

====================================  =========  ===========  ============  ==========  ============  ========  ======
class                                 instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
====================================  =========  ===========  ============  ==========  ============  ========  ======
clock-tree buffers and inverters            246        0.775         1.645       0.001         0.000     2.421   11.9%
clock gates                                  15        0.021         0.013       0.001         0.000     0.035    0.2%
flip-flops behind a clock gate             5609        6.414         1.276       0.007         0.000     7.696   37.8%
flip-flops on a free clock                 1116        2.025         0.216       0.001         0.000     2.241   11.0%
spare cells                                 288        0.084         0.000       0.000         0.000     0.084    0.4%
lane-input delay cells                      451        0.059         0.035       0.000         0.000     0.094    0.5%
hold repair cells                           215        0.052         0.013       0.000         0.000     0.065    0.3%
port buffers                                649        0.104         0.108       0.000         0.000     0.212    1.0%
other buffers (synthesis and repair)        513        0.092         0.477       0.002         0.000     0.571    2.8%
combinational logic                       16564        2.573         4.352       0.007         0.000     6.933   34.1%
taps and fillers                         113927        0.000         0.000       0.000         0.000     0.000    0.0%
all                                      139593       12.198         8.135       0.018         0.000    20.352  100.0%
====================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  ======================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
(none: combinational logic)                       16561       6.926       0.007         0.000     6.933  combinational logic 6.93
u_correlator                                       3620       6.448       0.006         0.000     6.454  flip-flops behind a clock gate 6.39, flip-flops on a free clock 0.05, clock gates 0.02
(none: clock-tree buffers and inverters)            246       2.420       0.001         0.000     2.421  clock-tree buffers and inverters 2.42
u_buffer                                           2293       1.834       0.002         0.000     1.835  flip-flops behind a clock gate 1.31, flip-flops on a free clock 0.51, clock gates 0.01
(none: flip-flops on a free clock)                  821       1.675       0.001         0.000     1.675  flip-flops on a free clock 1.68
(none: other buffers (synthesis and repair))        513       0.569       0.002         0.000     0.571  other buffers 0.57
(none: port buffers)                                649       0.212       0.000         0.000     0.212  port buffers 0.21
(none: lane-input delay cells)                      451       0.094       0.000         0.000     0.094  lane-input delay cells 0.09
(none: spare cells)                                 288       0.084       0.000         0.000     0.084  spare cells 0.08
(none: hold repair cells)                           215       0.065       0.000         0.000     0.065  hold repair cells 0.06
u_lane_reset_core                                     3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_lane_reset                                          3       0.002       0.000         0.000     0.002  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_rx                                       3       0.002       0.000         0.000     0.002  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         113927       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
