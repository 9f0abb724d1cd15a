tdr_lane_ram16, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written by scripts/power_breakdown.py from the sign-off run in /var/cache/pw/base_tdr_lane_ram16 and the netlist /var/cache/sigtuna-build/tdr_lane_ram16/final.v.

Sign-off's power_mw: 21.811 mW over its window (/var/cache/pw/base_tdr_lane_ram16/report.json); the classes add up to 21.811 mW.

====================================  =========  ===========  ============  ==========  ============  ========  ======
class                                 instances  internal mW  switching mW  leakage mW  not split mW  total mW   share
====================================  =========  ===========  ============  ==========  ============  ========  ======
clock-tree buffers and inverters            216        0.795         1.773       0.001         0.000     2.570   11.8%
clock gates                                  12        0.016         0.006       0.000         0.000     0.022    0.1%
flip-flops behind a clock gate             4087        4.335         0.480       0.002         0.000     4.817   22.1%
flip-flops on a free clock                 2638        5.102         1.195       0.006         0.000     6.303   28.9%
spare cells                                 288        0.084         0.000       0.000         0.000     0.085    0.4%
lane-input delay cells                      451        0.062         0.040       0.000         0.000     0.102    0.5%
hold repair cells                           223        0.052         0.013       0.000         0.000     0.065    0.3%
port buffers                                649        0.091         0.115       0.000         0.000     0.206    0.9%
other buffers (synthesis and repair)        454        0.076         0.407       0.002         0.000     0.485    2.2%
combinational logic                       16546        2.680         4.467       0.008         0.000     7.156   32.8%
taps and fillers                         114483        0.000         0.000       0.000         0.000     0.000    0.0%
all                                      140047       13.295         8.495       0.021         0.000    21.811  100.0%
====================================  =========  ===========  ============  ==========  ============  ========  ======

============================================  =========  ==========  ==========  ============  ========  ======================================================================================
unit                                          instances  dynamic mW  leakage mW  not split mW  total mW  largest classes, mW
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
u_correlator                                       3617       7.622       0.007         0.000     7.628  flip-flops on a free clock 4.11, flip-flops behind a clock gate 3.51, clock gates 0.01
(none: combinational logic)                       16543       7.147       0.008         0.000     7.156  combinational logic 7.16
(none: clock-tree buffers and inverters)            216       2.569       0.001         0.000     2.570  clock-tree buffers and inverters 2.57
u_buffer                                           2293       1.827       0.001         0.000     1.829  flip-flops behind a clock gate 1.31, flip-flops on a free clock 0.51, clock gates 0.01
(none: flip-flops on a free clock)                  821       1.677       0.001         0.000     1.677  flip-flops on a free clock 1.68
(none: other buffers (synthesis and repair))        454       0.483       0.002         0.000     0.485  other buffers 0.49
(none: port buffers)                                649       0.206       0.000         0.000     0.206  port buffers 0.21
(none: lane-input delay cells)                      451       0.102       0.000         0.000     0.102  lane-input delay cells 0.10
(none: spare cells)                                 288       0.084       0.000         0.000     0.085  spare cells 0.08
(none: hold repair cells)                           223       0.065       0.000         0.000     0.065  hold repair cells 0.06
u_lane_reset_core                                     3       0.003       0.000         0.000     0.003  flip-flops on a free clock 0.00, combinational logic 0.00
u_lane_reset                                          3       0.002       0.000         0.000     0.002  flip-flops on a free clock 0.00, combinational logic 0.00
u_core_reset_rx                                       3       0.002       0.000         0.000     0.002  flip-flops on a free clock 0.00, combinational logic 0.00
(none: taps and fillers)                         114483       0.000       0.000         0.000     0.000
============================================  =========  ==========  ==========  ============  ========  ======================================================================================
