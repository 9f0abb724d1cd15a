.. ============================================================================
.. r19_release_1_6.rst
.. Release run of release 1.6
.. ============================================================================

===============================
Run r19: release 1.6
===============================

Run r19 is the release run of release 1.6, release 1.5 with the seed list
and seed reset repairs of run r18. ``make signoff`` and then ``make
signoff-ram16``, each with ``SIGNOFF_ARGS=--release`` and
``SIGNOFF_JOBS=14``, were run from a clean clone of commit 6b4ede6 with an
empty build folder, on 15 cores, and ``make handoff`` after them. Each target
rebuilt its two levels from synthesis with the flow's eight threads, signed
each level off with the release bars, one at a time, and ran the project's
own checks. ``runs/signoff.csv`` of that commit holds the figures of run
r18's record runs.

Rebuilds
========

The final DEF files have the SHA-256 sums below, each the same as in run
r18's record runs.

.. code-block:: text

    tdr_lane            54f3da81...   as r18 and r17
    sigtuna_tdr         fee4ffa1...   as r18
    tdr_lane_ram16      7c4a56f0...   as r18 and r17
    sigtuna_tdr_ram16   11bc8427...   as r18

.. figure:: r19/sigtuna_tdr_routed.png

   The released top of run r19.

.. figure:: r19/sigtuna_tdr_ram16_routed.png

   The derivative top of run r19.

Sign-off
========

From ``build/signoff_run/results.txt``, ``build/signoff_ram16_run/results.txt``
and the verdict lines of the sign-off logs:

.. code-block:: text

    PASS  gds-tdr_lane                 49 s
    PASS  views-tdr_lane                7 s
    PASS  gds-sigtuna_tdr             305 s
    PASS  signoff-tdr_lane            651 s
    PASS  signoff-sigtuna_tdr         854 s
    FAIL  checks                      142 s
    make signoff: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  gds-tdr_lane_ram16           47 s
    PASS  views-tdr_lane_ram16          8 s
    PASS  gds-sigtuna_tdr_ram16       107 s
    PASS  signoff-tdr_lane_ram16      765 s
    PASS  signoff-sigtuna_tdr_ram16   853 s
    FAIL  checks_ram16                155 s
    make signoff-ram16: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane_ram16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr_ram16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took from 03:44 to 04:17 UTC and ``make signoff-ram16``
from 04:17 to 04:50 UTC.

The own checks of each target fail on its top's utilization alone, a listed
miss (``targets report: 1 misses``: 40.8% and 44.0% against 49 to 55%), so
release 1.6 is not signed off. The record check passed at every level (18 of
18 items at three levels, 19 of 19 at the derivative's top, which also
records its aspect ratio) against ``runs/signoff.csv`` of commit 6b4ede6.

Mutants and coverage at the release bars
----------------------------------------

At a release sign-off runs the testbench alone. The top's draw "all" caught
27 of 30, with mutant 12 (``scan_en`` held at 1 at the test pin of lane 1's
word-sum gate) set aside by sign-off's rule and 13 (the divider held busy)
proved equivalent, each redrawn; "control" caught 19 of 20. The survivors are 4,
10, 23 and control 93, release 1.5's four (specification, section 10). The
partition caught 30 of 30 and 17 of 20, its survivors 92, 103 and 104.
The derivative's top drew the same and set aside 14 and
control mutant 109 on its memory wrapper, as in run r17: 27 of 30 and 19 of
20, with the same survivors; its partition gave 30 of 30 and 17 of 20. The top's lines are covered to 99.7% and its branches to 99.2%;
the lines not reached are ``tdr_deconv.sv:319`` and ``:320``, the branches
``tdr_deconv.sv:312`` (else), ``:319`` (case) and ``tdr_divider.sv:72``
(else).

Power
=====

Sign-off's power at TT on the workload's sweep (3,256 to 47,274 ns), each
top with its partitions at their own runs' power:

=====================  ===========  ===========  ============  ======
Level                  Release 1.5  Release 1.6  Goal          Met
=====================  ===========  ===========  ============  ======
``tdr_lane``           20.329 mW    20.329 mW    20.5 mW       yes
``sigtuna_tdr``        99.968 mW    99.987 mW    105.0 mW      yes
``tdr_lane_ram16``     20.352 mW    20.352 mW    20.5 mW       yes
``sigtuna_tdr_ram16``  113.650 mW   113.578 mW   122.0 mW      yes
=====================  ===========  ===========  ============  ======

