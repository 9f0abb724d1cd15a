.. ============================================================================
.. r13_abort_eco.rst
.. Release 1.4's run abort in metal only, first layouts
.. ============================================================================

==========================================
Run r13: the run abort in metal only
==========================================

Run r13 is the first layout of release 1.4 on its own branch, built with
eight threads in a build folder of its own, with the partition's build of
release 1.3 copied in (its stages were not run again, because its netlist
did not change). It covers the rebuilt start, the metal-only change of the
released top and the derivative's flow with the new RTL. No whole sign-off
and no release run of release 1.4 has been run: the checks below are
sign-off's ``--only`` runs, each in an out folder of its own, and the
project's own checks named.

The start
=========

The level ``sigtuna_tdr_base`` was built from synthesis with release 1.3's
RTL (``rtl/release_1_3`` for the four files that release 1.4 changes) and
release 1.3's constraints. Its final DEF and netlist have the same SHA-256
sums as those of release 1.3's release run (run r12) and of the main
branch's build at commit 895fdb6 (``e9b043f3...`` and ``b05085ab...``).

The change
==========

``flow/eco_abort.tcl`` (later renamed ``flow/eco_abort_sigtuna_tdr.tcl``;
specification, section 5.9) took 3 spare flip-flops,
24 spare gates and 3 tie-high cells, moved 6 input pins of the start and
routed 52 nets again, with no router violation. Its first versions, tried on
the main branch's top, taught two things that the table now holds:

- Taking the nearest free spare of each kind in order sent five gates to
  clusters 75 to 80 um away, which left slews of 563, 389 and 332 ps against
  320 and -613 ps of setup at SS into ABORTED. Gates may now come from any
  cluster (the ring cluster beside the run control gives six), inverters
  and ANDs may take other kinds, and the logic reads more of the start's
  nets (``state_q == COUNT``, ``~(DRAIN & acc_idle & ~rst)``,
  ``IDLE & run_request | rst``), so that three clusters within 38 um hold it.
- With release 1.3's constraints the held ``cmd_abort`` flop was timed to
  the core as one cycle (down to -89.9 ps of setup at SS and -138.5 ps of
  hold in the trials). The changed
  top's constraints hold it with ``cmd_start``; the stage now fails unless
  the spare that it takes is the one that they name, and it failed so on
  release 1.3's constraints.

Sign-off's rtl check then found 16 registers whose next state differed from
the RTL: RUNS. The first version held RUNS whenever ABORTED was set, also in
the deconvolution state, which no run reaches with ABORTED set but which the
check compares. RUNS is now held only in the drain with the accumulator
idle, as the RTL holds it.

The figures of the change from sign-off's ``--only frozen,equiv,rtl,
structure,crossings,slack,sdc,constrained,exceptions`` run on the layout
built at commit 6f70f6a are listed below.

.. code-block:: text

    PASS  structure    6 of 6 items passed
    PASS  frozen       5 of 5 items passed     (ports, pins, outline, clock_tree, base_layers: 0 changes each)
    PASS  equiv        6 of 6 items passed     (final netlist against the new RTL's synthesized netlist)
    PASS  crossings    7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    figures: setup_slack_ns=0.052448 hold_slack_ns=0.011225 timed_endpoints=21346 exceptions=30 excepted_endpoints=664
    frozen figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=62

The three cells that the frozen figures count as added are the three
tie-high cells, which drive nothing in the start (no pin in its netlist) and
one net each after the change; ``base_layers`` finds the same cells in the
same places. The 62 rerouted nets are more than the 52 that the stage
rerouted on purpose, which suggests that the router also moved wires of 10
nets that the change did not touch; which ones was not read. Setup and hold of the changed top equal release 1.3's (+52.4
ps at SS, +11.2 ps at FF in sign-off).

The paths of the change in the functional mode, from the stage's own report
on its extraction (``reports/eco_abort_paths.rpt``), worst of each end:

.. code-block:: text

    setup SS   +103.2 ps  u_lane0 -> u_sweep.state_q[1]        (the start's path, one gate longer)
               +119.4 ps  u_lane0 -> ABORTED (spare_core_clk_09_dff_2)
               +125.1 ps  u_lane0 -> u_sweep.state_q[0]
               +227.2 ps  u_lane0 -> u_sweep.ctl_first
               +274.6 ps  snapshot counter -> u_ring_core.status_data[2]
               +293.5 ps  accumulator -> u_sweep.dcv_start
               +408.6 ps  ring reset synchronizer -> abort pulse (spare_core_clk_09_dff_3)
               +445.8 ps  ABORTED -> u_sweep.runs[1]
    hold FF    +49.9 ps   u_ring.data_q[2] -> cmd_abort (spare_ring_clk_00_dff_3)
               +52.2 ps   abort pulse -> u_ring_core.cfg_aggr_sel[7]
               +63.7 ps   abort pulse -> u_sweep.ctl_first
               +77.0 ps   ABORTED -> u_sweep.state_q[0]

The shift mode was timed by sign-off's slack check (passed) and not reported
path by path. The picture ``r13/sigtuna_tdr_eco.png`` (``make picture-eco``)
marks the wired spares on M8 and draws only the rerouted nets: the run
control's clusters at the upper left (ring cluster 00 and core cluster 09)
and core cluster 00 at the lower right.

Spare check of the changed top, with the stage's list of used spares:

.. code-block:: text

    level              domain    clusters expected  flops  gates   ties  fixed on chain
    sigtuna_tdr        core_clk        10       10     40    120     20    180       40
    sigtuna_tdr        ring_clk         2        2      8     24      4     36        8
    spare check passed

Without the tie-high cells in that list it failed on their connected
outputs (five faults), which the stage now lists.

The derivative
==============

``tdr_lane_ram16`` kept release 1.3's layout (its netlist did not change).
``sigtuna_tdr_ram16`` was built from the new RTL through every stage, with
its constraints naming ``u_ring.cmd_abort``; the flow read +58.1 ps setup at
SS and +10.4 ps hold at FF. Sign-off's ``--only equiv,rtl,structure,
crossings,slack,sdc,constrained,exceptions`` passed all eight, with +63.5 ps
setup at SS and +10.1 ps hold at FF (release 1.3: +24.5 and +8.9 ps; the
cause of the setup gain was not read). Picture: ``r13/sigtuna_tdr_ram16_routed.png``.

CI steps on the branch
======================

``make early-sigtuna_tdr`` (the new RTL's netlist with the constraints that
name ``u_ring.cmd_abort``), ``make floorplan-check-sigtuna_tdr
floorplan-cases`` on the rebuilt start, and both constraint generators with
``--check`` passed. The whole CI run was not made on the branch.

Not done in run r13
===================

- Whole sign-off (with ``--record``) of the changed top and of the
  derivative's two levels; gatesim, bench, power, IR, DRC and LVS of the
  changed top were not run.
- ``make handoff`` of release 1.4, its hand-off SDC read-back, the own checks
  (scan, reset, flat timing, clocks, Gray) of the changed top, and the
  release run of release 1.4.
