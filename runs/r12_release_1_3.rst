.. ============================================================================
.. r12_release_1_3.rst
.. Release run of release 1.3
.. ============================================================================

===============================
Run r12: release 1.3
===============================

Run r12 is the release run of release 1.3, the base with spare cells in every
level and no change of function. ``make signoff`` and then ``make
signoff-ram16``, each with ``SIGNOFF_ARGS=--release`` and ``SIGNOFF_JOBS=8``,
were run from a clean checkout of commit 895fdb6 with an empty build folder,
started two minutes into a session, and ``make handoff`` after them. Each
target rebuilt its two levels from synthesis with eight threads, signed each
level off with the release bars, one at a time, and ran the project's own
checks. Between the record runs of run r11 and commit 895fdb6 the top's
scan-enable ECO stage changed twice (input padding of register inputs within
25 ps of hold from a top port, and hold repair to 14 ps in every round);
sign-off's slack, placement and routing checks of the rebuilt top were run
again with ``--record`` before the release run (commit 895fdb6), and the
derivative's top was signed off whole with ``--record`` (commit 5f7d9f2).

A first release run of the same commit, started in the session before, was
cut off by a stop of its machine during the derivative top's sign-off, with
the build folder lost. The three levels that it had finished gave the same
verdicts and the same figures as the run below, and its top's final DEF had
the same SHA-256 sum.

Sign-off
========

.. code-block:: text

    PASS  gds-tdr_lane                117 s
    PASS  views-tdr_lane               21 s
    PASS  gds-sigtuna_tdr             614 s
    PASS  signoff-tdr_lane           1983 s
    PASS  signoff-sigtuna_tdr        2579 s
    FAIL  checks                      297 s
    make signoff: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  gds-tdr_lane_ram16          120 s
    PASS  views-tdr_lane_ram16         22 s
    PASS  gds-sigtuna_tdr_ram16       186 s
    PASS  signoff-tdr_lane_ram16     1880 s
    PASS  signoff-sigtuna_tdr_ram16  2491 s
    FAIL  checks_ram16                348 s
    make signoff-ram16: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane_ram16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr_ram16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of each target fail on its top's utilization alone, a listed
miss (``targets report: 1 misses``: 40.4% and 44.0% against 49 to 55%). The
record check passed at every level against ``runs/signoff.csv`` of commit
895fdb6. The released top's final DEF has the same
SHA-256 sum (``e9b043f3...``) as the build of the main branch on which the
record runs were made.

Figures and their moves
=======================

The figures of the README's tables are listed below beside release 1.2's
(run r10), each that moved with its cause.

==============================  ==================  ==================  ====================================================
Figure                          r10                 r12                 Cause of the move
==============================  ==================  ==================  ====================================================
partition setup SS, func        +40.3 ps            +38.6 ps            spares placed with the logic; the worst path is the
                                                                        correlator's ``err_part_q[0]`` to
                                                                        ``triple_sum_q[11]``
partition setup SS, shift       +348.1 ps           +148.3 ps           worst is now ``core_rst`` into the receive-side
                                                                        reset synchronizer (recovery, max delay 700 ps,
                                                                        budget from the reference register's clock). Run
                                                                        r10's layout, rebuilt at commit 8cfb17e, reads
                                                                        +172.6 ps there in today's sign-off command
                                                                        (1.6d), so release 1.2's +348.1 ps came from the
                                                                        command as it then was. The other 24.3 ps are the
                                                                        layout's: arrival 14.9 ps later (a BUFx4 port
                                                                        buffer where r10 had a BUFx2, the reference
                                                                        register 1.9 ps later) and 9.3 ps less recovery
                                                                        time of the LVT synchronizer flop
partition hold FF               +9.3 ps             +9.5 ps             layout
top setup SS, func              +47.8 ps            +52.4 ps            layout; worst is ``seed3_ready`` to
                                                                        ``u_seed_fifo3.read_q[0]``
top setup SS, shift             +161.2 ps           +156.5 ps           layout
top hold FF                     +11.4 ps            +11.2 ps            the ECO repairs hold to 14 ps on its extraction
                                                                        (+14.1 ps there); sign-off reads register to SRAM
                                                                        write data 2.9 ps lower
lane-input hold at the top      +33.8 ps FF         +22.4 ps FF         the partition's timing views, new with the spares;
                                                                        the worst input is now ``lane1_err[1]``; the cause
                                                                        inside the partition was not read
flat setup SS                   +36.1 ps            +38.6 ps            layout
flat hold FF                    +9.3 ps             +7.8 ps             ``seed1_ready`` to ``u_seed_fifo1.seed_lag[5]``:
                                                                        flat timing counts the port budget from a mean
                                                                        about 11 ps earlier than the top's own; the ECO pads
                                                                        inputs within 25 ps of hold on the top's own
                                                                        timing, and this end was not among the 20 padded
