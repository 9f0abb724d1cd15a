.. ============================================================================
.. r17_release_1_5.rst
.. Release run of release 1.5
.. ============================================================================

===============================
Run r17: release 1.5
===============================

Run r17 is the release run of release 1.5, the power recovery: a clock gate
on each SRAM macro (each half in the derivative), clock gates on register
groups that hold through most of a sweep, and finer lane-input padding in
the partition (specification, sections 7.1, 7.2 and 8.1), with every level
built from its RTL through every stage. ``make signoff`` and then ``make
signoff-ram16``, each with ``SIGNOFF_ARGS=--release`` and
``SIGNOFF_JOBS=14``, were run from a clean checkout of commit f212fbb with
an empty build folder, started 2 h 15 min into a session, and ``make
handoff`` after them, on 15 cores. Each target rebuilt its two levels from
synthesis with the flow's eight threads, signed each level off with the
release bars, one at a time, and ran the project's own checks.

The commit's ``runs/signoff.csv`` holds the figures of the record runs of
run r16, made on the same layouts earlier in the session. A first attempt
with ``SIGNOFF_ARGS="--release --record"``, before those record runs, was
refused by sign-off at each level (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``) and judged
nothing (run r16's record).

Rebuilds
========

The final DEF files have the SHA-256 sums below, each the same as in the
record runs of run r16 and in the refused attempt, which built them from a
clean checkout of commit 928b12b.

.. code-block:: text

    tdr_lane            54f3da81...   as r16
    sigtuna_tdr         6b119dc8...   as r16 (after the seed queue change, commit 5949d1d)
    tdr_lane_ram16      7c4a56f0...   as r16
    sigtuna_tdr_ram16   93855b43...   as r16 (after the seed queue change)

Sign-off
========

From ``build/signoff_run/results.txt``, ``build/signoff_ram16_run/results.txt``
and the verdict lines of the sign-off logs:

.. code-block:: text

    PASS  gds-tdr_lane                 56 s
    PASS  views-tdr_lane               12 s
    PASS  gds-sigtuna_tdr             102 s
    PASS  signoff-tdr_lane            846 s
    PASS  signoff-sigtuna_tdr        1183 s
    FAIL  checks                      194 s
    make signoff: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  gds-tdr_lane_ram16           63 s
    PASS  views-tdr_lane_ram16         12 s
    PASS  gds-sigtuna_tdr_ram16       201 s
    PASS  signoff-tdr_lane_ram16      996 s
    PASS  signoff-sigtuna_tdr_ram16  1259 s
    FAIL  checks_ram16                223 s
    make signoff-ram16: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane_ram16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr_ram16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took from 15:39 to 16:19 UTC and ``make signoff-ram16``
from 16:19 to 17:05 UTC.

The own checks of each target fail on its top's utilization alone, a listed
miss (``targets report: 1 misses``: 40.5% and 44.0% against 49 to 55%). The
record check passed at every level (18 of 18 items at three levels, 19 of 19 at the derivative's top, which
also records its aspect ratio) against
``runs/signoff.csv`` of commit f212fbb; every figure equals its record but
the partition's power, 20.329 against 20.328 mW recorded (the record run
wrote it rounded).

Mutants at the release bars
---------------------------

