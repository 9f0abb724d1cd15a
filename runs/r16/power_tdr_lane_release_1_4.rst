tdr_lane, release 1.4
~~~~~~~~~~~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in /var/cache/pw/base_tdr_lane and the netlist /var/cache/sigtuna-build/tdr_lane/final.v.

Sign-off's power_mw: 21.709 mW over its window (/var/cache/pw/base_tdr_lane/report.json); the classes add up to 21.709 mW.

====================================  =========  ===========  ============  ==========  ============  ========  ======
class                                 instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
====================================  =========  ===========  ============  ==========  ============  ========  ======
clock-tree buffers and inverters            301        0.808         1.807       0.001         0.000     2.616   12.1%
clock gates                                  12        0.015         0.005       0.000         0.000     0.021    0.1%
flip-flops behind a clock gate             4087        4.337         0.486       0.001         0.000     4.824   22.2%
flip-flops on a free clock                 2638        4.994         1.182       0.005         0.000     6.180   28.5%
spare cells                                 288        0.084         0.000       0.000         0.000     0.084    0.4%
lane-input delay cells                      449        0.062         0.040       0.000         0.000     0.102    0.5%
hold repair cells                           187        0.048         0.011       0.000         0.000     0.059    0.3%
port buffers                                649        0.092         0.137       0.000         0.000     0.230    1.1%
other buffers (synthesis and repair)        424        0.072         0.378       0.002         0.000     0.452    2.1%
combinational logic                       16641        2.658         4.475       0.007         0.000     7.141   32.9%
taps and fillers                         114762        0.000         0.000       0.000         0.000     0.000    0.0%
all                                      140438       13.169         8.522       0.017         0.000    21.709  100.0%
====================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  ======================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
u_correlator                                       3617       7.503       0.005         0.000     7.507  flip-flops on a free clock 3.99, flip-flops behind a clock gate 3.51, clock gates 0.01
(none: combinational logic)                       16638       7.133       0.007         0.000     7.141  combinational logic 7.14
(none: clock-tree buffers and inverters)            301       2.615       0.001         0.000     2.616  clock-tree buffers and inverters 2.62
u_buffer                                           2293       1.828       0.001         0.000     1.829  flip-flops behind a clock gate 1.31, flip-flops on a free clock 0.50, clock gates 0.01
(none: flip-flops on a free clock)                  821       1.680       0.001         0.000     1.681  flip-flops on a free clock 1.68
(none: other buffers (synthesis and repair))        424       0.450       0.002         0.000     0.452  other buffers 0.45
(none: port buffers)                                649       0.229       0.000         0.000     0.230  port buffers 0.23
(none: lane-input delay cells)                      449       0.102       0.000         0.000     0.102  lane-input delay cells 0.10
(none: spare cells)                                 288       0.084       0.000         0.000     0.084  spare cells 0.08
(none: hold repair cells)                           187       0.059       0.000         0.000     0.059  hold repair cells 0.06
u_lane_reset_core                                     3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_rx                                       3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_lane_reset                                          3       0.002       0.000         0.000     0.002  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         114762       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
