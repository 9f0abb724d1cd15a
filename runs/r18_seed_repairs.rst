.. ============================================================================
.. r18_seed_repairs.rst
.. Seed list and seed reset repairs: new layouts and record runs
.. ============================================================================

=======================================================
Run r18: seed list and seed reset repairs (release 1.6)
=======================================================

Run r18 builds release 1.6, release 1.5 with two repairs of its RTL, through
the whole flow at every level, signs each level off whole with ``--record``,
and runs the project's own checks. It is not a release run: that is a clean
``make signoff`` and ``make signoff-ram16`` of the release 1.6 commit, run
r19.

Faults and repairs
==================

A lane's seeds could include entries of the lane served before it. The
deconvolution's list of the four largest magnitudes cleared only its valid
bits when it started a lane, and the entry registers have no reset. The
lane's first candidate beat all four empty places, so place 0 took it,
places 1 to 3 took the old contents of places 0 to 2, and all four were
marked valid. The previous lane's entries (or unknown contents after a
reset) then counted as the lane's own, the list was no longer sorted, and one
candidate could be written into two places. Commit 58c9f94 moves each
place's valid bit with its entry and makes valid only the place that takes
the candidate (specification, section 3.10).

``seedK_valid`` fell at the fourth core edge after ``core_rst_n`` fell, 3.0
to 3.8 ns after the fall against the 2.82 ns that the interface's reset
section allows: the seed queues took ``core_rst``, the third stage of the
reset pipeline, and clear ``seed_valid`` synchronously. In commit 58c9f94 they
take a register set by either of the first two stages, one edge earlier and
released with ``core_rst`` (section 4.1).

The testbench's ``core_reset`` run now serves a stream in which each lane's
entries lie below those of the lane served before it, lane 1's profile
being zero, first in a run and then as the first run after a core reset, and
compares each lane's seeds in order with the model. It then samples every
``seedK_valid`` 3 core periods after six falls of ``core_rst_n`` over waiting
seeds, and the seed port's own check no longer lets the fourth edge pass
(commit ea94459). On release 1.5's RTL that run fails 68 checks in both
simulators at both tops, among them:

.. code-block:: text

    seed list: lane 1 sent 1:0 1:2453 17:9836 140:-5080, model 1:0 2:0 3:0 4:0 (lag:coefficient)
    seed list after a core reset: lane 0 sent 1:2453 1:5345 511:1301 164:1299, model 1:2453 372:333 142:321 453:-321
    seed reset 0: seed0_valid is 1 2.823 ns after core_rst_n fell 0.002 ns after a core edge, the bound of 3 core cycles

With only the deconvolution reverted 18 checks fail, all in the seed list;
with only the top reverted 50 fail, all reset checks. On the repaired RTL
every run passes at both tops.

Layouts
=======

Every level was built again from synthesis with the flow's eight threads
(``make final`` and ``make final-ram16``, about 8 minutes in all). The
partitions hold none of the changed RTL, and their final DEFs equal release
1.5's:

.. code-block:: text

    tdr_lane            54f3da81...   as r17
    sigtuna_tdr         fee4ffa1...   new
    tdr_lane_ram16      7c4a56f0...   as r17
    sigtuna_tdr_ram16   11bc8427...   new

.. figure:: r18/sigtuna_tdr_routed.png

   The released top of run r18.

.. figure:: r18/sigtuna_tdr_ram16_routed.png

   The derivative top of run r18.

Record runs
===========

Each level was signed off whole, one at a time and with ``--record``
(``signoff run signoff/LEVEL.toml -j 14 --record``; the released partition
at ``-j 12``), partitions first:

.. code-block:: text

    SIGNOFF PASS tdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sigtuna_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tdr_lane_ram16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sigtuna_tdr_ram16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run of ``tdr_lane`` was stopped after six minutes, because the
testbench was still being changed while it ran; the run above started from
commit ea94459. The partitions' figures equal run r16's records, so their
rows of ``runs/signoff.csv`` are unchanged. The tops' rows move as below.

=====================  ===============  ===============  ===========================================
Figure                 r17              r18              Cause
=====================  ===============  ===============  ===========================================
top setup SS           +75.9 ps         +33.1 ps         worst end now ``seed1_ready`` into
                                                         ``u_seed_fifo1.seed_valid``; hold repair
                                                         left five buffers on that input's paths
                                                         (``hold6968``, ``hold7107`` to ``hold7109``,
                                                         ``hold7112`` and ``hold7113``), whose hold at
                                                         FF is above +30 ps; why repair padded this
                                                         port more than in r17 was not traced
top hold FF            +11.9 ps         +12.8 ps         layout
top power TT           99.968 mW        99.987 mW        layout
top cell area          2,979 um2        3,038 um2        new netlist (13,285 cells against 13,198)
                                                         and its repair
