.. ============================================================================
.. r14_release_1_4_records.rst
.. Release 1.4 on the main branch: CI and the record runs
.. ============================================================================

=================================================
Run r14: release 1.4's record runs
=================================================

Run r14 takes release 1.4 from its own branch onto the main branch and makes
the record runs that its release run will be compared with. It was built at
commit 410637b in a build folder of its own, with eight threads: ``make
final picture-eco`` (804 s) and ``make final-ram16`` (415 s), and after the
stage's rename at commit 5759f2f ``make final picture-eco`` again (52 s, the
final stage of the changed top alone). No release run of release 1.4 has
been made.

Rebuilds
========

The start of the change, ``sigtuna_tdr_base``, rebuilt from release 1.3's RTL
and constraints, has the same final DEF (SHA-256 ``e9b043f3...``) as release
1.3's top in its release run (run r12). The partitions ``tdr_lane`` and
``tdr_lane_ram16`` have the same final DEF files as in run r12
(``d4028ae3...`` and ``ae253569...``), since their RTL and constraints did
not change. The changed top's final DEF is ``b1a9f9da...`` both before and
after the stage's rename.

CI on the branch
================

``.ci/run`` with an empty HOME on a clean clone of the branch:

- commit 410637b: 17 passed, 3 failed. The floorplan checks of both
  partitions and the ram16 floorplan cases failed on ``eco_abort.tcl:344
  routes on M7, above M6``: a stage script whose name names no level is held
  to the partition's layer limit, and the metal-only change routes the top on
  M2 to M7.
- The stage was renamed ``flow/eco_abort_sigtuna_tdr.tcl``, after the level
  that it runs for (commit 5759f2f); the floorplan check of the partition
  then passed on its own.
- commit 5759f2f: 20 passed, 0 failed (3,151 s), among them
  ``abort-mutants`` (516 s; 21 of 21 mutants caught), the three mutant runs,
  ``constraint-copies`` and every floorplan check and case.

The main branch was then fast-forwarded to commit 5759f2f; the commits after
it change documents and records only.

Sign-off runs
=============

Each run below is one at a time, with ``-j 8``, in the branch's build folder.

.. code-block:: text

    signoff run signoff/sigtuna_tdr.toml --only gatesim,electrical,clocks (own out folder)
      PASS  electrical 13 of 13, clocks 16 of 16, gatesim 24 of 24
    signoff run signoff/tdr_lane.toml                               1,737 s
      SIGNOFF PASS tdr_lane: 28 passed; figures equal run r12's
    signoff run signoff/sigtuna_tdr.toml --record                   2,564 s
      SIGNOFF PASS sigtuna_tdr: 30 passed; not applicable: antenna, rebuilt, faults, record
      frozen: ports, pins, outline, clock_tree, base_layers 0 changes each
              (cells_added 3, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 62)
      figures: synth_cells=13639 cell_area_um2=2970.5 wire_length_um=3.0822e+05 power_mw=130.07
               setup_slack_ns=0.052448 hold_slack_ns=0.011225 timed_endpoints=21346
               exceptions=30 excepted_endpoints=664
    signoff run signoff/sigtuna_tdr_ram16.toml --only bench,size,placement,routing,power,
        slack,exceptions,constrained --record (own out folder)                     808 s
      SIGNOFF PARTIAL: 8 passed
      figures: synth_cells=14190 cell_area_um2=3200.4 wire_length_um=3.6633e+05
               setup_slack_ns=0.063517 hold_slack_ns=0.010119 timed_endpoints=22536
               excepted_endpoints=664 power_mw=80.774 (not kept, see below)
    signoff run signoff/tdr_lane_ram16.toml                         1,618 s
      SIGNOFF PASS tdr_lane_ram16: 28 passed; figures equal run r12's
    signoff run signoff/sigtuna_tdr_ram16.toml --only power,ir --record (own out folder)
                                                                      667 s
      PASS  power 8 of 8, ir 2 of 2; figures: power_mw=167.44
      (each tdr_lane counts with the 21.67 mW of its own run)

The released top's sign-off now judges ``[frozen]`` against the rebuilt
start and passes it, and its equivalence, rtl, crossings and gate-level
simulation checks pass on the changed netlist with the new RTL and
testbench (bench 20 of 20 items, gate-level simulation 24 of 24, the abort groups among the runs). Its record replaces
release 1.3's top figures in ``runs/signoff.csv``; they moved by 0.01% in
setup, 0.3% in wire length, 0.2% in synthesized cells and 0.03% in timed
endpoints, and hold is unchanged.