At a release sign-off runs the testbench alone; the clock-gate checks of
``tests/power/gate_checks.sv``, an extra bench, do not count. The top's
draw "all" caught 27 of 30, with mutant 12 (``scan_en`` held at 1 at the
test pin of lane 1's word-sum gate) set aside by sign-off's rule for a
change seen only when a clock gate's test pin rises, and mutant 13 (the
divider held busy) proved equivalent, each redrawn; "control" caught 19 of
20. The survivors are 4, 10, 23 and control 93, release 1.4's four
(specification, section 10). The partition caught 30 of 30 and 17 of 20,
its survivors 92, 103 and 104 as in run r16. The derivative's top drew the
same and, on its memory wrapper, 14 (``ce`` held at 1 in the high half's
chip enable of ``u_ram_self1``) and control mutant 109 (``~select_hi`` held
at 1 in the low half's write enable of ``u_ram_self3``), which sign-off set
aside as changes of a RAM's idle pins or unused reads: 27 of 30 and 19 of
20, with the same survivors. Its partition gave 30 of 30 and 17 of 20.

Power
=====

Sign-off's power at TT on the workload's sweep (3,256 to 47,274 ns), each
top with its partitions at their own runs' power:

=====================  ===========  ===========  ============  ======
Level                  Release 1.4  Release 1.5  Goal          Met
=====================  ===========  ===========  ============  ======
``tdr_lane``           21.709 mW    20.329 mW    20.5 mW       yes
``sigtuna_tdr``        130.716 mW   99.968 mW    105.0 mW      yes
``tdr_lane_ram16``     21.811 mW    20.352 mW    20.5 mW       yes
``sigtuna_tdr_ram16``  168.087 mW   113.650 mW   122.0 mW      yes
=====================  ===========  ===========  ============  ======

Release 1.4's figures are run r16's baseline, its layouts on the same
window. The tables by class and unit of this run, written by
``scripts/power_breakdown.py`` (``make report-power-LEVEL`` in the release
build), are ``r17/power_LEVEL_r17.rst``; they equal run r16's to the
microwatt, the layouts' power being the same.

Clocks of the SRAMs
===================

The flat clock report (``make checks``), from the core clock's port to each
SRAM clock pin through the top's tree, its memory clock gate and the wire to
the macro, on sign-off's extraction:

.. code-block:: text

    sigtuna_tdr                         SS (ps)   FF (ps)   tap
    u_ram_aggr0.u_macro/clk              469.9     292.2     0
    u_ram_aggr1.u_macro/clk              483.9     303.8     1
    u_ram_aggr2.u_macro/clk              476.1     295.7     2
    u_ram_aggr3.u_macro/clk              470.0     296.8     3
    u_ram_self0.u_macro/clk              478.2     301.2     0
    u_ram_self1.u_macro/clk              468.2     295.2     0
    u_ram_self2.u_macro/clk              468.3     293.4     2
    u_ram_self3.u_macro/clk              460.4     287.0     3
    registers of both levels             418.1 to 465.8 (SS), 264.9 to 305.3 (FF)
    registers and SRAM pins together     skew 65.8 ps SS, 40.4 ps FF, limit 100 ps

.. code-block:: text

    sigtuna_tdr_ram16                   SS (ps)   FF (ps)   tap
    u_ram_aggr0.u_hi/clk                 510.5     321.2     0
    u_ram_aggr0.u_lo/clk                 510.6     321.2     0
    u_ram_aggr1.u_hi/clk                 541.8     343.6     1
    u_ram_aggr1.u_lo/clk                 543.1     344.6     1
    u_ram_aggr2.u_hi/clk                 519.9     328.2     2
    u_ram_aggr2.u_lo/clk                 517.6     325.9     2
    u_ram_aggr3.u_hi/clk                 510.8     318.4     3
    u_ram_aggr3.u_lo/clk                 510.7     318.4     3
    u_ram_self0.u_hi/clk                 525.9     334.5     0
    u_ram_self0.u_lo/clk                 525.2     334.4     0
    u_ram_self1.u_hi/clk                 555.7     357.2     1
    u_ram_self1.u_lo/clk                 555.4     357.5     1
    u_ram_self2.u_hi/clk                 517.8     324.0     2
    u_ram_self2.u_lo/clk                 517.8     323.9     2
    u_ram_self3.u_hi/clk                 519.0     326.2     3
    u_ram_self3.u_lo/clk                 518.4     325.3     3
    registers of both levels             459.0 to 526.0 (SS), 295.8 to 341.3 (FF)
    registers and SRAM pins together     skew 96.7 ps SS, 61.7 ps FF, limit 100 ps

Below tap 1 of the derivative's tree, the top's registers reach 526.0 ps
and the SRAM halves 541.8 to 555.7 ps at SS, so that tap alone spans 87.8
ps with the partition's registers; the SRAM read path has +341.5 ps at SS
in flat timing (``u_ram_self3.u_hi/rd_out[61]``), and the worst hold into
an SRAM at FF is +8.7 ps (``u_ram_aggr3.u_lo/wd_in[7]``), the top's worst.

Figures and their moves
=======================

The figures of the README's tables are listed below beside release 1.4's
(run r15). Every level was built again, the partitions with their own clock
gates and padding, the tops with the memory and register gates.

==============================  ==================  ==================  ====================================================
Figure                          r15                 r17                 Cause of the move
==============================  ==================  ==================  ====================================================
partition setup SS, func        +38.6 ps            +19.1 ps            the partition's new gates: the worst end is now the
                                                                        enable of the elastic buffer's read gate
                                                                        (``dsk_flush`` to ``u_buffer.u_read_gate.u_icg/ENA``);
                                                                        its cells were not read further
partition setup SS, shift       +148.3 ps           +158.0 ps           layout
partition hold FF               +9.5 ps             +9.4 ps             layout
top setup SS, func              +52.4 ps            +75.9 ps            new netlist; the worst end is ``seed2_ready`` into
                                                                        ``u_seed_fifo2.count_q[0]``
top setup SS, shift             +156.5 ps           +167.8 ps           layout
top hold FF                     +11.2 ps            +11.9 ps            layout
lane-input hold at the top      +22.4 ps FF         +23.5 ps FF         the partition's finer padding (finding F1): 904
                                                                        lane-input pins at +23.5 to +37.2 ps, median
                                                                        +28.4 ps
flat setup SS                   +38.6 ps            +23.9 ps            the same end, ``core_rst_lane[3]`` into lane 3's
                                                                        core reset synchronizer (recovery); not read
                                                                        further
flat hold FF                    +7.9 ps             +9.4 ps             worst now inside partition 1, a scan hop into
                                                                        ``u_lane1/err_delay[194]``/SI
core_clk insertion SS, FF       460.2, 305.2 ps     465.8, 305.3 ps     latest register now a seed queue entry behind its
                                                                        gate (``u_seed_fifo2.g_entry[1].entry_q[8]``)
core_clk skew SS, FF            37.6, 36.7 ps       47.8, 40.4 ps       the same register: each seed queue entry's gate
                                                                        adds its delay to the entry's clock
core_clk at the SRAMs SS        436 to 449 ps       460.4 to 483.9 ps   each SRAM's clock now passes its ICGx5 gate where
                                                                        a BUFx12f stood (finding G1); the gate is slower
rx_clk insertion, skew SS       150.7, 13.1 ps      169.3, 9.8 ps       partition rebuilt; not traced
Gray bus delay, spread SS       135.5, 16.2 ps      120.4, 54.9 ps      partition rebuilt: bit 3 reaches its synchronizer
                                                                        in 65.5 ps, the others in about 120 ps; not
                                                                        traced
partition die, top die          7,970, 54,076 um2   7,951, 53,953 um2   partition cell area 4,545 to 4,561 um2 on a die
                                                                        0.22 um narrower (87.64 um), which the floorplan
                                                                        derives; the top follows its partitions' width
utilization, partition, top     58.9%, 40.4%        59.2%, 40.5%        layout
SLVT share                      4.0%, 7.9%          4.9%, 9.3%          layout
IR drop partition, top          0.35%, 0.94%        0.29%, 0.88%        lower power
power partition, top            21.6, 130.1 mW      20.33, 99.97 mW     the measures (run r16); r15's figures count the
                                                                        whole run, r17's the sweep
placed cells                    131,090             131,178             partition 26,841 to 26,884, top 23,726 to 23,642
top branches covered            99.4%               99.1%               three branches not reached:
                                                                        ``tdr_deconv.sv:299`` (else), ``:306`` (case) and
                                                                        ``tdr_divider.sv:72`` (else)
==============================  ==================  ==================  ====================================================

The derivative's figures, beside release 1.4's (run r15):

==============================  ==================  ==================  ====================================================
Figure                          r15                 r17                 Cause of the move
==============================  ==================  ==================  ====================================================
partition setup SS, hold FF     +22.3, +9.2 ps      +25.7, +8.7 ps      partition rebuilt with its gates; the worst setup
                                                                        end is the read gate's enable, as in the released
                                                                        partition
top setup SS, func              +63.5 ps            +14.3 ps            new netlist: ``seed2_ready`` into
                                                                        ``u_seed_fifo2.read_q[0]`` (+14.3 ps) and
                                                                        ``count_q[0]`` (+19.4 ps), then the enable of
                                                                        ``u_ram_aggr1``'s low-half gate (+25.5 ps); not read
                                                                        further
top setup SS, shift             +178.7 ps           +180.9 ps           layout
top hold FF                     +10.1 ps            +8.7 ps             worst end now an SRAM write-data pin behind its
                                                                        gated clock (``u_ram_aggr3.u_lo/wd_in[7]``)
flat setup SS                   +37.4 ps            +16.0 ps            end ``core_rst_lane[3]`` into lane 3's core reset
                                                                        synchronizer (recovery); not read further
flat hold FF                    +9.9 ps             +8.7 ps             the same SRAM write-data end
core_clk insertion, skew SS     512.7, 56.4 ps      526.0, 67.0 ps      tree rebuilt with the gates; latest register
                                                                        ``u_xbar.dest_q[19]`` below tap 1
core_clk at the 16 SRAMs SS     475.7 to 519.8 ps   510.5 to 555.7 ps   each half's ICGx5 gate where a BUFx12f stood
                                                                        (finding G1)
rx_clk insertion, skew SS       163.0, 11.0 ps      168.0, 18.4 ps      partition rebuilt; not traced
Gray bus delay, spread SS       120.0, 54.9 ps      118.8, 3.5 ps       partition rebuilt; not traced
top utilization                 44.5%               44.0%               fewer top cells after the register gates
                                                                        (3,093 um2 of cell area against 3,200)
SLVT share                      4.9%, 8.6%          3.7%, 8.7%          layout
IR drop partition + top         0.39% + 1.18%       0.34% + 1.11%       lower power
SRAM read path SS, flat         +362.7 ps           +341.5 ps           later SRAM clocks
power, top                      167.4 mW            113.65 mW           the measures (run r16); r15 counts the whole run
placed cells                    131,765             131,208             partition 26,536 to 26,638, top 25,621 to 24,656
==============================  ==================  ==================  ====================================================

Own checks
==========

From ``build/signoff_run/checks.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs (RTL and synthesized netlists of both levels)
    scan check: 2 chains flushed (partition), 10 chains flushed (top)
    core_clk flat SS: 23044 sinks, 418.1 to 465.8 ps, skew 47.8 ps, pass; FF 264.9 to 305.3 ps, skew 40.4 ps, pass
    core_clk with the 8 SRAM clock pins SS: 418.1 to 483.9 ps, skew 65.8 ps, pass
    rx_clkK flat SS: 158.8 to 169.3 ps, skew 9.8 ps, pass
    flat gray report at ss: worst delay 120.4 ps, limit 700.0 ps; worst spread 54.9 ps, limit 200.0 ps
    flat func ss: setup 23.9 ps (core_rst_lane[3] -> u_lane3/u_core_reset_rx.sync_n), sram +539.9 ps
    flat func/shift ff: hold 9.4 ps (u_lane1/ref_dec_out[58] -> u_lane1/err_delay[194]/SI)
    gated hold, shift ff: 5609 scan inputs (partition), worst 9.38 ps;
             3033 (top) and 8 SRAM clock pins behind 38 gates, worst 11.94 ps
    ir split: tdr_lane 0.294%, sigtuna_tdr 0.883%, sum 1.177% against 2.000%, pass
    targets: tdr_lane utilization 59.2% pass, SLVT 4.9%; sigtuna_tdr utilization 40.5% miss,
             channels 6.10 to 6.53 um, SLVT 9.3%
    band: busiest SRAM cut 712 nets at x 265.55 um (SRAMs 2), 78% of 910 tracks
    spare check passed (tdr_lane 288 cells, sigtuna_tdr 216 cells, every flop on its chain)

Each report of ``make checks`` in the release build equals the same
report of the development build of run r16 (``cmp``, with the build
folder's path taken out).

From ``build/signoff_ram16_run/checks_ram16.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs
    scan check: 2 chains flushed (partition), 10 chains flushed (top)
    core_clk flat SS: 23052 sinks, 459.0 to 526.0 ps, skew 67.0 ps, pass; FF 295.8 to 341.3 ps, skew 45.5 ps, pass
    core_clk with the 16 SRAM clock pins SS: 459.0 to 555.7 ps, skew 96.7 ps, pass; FF 61.7 ps, pass
    flat gray report at ss: worst delay 118.8 ps, limit 700.0 ps; worst spread 3.5 ps, limit 200.0 ps
    flat func ss: setup 16.0 ps (core_rst_lane[3] -> u_lane3/u_core_reset_rx.sync_n), sram +341.5 ps
    flat func/shift ff: hold 8.7 ps (u_profile_acc.g_lane[3].u_acc_lane.wdata_q[7] -> u_ram_aggr3.u_lo/wd_in[7])
    gated hold, shift ff: 5609 scan inputs (partition), worst 8.68 ps;
             3033 (top) and 16 SRAM clock pins behind 46 gates, worst 10.06 ps
    ir split: tdr_lane_ram16 0.335%, sigtuna_tdr_ram16 1.108%, sum 1.443% against 2.000%, pass
    targets: tdr_lane_ram16 utilization 59.0% pass, SLVT 3.7%; sigtuna_tdr_ram16 utilization 44.0% miss,
             channels 6.10 to 6.53 um, SLVT 8.7%
    band: busiest SRAM cut 765 nets at x 189.76 um (u_ram_aggr1.u_lo), 75% of 1022 tracks
    spare check passed

These reports, too, equal the development build's.

Pictures
========

``r17/sigtuna_tdr_routed.png``, ``r17/sigtuna_tdr_ram16_routed.png`` and
``r17/tdr_lane_routed.png`` are the routed levels, drawn by ``make
route-LEVEL`` from the development build of run r16, whose final DEF files
are the ones above.

.. figure:: r17/sigtuna_tdr_routed.png

   The routed released top of release 1.5.

.. figure:: r17/sigtuna_tdr_ram16_routed.png

   The routed derivative top of release 1.5.

Hand-off
========

``make handoff`` ran after the two targets in the same build folder and
ended with exit 0 at 17:30 UTC, after 26 minutes. Each of the four levels has
20 files in ``build/handoff/LEVEL/`` (GDS, LEF, Verilog with and without
supplies, Liberty for both modes at SS, TT and FF, SPEF at three corners,
plain SDC of both modes) and a manifest naming the commit and the command
that wrote each file. During the hand-off the checkout was fast-forwarded
from f212fbb to the records commit 76c556a, which changed only the README,
the documents and the run records, none of them read by the hand-off: the
manifests name f212fbb for the 16 files of ``tdr_lane`` written before that
and 76c556a for the others. Each of the 24 plain SDC files read back with
no unconstrained endpoint and its free ports listed with their reasons, for
example:

.. code-block:: text

    handoff sdc check: sigtuna_tdr_func_ss.sdc passes, 1052 ports with both delays, 2 reference pins,
      no unconstrained endpoint, free ports scan_en, core_rst_n, ring_rst_n
    handoff sdc check: sigtuna_tdr_ram16_shift_ff.sdc passes, 1053 ports with both delays, 2 reference pins,
      no unconstrained endpoint, free ports core_rst_n, ring_rst_n

Each of the read-back's bad-input cases failed as it must, on the partition
and on the derivative's top (``scan_en_held`` on the derivative's top: 4,696
unconstrained endpoints, against 1,604 in release 1.4, since more of its
registers now sit behind clock gates whose test pin the case leaves free).

Weaknesses
==========

- The partitions meet their 20.5 mW goal by 0.17 and 0.15 mW, under 1%.
- The derivative top's registers and SRAM clock pins together span 96.7 ps
  at SS against the 100 ps limit: the sixteen halves' clock pins arrive
  510.5 to 555.7 ps, up to 29.7 ps after the latest register (526.0 ps),
  the latest two below tap 1 (``u_ram_self1``). At the clock-tree stage the
  span was 70.1 ps; routing and sign-off's extraction added the rest. The
  gates were not fed from one level higher.
- The derivative top's setup slack at SS is +14.3 ps, against +63.5 ps in
  release 1.4: the worst ends are ``seed2_ready`` into the seed queue's read
  and count registers.
- Finding F1 stays open: the partition's padding lands each input's
  estimate at 12.0 to 22.2 ps at its pin, but at the top's pins the lane
  inputs hold +23.5 to +37.2 ps at FF, above that band; the difference was
  not traced.
- The aggressor delay's saving holds for self runs, such as the workload;
  in an aggressor run the delay shifts on every word as before.
- Finding F2's moves over 10 ps are given above with their causes where read;
  the rx_clk and Gray bus moves of the rebuilt partition were not traced.
