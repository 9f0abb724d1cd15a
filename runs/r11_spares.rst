.. ============================================================================
.. r11_spares.rst
.. Spare cells in every level, towards release 1.3
.. ============================================================================

=========================
Run r11: spare cells
=========================

Run r11 is the first layout of release 1.3, the base with spare cells in
every level and no change of function. Its RTL, testbench and model are
release 1.2's. The spares stage after global placement puts clusters of 18
cells (4 scan flip-flops, 12 gates and 2 tie cells) over the logic of each
clock domain, one percent of the placed cell area (specification, section
5.8). All four levels were built at commit 773d074 with eight threads. The
partition and the released top were signed off whole with ``--record``, one
at a time, and both end ``SIGNOFF PASS``. The derivative's two levels were built and pass the spare check,
and were not signed off whole in this run.

Spares
======

The spare check passed on the final layouts of all four levels.

.. code-block:: text

    level              domain    clusters expected  flops  gates   ties  fixed on chain
    tdr_lane           core_clk        11       11     44    132     22    198       44
    tdr_lane           rx_clk           5        5     20     60     10     90       20
    sigtuna_tdr        core_clk        10       10     40    120     20    180       40
    sigtuna_tdr        ring_clk         2        2      8     24      4     36        8
    spare check passed

CI damages the placed partition in seven ways (a spare removed, unfixed,
resized, unclocked, clocked behind a clock gate, taken off its chain, and a
gate input untied), and the check failed on each with its own message.

Faults found on the way
=======================

Four faults of the first builds were mended in the flow before the record
runs.

- The tie nets first carried their TIELO cell's name. Sign-off's timer then
  read 16 nets as partly annotated, and synthesis' netlist reader refused the
  layout netlist (a signal and a cell of one name), which failed gatesim,
  equiv, rtl, structure and crossings. The nets are now named ``..._low``.
- Setup repair swapped all 64 free spare flip-flops of the partition from
  LVT to RVT. They are now kept from repair but for chain stitching, tree
  building and design-rule repair, where the router refuses to reconnect a
  kept cell.
- Sign-off read 346 ps against 320 at SS on a branch of the partition's scan
  enable tree with 31 loads, nine of them spare flip-flops', where the
  router's timer saw about 26 ps under the functional case analysis on
  ``scan_en``. The partition's repair at global route now sees ``scan_en``
  switching, as the top's scan-enable ECO already did. A fanout bound of 16
  instead added 971 buffers, lost 9 ps of setup and still left 332 ps, so it
  was dropped.
- With the new partition views the top's scan-enable ECO rerouted a
  deconvolution AO332 onto a 70 um wire from an INVx1 (727 ps against 320,
  -64.7 ps of setup at SS in the flow and -60.6 ps in sign-off). The ECO now
  repeats its repair, reroute and extraction up to three times. In run r11
  it ended after the third round with no slew violation and +47.2 ps in the
  flow.

Sign-off
========

The partition's whole run ended as below.

.. code-block:: text

    SIGNOFF PASS tdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its main figures against run r10 are listed below.

==========================  ==============  ==============
Figure                      Run r10         Run r11
==========================  ==============  ==============
setup, func, SS             +40.3 ps        +38.6 ps
setup, shift, SS            +348.1 ps       +148.3 ps
hold, func and shift, FF    +9.3 ps         +9.5 ps
cell area                   4,505.8 um2     4,545.2 um2
utilization                 58.4%           58.9%
timed endpoints             27,618          27,746
power, workload at TT       21.63 mW        21.57 mW
static IR drop              0.34%           0.35%
==========================  ==============  ==============

The spares add 44.1 um2 of cells and 128 timed endpoints (64 flip-flops in
two modes). The worst shift path is now the ``core_rst`` input into the
receive-side reset synchronizer, at +148.3 ps, 200 ps below run r10's worst
shift path. Its cause was not read in this run.

The record file holds the partition's and the top's figures of this run.

Top
===

The top's whole run, on the layout of commit 773d074 with the partition's
views of this run, ended as below.

.. code-block:: text

    SIGNOFF PASS sigtuna_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============
Figure                      Run r10         Run r11
==========================  ==============  ==============
setup, func, SS             +47.8 ps        +52.2 ps
setup, shift, SS            +161.2 ps       +156.5 ps
hold, func and shift, FF    +11.4 ps        +8.8 ps
cell area                   2,945.6 um2     2,964.3 um2
utilization (targets)       40.3%           40.4%
timed endpoints             21,244          21,340
power, workload at TT       130.25 mW       130.08 mW
static IR drop              0.94%           0.94%
==========================  ==============  ==============

The project's own checks of the released levels (``make -k checks``) passed
but for the top's utilization, a listed miss: the four-state reset
simulations, the scan flush of all ten chains, the clock and Gray reports,
the gated-register hold check, flat timing and the spare check. Their main
figures are below.

.. code-block:: text

    core_clk     23042    4150   18892     422.3     461.7      39.4    600/100  pass
    worst delay 135.5 ps, limit 700.0 ps      (Gray, SS)
    worst spread 16.2 ps, limit 200.0 ps
    flat, func SS   setup 38.6   core_rst_lane[3]$_DFF_P_/QN -> u_lane3/u_core_reset_rx.sync_n$_DFF_PP0_/RESETN
    flat, func FF   hold   0.5   scan_in[0] -> u_seed_fifo0.seed_coef[2]$_DFFE_PP_/SI

Flat hold at FF fell from +9.3 ps in run r10 to +0.5 ps, on the top's scan
input of chain 0 into its first flip-flop, which the stitch with the spares
changed. The top alone reads +8.8 ps. It passes, but it leaves no margin,
and the released figure's margin is not kept. Its repair was not made in
this run. The top's hold at FF also fell by 2.6 ps.

Not done in this run
====================

- The derivative's partition was signed off whole with ``--record`` after the
  top (``SIGNOFF PASS tdr_lane_ram16: 27 passed``, +22.3 ps setup SS against
  +30.3 in run r10, +9.2 ps hold FF against +9.6, 4,547.4 um2 of cells). The
  derivative's top was not signed off whole with the spares, and its record is
  still run r10's.
- The own checks of the derivative were not run on its layouts.
- ``make handoff`` was not run.
- There is no release run of release 1.3 yet.

.. figure:: r11/sigtuna_tdr_routed.png

   The routed top of run r11.

.. figure:: r11/tdr_lane_routed.png

   The routed partition of run r11.
