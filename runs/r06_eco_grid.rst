.. ============================================================================
.. r06_eco_grid.rst
.. ECO on the routed top, the top's feed points and M7 straps
.. ============================================================================

=======================================================
Run r06: ECO of the scan enable, the top's supply grid
=======================================================

This run answered the top's misses of run r05 on the routed top, with the
partition unchanged since its SIGNOFF PASS.

Scan enable ECO
===============

Raising the slew margin of the repair after the clock tree changed nothing:
the 43 scan enable pins of lane 3's accumulator still read 373.8 ps against
320 ps. The net was driven by ``rebuffer1377``, a BUFx2 that setup repair had
left on the scan enable tree after the clock tree. The repairs before routing
time ``scan_en`` as the constant that case analysis makes it, while sign-off
reads its slew. A scripted ECO stage, ``flow/eco_sigtuna_tdr.tcl``, now runs on
the routed top between detailed routing and the final stage. It times
``scan_en`` as a signal on extracted wires, repairs what then breaks a slew or
capacitance limit (35 cells) and routes the changed nets. Sign-off's
electrical check then passes in both modes.

Supply grid
===========

Run r05's drop came from each partition's own power (21.6 mW) reaching its
supply pins through the top's thin M7 straps. The feed points and the straps
were changed in turn, each judged by sign-off's ``power`` and ``ir`` checks.

=======================================  ==========  ==========  ==============
Grid                                     VDD drop    VSS drop    Setup SS (ps)
=======================================  ==========  ==========  ==============
r05: feeds every 43.2 um, M7 0.416 um    1.873%      2.075%      +36.8
feeds every 21.6 um, M7 0.416 um         1.446%      1.682%      +36.2
feeds every 21.6 um, M7 1.0 um           1.197%      1.500%      +27.2
feeds every 21.6 um, M7 1.4 um           1.183%      1.469%      +30.6
feeds every 21.6 um, M7 2 x 0.6 um       1.020%      1.115%      +32.1
=======================================  ==========  ==========  ==============

The grid with 1.4 um straps met the drop, but the whole run that followed
found 79 markers of the deck's rule ``M7.W.2`` (M7 at most 640 nm wide), a
class that stock blocks do not have. Two straps of 0.6 um every 10.8 um per
rail keep about the same width of M7, give more via sites to the partitions'
M6 pins and pass the deck. With the partition's own 0.47% the largest sum is
1.59% against the 2% of the specification. Every attempt routed with no
router violation and no global-route overflow. The setup figures are the
flow's own at SS.

SRAM read paths
===============

The SRAM's typical view gives 239.8 ps of clock-to-output with the 10% derate.
The worst read path at SS, from ``u_ram_self0.u_macro`` into its read-data
register, has 565.9 ps of slack, so a clock-to-output of 0.32 ns, as the plan
assumes at SS, still leaves 486 ps.

Own checks
==========

The project's own reports were run on the layouts of run r05 and on the
sign-off command's extraction where it exists. Their lines are below, condensed.

.. code-block:: text

    flat timing: sigtuna_tdr with u_lane0 to u_lane3
    check      wns_ps       tns_ps    failing
    func SS    setup  27.5  hold 30.9   0 failing
    func FF    setup 210.8  hold 10.5   0 failing
    shift SS   setup 262.0  hold 30.9   0 failing
    shift FF   setup 485.1  hold 10.5   0 failing

    clock report: sigtuna_tdr at ss, top wires estimated from placement
    core_clk      4122     450.1     515.8      65.7    600/100  pass
    rx_clk0          1     169.8     177.6       7.8     350/80  pass
    clock report: tdr_lane at ss, extracted
    core_clk      4679     167.9     182.4      14.4    600/100  pass
    rx_clk        2046     157.4     165.2       7.9     350/80  pass

    gray report: tdr_lane at ss, extracted
    worst delay 118.5 ps, limit 700.0 ps
    spread 3.6 ps, limit 200.0 ps  pass

    targets report: tdr_lane      utilization 62.5% (55-61%) miss, SLVT 0.0% pass, signal wires M6 pass
    targets report: sigtuna_tdr   utilization 31.0% (49-55%) miss, channels 9.94 um pass, SLVT 0.0% pass, M7 pass

    scan check: 10 chains flushed with 0 wrong bits (top), 2 chains (partition)
    reset check: 0 unknown control outputs in RTL and synthesized netlists of both levels

In flat timing the lane inputs' hold counts from the mean arrival at the
partitions' input registers, and no lane input is among the worst hold paths.
The top's clock report counts each partition's clock pin at its arrival plus
the partition's own extracted latency range.

Whole run
=========

The whole top run on the final layout ends ``SIGNOFF OPEN sigtuna_tdr: 28
passed; open: slack``, with the partition's SIGNOFF PASS counted by the
levels check. The open slack items are the lane inputs' hold, which the
pending list gives as a tool row. Its figures are listed below.

============================  ===========================
Figure                        Value
============================  ===========================
Setup slack SS, func / shift  +35.2 ps / +166.5 ps
Hold slack FF, lane inputs    -49.5 ps, from the clock port
Clock skew, latency           35.9 ps, 429 ps at the top's registers
Static IR drop                1.11% (VSS) against 1.5%
Power (workload, TT)          131.2 mW
Lines, branches covered       99.7%, 99.4%
Mutants caught                90%, control 90%
Placed cells, cell area       26,160, 3,627 um2
DRC, LVS, routing, crossings  pass
============================  ===========================

Pictures: ``r06/sigtuna_tdr_routed.png``. The wide M8 and M9 straps, which
the picture draws as supply pins, cover most of the die.