derivative setup SS    +14.3 ps         +63.9 ps         worst end ``seed2_ready`` into
                                                         ``u_seed_fifo2.seed_coef[14]``; r17's
                                                         ``seed2_ready`` to ``read_q[0]`` path is now
                                                         +85.3 ps
derivative hold FF     +8.7 ps          +9.3 ps          layout
derivative power TT    113.650 mW       113.578 mW       layout
=====================  ===============  ===============  ===========================================

The figures of the project's own checks and of the README's tables that
moved are listed below, against run r17. The tops' netlists and layouts are
new, and a move without a named cause was not traced.

===============================  ===================  ===================  ==========================================
Figure                           r17                  r18                  Cause
===============================  ===================  ===================  ==========================================
top setup SS, shift              +167.8 ps            +133.5 ps            worst end ``u_ring.cfg_threshold[14]`` into
                                                                           ``u_ring_core.cfg_threshold[14]``
core_clk insertion SS, FF        465.8, 305.3 ps      501.8, 340.2 ps      the divider's denominator registers behind
(flat)                                                                     their gate, below tap 1 (see below)
core_clk skew SS, FF             47.8, 40.4 ps        85.1, 75.9 ps        the same registers
core_clk at the SRAMs SS         460.4 to 483.9 ps    448.5 to 484.9 ps    tree rebuilt
top utilization, SLVT share      40.5%, 9.3%          40.8%, 9.1%          new netlist and repair
top placed cells                 23,642               24,405               repair: 4,639 repair cells, 1,877 of them
                                                                           hold buffers, 1,115 of those on the
                                                                           partitions' inputs; r17's classes were
                                                                           not kept
derivative flat setup SS         +16.0 ps             +32.0 ps             worst end now ``ring_rst_n`` into
                                                                           ``u_ring_reset_core_sync`` (recovery)
derivative flat hold FF          +8.7 ps              +8.3 ps              worst end ``seed1_ready`` into
                                                                           ``u_seed_fifo1.seed_coef[11]``
derivative core_clk SS           526.0 ps, skew       514.7 ps, skew       tree rebuilt
                                 67.0 ps              48.4 ps
derivative SRAM clock pins SS    510.5 to 555.7 ps,   495.8 to 534.4 ps,   tree rebuilt
                                 skew 96.7 ps         skew 68.1 ps
derivative SRAM read path SS     +341.5 ps            +306.1 ps            ``u_ram_self0.u_hi`` into
(flat)                                                                     ``self_rdata_q[28]``
derivative SLVT share (top)      8.7%                 9.6%                 new netlist and repair
derivative top placed cells      24,656               24,754               new netlist and repair
===============================  ===================  ===================  ==========================================

Both tops' mutants give 83.3% of the draw "all" and 95.0% of "control" by the
testbench alone in these runs (the notes of sign-off's mutant check), with
the survivors 4, 10, 23 and control 93 of release 1.5; the derivative set
aside 14 and control 109 as before. The release bars decide the counts in
run r19.

Own checks
==========

``make -k checks`` and ``make -k checks_ram16`` on these layouts fail only on
the tops' utilization, a listed miss (40.8% and 44.0% after routing against
49 to 55%). The flat clock report of the released design gives
``core_clk`` 416.7 to 501.8 ps at SS, a skew of 85.1 ps with the SRAM clock
pins (limit 100 ps), against 65.8 ps in run r17. The latest registers are
the divider's denominator behind its clock gate (``u_deconv.u_divider``, tap
1), whose subtree has one stage of 79.4 ps (``clkbuf_2_1__f__06245_``,
driving nine leaf buffers), against 17 to 35 ps for its other stages. The
wire behind that stage was not read further. The derivative's registers and
SRAM clock pins span 466.3 to 534.4 ps at SS, a skew of 68.1 ps, against
96.7 ps in run r17.

Weaknesses
==========

- The power-up form of the seed list fault (unknown list contents before the
  first lane after power-up) is covered by no committed run: the simulator
  that sign-off uses starts those registers at 0, and the four-state
  simulator shows it only as an unknown ``seedK_valid``.
- A seed sent twice, seen at P = 8 with WIN_LOG2 10 and SWEEPS 2, is not
  exercised, since the testbench runs at P = 12.
- The entries of the deconvolution's list still have no reset; the repair
  rests on the valid bits alone.
- The testbench's runs take 33 to 39 s together, close to the 40 s that
  sign-off asks for; the new checks added about 2 s to the ``core_reset`` run.
- The released top's ``core_clk`` skew with the SRAM clock pins rose to 85.1
  ps of 100 ps.
- The top's lane-input hold at FF is +23.6 to +37.3 ps over its 904
  lane-input pins (median +28.4 ps), as in run r17, above the band that the
  partition's padding aims at (review finding F1, open).