core_clk insertion SS, FF       448.4, 298.9 ps     460.2, 305.2 ps     tree rebuilt, with the spare flip-flops among its
                                                                        sinks
core_clk skew SS, FF            49.0, 41.6 ps       37.8, 36.8 ps       tree rebuilt
core_clk at the SRAMs SS        416 to 458 ps       436 to 449 ps       tree rebuilt
rx_clk insertion, skew SS       151.7, 13.1 ps      150.7, 13.1 ps      layout
Gray bus delay, spread SS       144.3, 27.2 ps      135.5, 16.2 ps      layout
partition utilization           58.4%               58.9%               288 spare cells (44.1 um2)
top utilization                 40.3%               40.4%               216 spare cells
SLVT share                      4.6%, 7.7%          4.0%, 7.9%          layout
IR drop partition, top          0.34%, 0.94%        0.35%, 0.94%        spares and layout
power partition, top            21.6, 130.2 mW      21.6, 130.1 mW      layout (0.1 mW at the top)
placed cells                    129,709             131,090             spares (4 x 288 + 216) and repair cells
coverage, mutants               as r10              as r10              the RTL and bench are release 1.2's
==============================  ==================  ==================  ====================================================

The derivative's figures, beside release 1.2's (run r10). Run r10's
derivative layouts were not rebuilt, so a move whose cause is given as 'not
read' was not traced path by path against them.

==============================  ==================  ==================  ====================================================
Figure                          r10                 r12                 Cause of the move
==============================  ==================  ==================  ====================================================
partition setup SS              +30.3 ps            +22.3 ps            worst is the input ``dsk_pop`` into the clock-gating
                                                                        check of ``u_buffer.u_read_gate.u_icg`` (ENA); the
                                                                        gate's clock leaf arrives 12.9 ps earlier than in
                                                                        the released partition (999.4 against 1,012.3 ps
                                                                        at SS) and a rebuffer on the enable adds 4 ps; the
                                                                        path in run r10's layout was not read
partition hold FF               +9.6 ps             +9.2 ps             layout
top setup SS                    +32.1 ps            +24.5 ps            worst is the input ``seed2_ready`` into
                                                                        ``u_seed_fifo2.count_q[1]``; not read further
top hold FF                     +8.6 ps             +8.9 ps             layout
flat setup SS                   +29.1 ps            +20.9 ps            worst is ``ring_rst_n`` into the ring reset's core
                                                                        synchronizer (recovery); not read further
flat hold FF                    +5.4 ps             +8.9 ps             worst is now register to SRAM write data,
                                                                        ``wdata_q[45]`` to ``u_ram_aggr3.u_lo``
core_clk insertion, skew SS     520.3, 63.4 ps      496.1, 39.7 ps      tree rebuilt, with the spare flip-flops among its
                                                                        sinks
core_clk at the 16 SRAMs SS     466.8 to 517.4 ps   477.7 to 494.8 ps   tree rebuilt
rx_clk insertion, skew SS       161.0, 14.1 ps      162.9, 11.0 ps      layout
Gray bus delay, spread SS       120.3, 4.2 ps       120.0, 54.9 ps      bit 3 of the pointer reaches its synchronizer after
                                                                        64.3 ps, bits 0 to 2 after 115.2 to 120.0 ps; why
                                                                        bit 3's path is shorter in this layout was not read
partition utilization           58.2%               58.9%               288 spare cells
top utilization                 43.7%               44.0%               216 spare cells
SLVT share                      4.8%, 8.5%          4.9%, 8.9%          layout
IR drop partition + top         0.38% + 1.17%       0.39% + 1.18%       spares and layout
SRAM read path SS, flat         +409.1 ps           +356.3 ps           ``u_ram_self0.u_lo`` read data bit 36 into
                                                                        ``self_rdata_q[36]``; not read further
power, top                      166.4 mW            167.2 mW            spares and layout
placed cells                    129,530             130,952             spares (4 x 288 + 216) and repair cells
==============================  ==================  ==================  ====================================================

The shift figure's cause was established by building release 1.2's partition
again at commit 8cfb17e in a build folder of its own and running sign-off's
slack check on it (``--only slack``, its own out folder): setup +40.3 ps and
hold +9.3 ps, as recorded in run r10, and in the shift mode at SS:

.. code-block:: text

    Startpoint: core_rst (input port clocked by core_clk)
    Endpoint: u_core_reset_rx.sync_n$_DFF_PP0_
    Path Group: path delay
                              0.1771 ^ u_correlator.g_lag[7].u_lag.win_sum[11]$_DFF_P_/CLK
                              0.4911 v input external delay
                              0.5590   data arrival time
                              0.7000   max_delay
                              0.7316   data required time
                              0.1726   slack (MET)

Own checks
==========