The tables by class and unit of the released levels, written by
``scripts/power_breakdown.py`` (``make report-power-LEVEL`` in the release
build), are ``r19/power_tdr_lane_r19.rst`` and
``r19/power_sigtuna_tdr_r19.rst``, and those of the derivative
``r19/power_tdr_lane_ram16_r19.rst`` and
``r19/power_sigtuna_tdr_ram16_r19.rst``.

Own checks
==========

From ``build/signoff_run/checks.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs (RTL and synthesized netlists of both levels)
    scan check: 2 chains flushed (partition, 6783 scan flops), 10 chains flushed (top, 4376)
    core_clk flat SS: 23048 sinks, 416.7 to 501.8 ps, skew 85.1 ps, pass; FF 264.3 to 340.2 ps, skew 75.9 ps, pass
    core_clk with the 8 SRAM clock pins SS: 416.7 to 501.8 ps (SRAMs 448.5 to 484.9 ps), skew 85.1 ps, pass
    rx_clkK flat SS: 158.8 to 169.2 ps, skew 9.8 ps, pass
    flat gray report at ss: worst delay 120.4 ps, limit 700.0 ps; worst spread 54.9 ps, limit 200.0 ps
    flat func ss: setup 23.9 ps (core_rst_lane[2] -> u_lane2/u_core_reset_rx.sync_n), sram +534.2 ps
    flat func/shift ff: hold 9.4 ps (u_lane0/ref_dec_out[58] -> u_lane0/err_delay[194]/SI)
    gated hold, shift ff: 5609 scan inputs (partition), worst 9.38 ps;
             3033 (top) and 8 SRAM clock pins behind 38 gates, worst 13.97 ps
    ir split: tdr_lane 0.294%, sigtuna_tdr 0.883%, sum 1.177% against 2.000%, pass
    targets: tdr_lane utilization 59.2% pass, SLVT 4.9%; sigtuna_tdr utilization 40.8% miss,
             channels 6.10 to 6.53 um, SLVT 9.1%
    spare check passed (tdr_lane 288 cells, sigtuna_tdr 216 cells, every flop on its chain)

The release build's ``checks.log`` equals that of run r18's development
build line for line, with the checkout's and build folder's paths taken out,
but for make's closing lines.

From ``build/signoff_ram16_run/checks_ram16.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs
    scan check: 2 chains flushed (partition), 10 chains flushed (top)
    core_clk flat SS: 23056 sinks, 466.3 to 514.7 ps, skew 48.4 ps, pass; FF 300.7 to 340.8 ps, skew 40.1 ps, pass
    core_clk with the 16 SRAM clock pins SS: 466.3 to 534.4 ps, skew 68.1 ps, pass; FF 44.1 ps, pass
    flat gray report at ss: worst delay 118.8 ps, limit 700.0 ps; worst spread 3.5 ps, limit 200.0 ps
    flat func ss: setup 32.0 ps (ring_rst_n -> u_ring_reset_core_sync.sync_n), sram +306.1 ps
    flat func/shift ff: hold 8.3 ps (seed1_ready -> u_seed_fifo1.seed_coef[11])
    gated hold, shift ff: 5609 scan inputs (partition), worst 8.68 ps;
             3033 (top) and 16 SRAM clock pins behind 46 gates, worst 10.14 ps
    ir split: tdr_lane_ram16 0.335%, sigtuna_tdr_ram16 1.108%, sum 1.443% against 2.000%, pass
    targets: tdr_lane_ram16 utilization 59.0% pass, SLVT 3.7%; sigtuna_tdr_ram16 utilization 44.0% miss,
             channels 6.10 to 6.53 um, SLVT 9.6%

It equals run r18's development log in the same way.

Hand-off
========

``make handoff`` in the release build, from 04:52 to 05:08 UTC, wrote 20
views of each of the four levels. Every one of the 24 hand-off SDC files read
back clean in the open timer (for example ``sigtuna_tdr_func_ss.sdc passes,
1052 ports with both delays, 2 reference pins, no unconstrained endpoint``),
and each of the three wrong files (``input_delay_missing.sdc``, the sign-off
constraints and ``scan_en_held.sdc``) failed as it must, made once from the
partition's files and once from the derivative top's.

What was not checked
====================

- The top's lane-input hold at FF stays at +23.6 to +37.3 ps over its 904
  lane-input pins, above the band that the partition's padding aims at
  (review finding F1, open); its cause was not traced.
- The released top's setup at SS (+33.1 ps) and ``core_clk`` skew (85.1 ps)
  moved as run r18 gives; the hold buffers on ``seed1_ready`` and the long
  stage of the divider's clock subtree were not traced further.