The derivative top's partial run recorded its new figures, since its setup
(+63.5 ps against +24.5 ps) and hold (+10.1 against +8.9 ps) moved beyond
the record check's 2%. Its power figure, 80.8 mW, left out the partitions'
own power, because no whole run of ``tdr_lane_ram16`` was in the build
folder then (sign-off's note: the power of ``tdr_lane`` is only what Liberty
states); that figure was not taken into ``runs/signoff.csv``. After the whole
run of ``tdr_lane_ram16`` in the same build folder, the top's power and IR
checks were run again with ``--record``: 167.4 mW (release 1.3: 167.2 mW),
which is the recorded figure.

The change
==========

The stage's list of the spare cells that it wired, with their places
(``r14/eco_abort_spares.tsv``, written by ``flow/eco_abort_sigtuna_tdr.tcl``)
and the 52 nets that it routed again (``r14/eco_abort_nets.txt``), are
copied from the build. The flops:

.. code-block:: text

    cmd_abort  spare_ring_clk_00_dff_3  SDFHx1  (156.90, 121.63) um  ring_clk, beside u_ring.cmd_start
    abort_req  spare_core_clk_09_dff_3  SDFHx1  (159.38, 115.43) um  core_clk, beside u_ring_core.run_request
    aborted    spare_core_clk_09_dff_2  SDFHx1  (157.92, 115.43) um  core_clk, beside u_sweep.state_q[0]

The 24 gates come from ring cluster 00 (10 gates), core cluster 09 (9) and
core cluster 00 (5, 7.3 to 37.6 um from the registers that they serve), and
the three tie-high cells from the same three clusters.

The slack of the worst path through each wired spare, on sign-off's layout
and extraction, in both modes at SS and FF (``scripts/eco_paths.tcl``, which
reports and judges nothing; files ``r14/eco_paths_MODE_CORNER.rpt``):

.. code-block:: text

    mode   corner  worst setup                                  worst hold
    func   SS      +115.1 ps  spare_core_clk_09_nand2_0 and     +115.2 ps  spare_core_clk_09_dff_3
                              _ao22_1 -> u_sweep.state_q[1]
    func   FF      +453.5 ps  spare_core_clk_09_ao22_1          +48.7 ps   spare_ring_clk_00_ao22_1
                                                                           -> spare_ring_clk_00_dff_3 (cmd_abort)
    shift  SS      +490.0 ps  spare_core_clk_00_nor2_0          +115.2 ps  spare_core_clk_09_dff_3
    shift  FF      +593.7 ps  spare_core_clk_00_nor2_0          +48.7 ps   spare_ring_clk_00_ao22_1

The changed top's final DEF is the one pictured in ``r13/sigtuna_tdr_eco.png``
(``make picture-eco``): the wired spares marked and only the rerouted nets
drawn.

The tie-high cells drive constants and have no timed path. The script's
first try read a wrong constraint path and stopped with an error on the
missing file, as a run of it must on a missing input.

Own checks
==========

``make -k checks`` on the 1.4 build (changed top with release 1.3's
partition): reset check 0 unknown in all four runs, scan check 2 and 10
chains flushed, clocks and Gray reports pass (core_clk flat skew 37.8 ps SS,
Gray 135.5 ps and 16.2 ps), flat timing +38.6 ps setup SS and +7.9 ps hold
FF in both modes (``seed1_ready`` to ``u_seed_fifo1.seed_lag[5]``, as in
release 1.3), gated hold worst 9.52 and 13.62 ps, and the spare check passed
with the stage's list of used spares. The targets report failed on the
listed top utilization (40.4%) alone. The repair cell report of the top
failed on a missing stage log: the changed top has no stage before its final
one, so the report now reads the start's stage logs (``checks.mk``), and
passed so. The derivative's own checks were not run on the 1.4 build.


Not done in run r14
===================

- The release run of release 1.4 (a clean ``make signoff`` and ``make
  signoff-ram16`` with the release bars of the release commit) and its
  ``make handoff``, so release row 1.4 is not written.
- The whole sign-off of the derivative's top with the new RTL: it was run
  with ``--only`` and ``--record`` (above) in two parts, which leave out
  among others its DRC, LVS, equivalence, rtl, crossings and gate-level
  simulation checks on this build (run r13's ``--only`` run passed
  equivalence, rtl, structure, crossings, slack, sdc, constrained and
  exceptions on the same layout). Its partition is release 1.3's layout,
  signed off whole above.
- The derivative's own checks (``make checks_ram16``) on the 1.4 build, and
  the hand-off of release 1.4.