From ``build/signoff_run/checks.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs (RTL and synthesized netlists of both levels)
    scan check: 2 chains flushed (partition), 10 chains flushed (top)
    core_clk flat SS: 23042 sinks, 422.4 to 460.2 ps, skew 37.8 ps, pass; FF 268.4 to 305.2 ps, skew 36.8 ps, pass
    rx_clkK flat SS: 137.3 to 150.7 ps, skew 13.1 ps, pass
    SRAM clock pins SS: 436.0 to 449.2 ps, pass
    flat gray report at ss: worst delay 135.5 ps, limit 700.0 ps; worst spread 16.2 ps, limit 200.0 ps
    flat func ss: setup 38.6 ps (core_rst_lane[3] -> u_lane3/u_core_reset_rx.sync_n), sram read +594.5 ps
    flat func/shift ff: hold 7.8 ps (seed1_ready -> u_seed_fifo1.seed_lag[5])
    gated hold, shift ff: 4087 scan inputs (partition), worst 9.52 ps; 1604 (top), worst 13.62 ps
    targets: tdr_lane utilization 58.9% pass, SLVT 4.0%; sigtuna_tdr utilization 40.4% miss, channels 6.32 to 6.75 um, SLVT 7.9%
    spare check passed (tdr_lane 288 cells, sigtuna_tdr 216 cells, every flop on its chain)

From ``build/signoff_ram16_run/checks_ram16.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs
    scan check: 2 chains flushed (partition), 10 chains flushed (top)
    core_clk flat SS: 23050 sinks, 456.4 to 496.1 ps, skew 39.7 ps, pass; FF 294.4 to 330.0 ps, skew 35.6 ps, pass
    fakeram7_128x64 clock pins reached by core_clk: 16, expected 16, pass
    flat gray report at ss: worst delay 120.0 ps, limit 700.0 ps; worst spread 54.9 ps, limit 200.0 ps
    flat func ss: setup 20.9 ps (ring_rst_n -> u_ring_reset_core_sync.sync_n), sram 356.3 ps
    flat func/shift ff: hold 8.9 ps (wdata_q[45] -> u_ram_aggr3.u_lo/wd_in[45])
    gated hold, shift ff: 4087 scan inputs (partition), worst 10.35 ps; 1604 (top), worst 10.60 ps
    ir split: tdr_lane_ram16 0.389%, sigtuna_tdr_ram16 1.182%, sum 1.571% against 2.000%, pass
    targets: tdr_lane_ram16 utilization 58.9% pass, SLVT 4.9%; sigtuna_tdr_ram16 utilization 44.0% miss,
             channels 6.10 to 6.53 um, SLVT 8.9%
    band: busiest SRAM cut 753 nets at x 189.32 um (u_ram_aggr1.u_lo), 74% of 1022 tracks
    spare check passed (tdr_lane_ram16 288 cells, sigtuna_tdr_ram16 216 cells, every flop on its chain)

Pictures: ``r12/sigtuna_tdr_routed.png`` and ``r12/tdr_lane_routed.png``.
Pictures of the derivative: ``r12/sigtuna_tdr_ram16_routed.png`` and
``r12/tdr_lane_ram16_routed.png`` (``make`` of the two picture targets in the
release build after the run, which rebuilt nothing else; the partition's
picture reduced to 800 pixels and 64 colours for the repository).

Hand-off
========

``make handoff`` ran after the two targets in the same build folder and
ended with exit 0 after 2,474 s. Each of the four levels has 20 files in
``build/handoff/LEVEL/`` (GDS, LEF, Verilog with and without supplies,
Liberty for both modes at SS, TT and FF, SPEF at three corners, plain SDC of
both modes) and a manifest that names commit 895fdb6 and the command that
wrote each file. The hand-off SDC was read back on each level with only
``scan_en`` free and held at 0 by case analysis, and each of the read-back's
three bad-input cases (``input_delay_missing``, ``signoff_constraints``,
``scan_en_held``) failed as it must, on the partition and on the
derivative's top.

Weaknesses
==========

- Flat hold at FF is +7.8 ps against release 1.2's +9.3 ps, on a seed input
  that the top's ECO did not pad. The ECO's choice of ends rests on the top's
  own timing and a 25 ps threshold, not on flat timing.
- Lane-input hold at the top fell from +33.8 to +22.4 ps at FF; its cause
  inside the partition's views was not read.
- The derivative lost setup against release 1.2: 8.0 ps in the partition,
  7.6 ps at the top and 8.2 ps flat, and 52.8 ps on the SRAM read path; its
  Gray spread rose from 4.2 to 54.9 ps. All stay inside their limits, but
  release 1.2's margins are not kept there, and only the partition's worst
  path was read for a cause.
- The released design lost 1.7 ps of partition setup, 0.2 ps of top hold,
  1.5 ps of flat hold and 11.4 ps of lane-input hold against release 1.2.
