.. ============================================================================
.. r08_release.rst
.. Release run of release 1.0
.. ============================================================================

==========================
Run r08: release 1.0
==========================

``make signoff`` was run once from a clean checkout of commit fd57498, with an
empty build folder and eight threads for the layout and for sign-off. It built
both levels from synthesis to GDS, signed each off whole in turn and ran the
project's own checks. Its layouts are identical to those of run r07 (the
final DEF of each level has the same checksum), so the figures of that record
hold for this run.

Steps
=====

The steps of ``make signoff`` are listed below as it printed them.

.. code-block:: text

    PASS  gds-tdr_lane                 49 s
    PASS  views-tdr_lane                7 s
    PASS  gds-sigtuna_tdr             118 s
    PASS  signoff-tdr_lane            689 s
    FAIL  signoff-sigtuna_tdr        1076 s
    FAIL  checks                       68 s
    make signoff: 2 of 6 steps failed

Sign-off
========

The partition is signed off, and the top is open on its die-area goal alone,
which the pending list gives. A sign-off step of ``make signoff`` passes only
on SIGNOFF PASS, so the top's step counts as failed.

.. code-block:: text

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN sigtuna_tdr (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    OPEN  goals        1 of 2 items passed
            fail die_area_um2: 63236 (at most 54200) [open: ...]

The main figures of both runs are listed below.

=============================  ======================  ======================
Figure                         Partition               Top
=============================  ======================  ======================
setup SS, func / shift         +9.2 / +195.9 ps        +13.5 / +166.1 ps
hold FF, func and shift        +9.4 ps                 +12.2 ps
die                            113.51 x 73.44 um       496.21 x 127.44 um
cell area                      4,719 um2               3,889 um2
static IR drop, VDD / VSS      0.35% / 0.39%           1.01% / 1.13%
power, workload at TT          22.1 mW                 134.3 mW
lines, branches covered        100%, 100%              99.7%, 99.4%
mutants caught, all / control  30 of 30, 17 of 20      27 of 30, 18 of 20
router violations, DRC, LVS    0, pass, pass           0, pass, pass
=============================  ======================  ======================

Own checks
==========

The checks step failed on the top's utilization in the targets report, a
listed miss. Every other own check passed. Its lines are below, condensed.

.. code-block:: text

    reset check: 0 unknown control outputs in the RTL and synthesized netlists of both levels
    scan check: 2 chains flushed (partition), 10 chains flushed (top), 0 wrong bits
    flat timing   func SS setup 12.9 hold 27.8   func FF setup 217.6 hold 9.4
                  shift SS setup 280.1 hold 27.8 shift FF setup 494.4 hold 9.4
    flat clocks   core_clk 463.9 to 555.1 ps, skew 91.2 (SS); 300.9 to 368.1 ps, skew 67.2 (FF)
                  SRAM clock pins 475.2 to 539.0 ps (SS); rx_clkK 156.7 to 168.5 ps, skew 11.7 (SS)
    flat gray     worst delay 123.4 / 56.6 ps, spread 6.0 / 2.2 ps (SS / FF)
    targets       tdr_lane utilization 58.4% pass; sigtuna_tdr utilization 35.5% (49-55%) miss
    ir split      0.390% + 1.131% = 1.521% against 2%
    cell counts   tdr_lane 29,230, sigtuna_tdr 34,105
    band          269 / 625 / 717 / 292 nets beside the SRAM pairs of lanes 0 to 3 against 910 tracks

(The band line gives the routed top, whose repair buffers split some nets.)

Release bars
============

``signoff run --release``, which allows nothing open, was run on each level of
the release build after ``make signoff``, one at a time.

.. code-block:: text

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sigtuna_tdr (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars on its die-area goal alone, the item that the
whole run leaves open.

Hand-off
========

``make handoff`` was then run in the release build, at commit 38bad98, which
adds the report step to the hand-off target and changes nothing that the
build reads. It wrote every view of both levels in 70 s and rebuilt no
layout stage: per level the GDS, the LEF abstract, Liberty at SS, TT and FF
for each mode, the netlists with and without supplies, the SPEF of each
corner and the SDC of each mode, with a manifest, and the flat clock and
Gray-bus reports at SS and FF. The top's Liberty holds all 1,061 signal
ports.

Pictures: ``r08/sigtuna_tdr_routed.png``, ``r08/sigtuna_tdr_small.png`` and
``r08/tdr_lane_routed.png``. Clock and Gray-bus reports at SS and FF:
``r08/clocks_ss.rpt``, ``r08/clocks_ff.rpt``, ``r08/gray_ss.rpt`` and
``r08/gray_ff.rpt``.
