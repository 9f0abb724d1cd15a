.. ============================================================================
.. r15_release_1_4.rst
.. Release run of release 1.4
.. ============================================================================

===============================
Run r15: release 1.4
===============================

Run r15 is the release run of release 1.4: the run abort (CTRL bit 2 ABORT,
STATUS bit 2 ABORTED) made on release 1.3's top in metal and vias only, and
the derivative built from the new RTL through its whole flow. ``make
signoff`` and then ``make signoff-ram16``, each with
``SIGNOFF_ARGS=--release`` and ``SIGNOFF_JOBS=8``, were run from a clean
checkout of commit 3854379 with an empty build folder, started one minute
into a session, and ``make handoff`` after them, on eight cores. Each target
rebuilt its levels from synthesis with eight threads: for the released
design the partition, release 1.3's top rebuilt from release 1.3's RTL and
constraints as the start of the change (``sigtuna_tdr_base``) and the
changed top made from it by the metal-only stage; then it signed each level
off with the release bars, one at a time, and ran the project's own checks.

Rebuilds
========

The final DEF files have the SHA-256 sums below, each the same as in the
record runs of run r14 and, where the level did not change, in release 1.3's
release run (run r12).

.. code-block:: text

    tdr_lane            d4028ae3...   as r12 and r14
    sigtuna_tdr_base    e9b043f3...   as release 1.3's sigtuna_tdr (r12) and r14
    sigtuna_tdr         b1a9f9da...   the changed top, as r14
    tdr_lane_ram16      ae253569...   as r12 and r14
    sigtuna_tdr_ram16   b8f027cb...   new RTL, as r14

Sign-off
========

From ``build/signoff_run/results.txt``, ``build/signoff_ram16_run/results.txt``
and the verdict lines of the sign-off logs:

.. code-block:: text

    PASS  gds-tdr_lane                104 s
    PASS  views-tdr_lane               16 s
    PASS  gds-sigtuna_tdr             576 s   (start, then the metal-only change)
    PASS  signoff-tdr_lane           1493 s
    PASS  signoff-sigtuna_tdr        2342 s
    FAIL  checks                      230 s
    make signoff: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  gds-tdr_lane_ram16           68 s
    PASS  views-tdr_lane_ram16         11 s
    PASS  gds-sigtuna_tdr_ram16       143 s
    PASS  signoff-tdr_lane_ram16     1373 s
    PASS  signoff-sigtuna_tdr_ram16  2197 s
    FAIL  checks_ram16                269 s
    make signoff-ram16: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane_ram16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr_ram16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 4,762 s and ``make signoff-ram16`` 4,061 s. The own
checks of each target fail on its top's utilization alone, a listed miss
(``targets report: 1 misses``: 40.4% and 44.5% against 49 to 55%). The
record check passed at every level (18 of 18 items at the released top, 19
of 19 at the derivative's) against ``runs/signoff.csv`` of commit 3854379,
whose top figures come from the record runs of run r14.

The changed top's checks of the change, from
``build/signoff/sigtuna_tdr/report.json``:

.. code-block:: text

    frozen       ports, pins, outline, clock_tree, base_layers: 0 changes each
                 cells_added 3, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 62
                 (start build/sigtuna_tdr_base/final.def)
    equiv        112 of 112 outputs, 4363 of 4363 registers' next states proved equal
                 to the synthesised netlist
    rtl          112 of 112 outputs, 4363 of 4363 registers' next states proved equal to the RTL
    crossings    qualified/u_ring.cmd_config: 206 crossings (the entry's sources name
                 spare_ring_clk_00_dff_3), synchroniser/u_ring.cmd_toggle: 4
    bench        20 of 20 items, among them test=lags,abort=edges, test=core_reset,abort=core_reset,
                 test=ring_reset,abort=ring_reset and test=pause,abort=states
    gatesim      24 of 24 items: the twelve runs on the synthesized and the final netlist

The three cells counted as added are the three spare tie-high cells, which
drive no net in the start, as in run r13.

Figures and their moves
=======================

The figures of the README's tables are listed below beside release 1.3's
(run r12). The partitions of both designs and the released top's base are
release 1.3's layouts (the same final DEF files), so their figures did not
move. Sign-off's figures of the released top's change are in run r14's
record, where they were first recorded; this run gave the same.

==============================  ==================  ==================  ====================================================
Figure                          r12                 r15                 Cause of the move
==============================  ==================  ==================  ====================================================
partition setup SS, func,       +38.6, +148.3 ps    +38.6, +148.3 ps    none (same layout)
shift
partition hold FF               +9.5 ps             +9.5 ps             none
top setup SS, func, shift       +52.4, +156.5 ps    +52.4, +156.5 ps    none; the change's own paths have at least +115.1
                                                                        ps (run r14)
top hold FF                     +11.2 ps            +11.2 ps            none; the change's own paths at least +48.7 ps
lane-input hold at the top      +22.4 ps FF         +22.4 ps FF         none (``lane1_err[1]``)
flat setup SS                   +38.6 ps            +38.6 ps            none
flat hold FF                    +7.8 ps             +7.9 ps             the changed top's extraction (62 nets routed
                                                                        again); same end, ``seed1_ready`` to
                                                                        ``u_seed_fifo1.seed_lag[5]``; not read further
core_clk insertion SS, FF       460.2, 305.2 ps     460.2, 305.2 ps     none
core_clk skew SS, FF            37.8, 36.8 ps       37.6, 36.7 ps       earliest register 0.2 ps later on the changed top's
                                                                        extraction; the tree's cells, places and sinks are
                                                                        unchanged (``[frozen]`` clock_tree)
core_clk at the SRAMs SS        436 to 449 ps       436 to 449 ps       none
rx_clk insertion, skew SS       150.7, 13.1 ps      150.7, 13.1 ps      none
Gray bus delay, spread SS       135.5, 16.2 ps      135.5, 16.2 ps      none
utilization, partition, top     58.9%, 40.4%        58.9%, 40.4%        none
SLVT share                      4.0%, 7.9%          4.0%, 7.9%          none
IR drop partition, top          0.35%, 0.94%        0.35%, 0.94%        none
power partition, top            21.6, 130.1 mW      21.6, 130.1 mW      none
placed cells                    131,090             131,090             none: the change adds no cell
synthesized top cells           13,607              13,639              the new RTL (sign-off synthesizes the RTL for its
                                                                        equivalence checks)
top wire length                 307,399 um          308,218 um          the change's wires
top timed endpoints             21,340              21,346              the change; the six ends were not listed one by one
top mutants, control            18 of 20            19 of 20            the draw follows the RTL: number 109 is now an abort
                                                                        mutant, caught; release 1.3's survivor 109 was not
                                                                        drawn (specification, section 10)
==============================  ==================  ==================  ====================================================

The derivative's figures, beside release 1.3's (run r12). Its partition is
release 1.3's layout; its top was built again from the new RTL.

==============================  ==================  ==================  ====================================================
Figure                          r12                 r15                 Cause of the move
==============================  ==================  ==================  ====================================================
partition setup SS, hold FF     +22.3, +9.2 ps      +22.3, +9.2 ps      none (same layout)
top setup SS, func              +24.5 ps            +63.5 ps            synthesis of the new RTL mapped ``seed2_ready``'s
                                                                        logic into ``u_seed_fifo2.count_q[1]`` otherwise:
                                                                        250.6 ps from the port against 312.4 ps, and that
                                                                        end has +87.1 ps; the worst is now ``seed1_ready``
                                                                        into ``u_seed_fifo1.seed_coef[9]``
top setup SS, shift             +178.6 ps           +178.7 ps           layout
top hold FF                     +8.9 ps             +10.1 ps            layout
flat setup SS                   +20.9 ps            +37.4 ps            the same end, ``ring_rst_n`` into the ring reset's
                                                                        core synchronizer (recovery); not read further
flat hold FF                    +8.9 ps             +9.9 ps             worst is now inside partition 1, a scan-chain hop
                                                                        into ``u_correlator.g_lag[4].u_lag.group_q[50]``/SI;
                                                                        release 1.3's worst end (register to SRAM write
                                                                        data) was not read in this layout
core_clk insertion, skew SS     496.1, 39.7 ps      512.7, 56.4 ps      tree rebuilt on the new netlist: below
                                                                        ``core_clk_tap_3`` the latest register,
                                                                        ``u_profile_acc.g_lane[3].u_acc_lane.sum_low_q[20]``,
                                                                        has six buffers in series where release 1.3's tree
                                                                        had four (512.8 against 481.0 ps at its clock pin)
core_clk at the 16 SRAMs SS     477.7 to 494.8 ps   475.7 to 519.8 ps   the same tree; latest ``u_ram_self3.u_hi``
rx_clk insertion, skew SS       162.9, 11.0 ps      163.0, 11.0 ps      layout
Gray bus delay, spread SS       120.0, 54.9 ps      120.0, 54.9 ps      none (partition's layout)
top utilization                 44.0%               44.5%               cell area 3,103.8 to 3,200.4 um2: see placed cells
SLVT share                      4.9%, 8.9%          4.9%, 8.6%          layout
IR drop partition + top         0.39% + 1.18%       0.39% + 1.18%       none to two places
SRAM read path SS, flat         +356.3 ps           +362.7 ps           layout
power, top                      167.2 mW            167.4 mW            layout
placed cells                    130,952             131,765             top 24,808 to 25,621: placement's setup repair met
                                                                        its one failing end by sizing alone and removed
                                                                        none of synthesis's buffers (651 removed and 224
                                                                        added in release 1.3), and hold repair added 1,587
                                                                        cells against 1,236
busiest SRAM cut                753 nets, 74%       771 nets, 75%       layout
top mutants, control            18 of 20            19 of 20            as the released top
==============================  ==================  ==================  ====================================================

Own checks
==========

From ``build/signoff_run/checks.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs (RTL and synthesized netlists of both levels)
    scan check: 2 chains flushed (partition), 10 chains flushed (top)
    core_clk flat SS: 23042 sinks, 422.6 to 460.2 ps, skew 37.6 ps, pass; FF 268.5 to 305.2 ps, skew 36.7 ps, pass
    rx_clkK flat SS: 137.3 to 150.7 ps, skew 13.1 ps, pass
    SRAM clock pins SS: 436.0 to 449.2 ps, pass
    flat gray report at ss: worst delay 135.5 ps, limit 700.0 ps; worst spread 16.2 ps, limit 200.0 ps
    flat func ss: setup 38.6 ps (core_rst_lane[3] -> u_lane3/u_core_reset_rx.sync_n), sram +594.6 ps
    flat func/shift ff: hold 7.9 ps (seed1_ready -> u_seed_fifo1.seed_lag[5])
    gated hold, shift ff: 4087 scan inputs (partition), worst 9.52 ps; 1604 (top), worst 13.62 ps
    ir split: tdr_lane 0.352%, sigtuna_tdr 0.938%, sum 1.290% against 2.000%, pass
    targets: tdr_lane utilization 58.9% pass, SLVT 4.0%; sigtuna_tdr utilization 40.4% miss,
             channels 6.32 to 6.75 um, SLVT 7.9%
    spare check passed (tdr_lane 288 cells, sigtuna_tdr 216 cells, every flop on its chain;
             the top's 30 used spares taken from reports/eco_abort_used.txt)

From ``build/signoff_ram16_run/checks_ram16.log``:

.. code-block:: text

    reset check: 0 unknown in each of the four runs
    scan check: 2 chains flushed (partition), 10 chains flushed (top)
    core_clk flat SS: 23052 sinks, 456.3 to 512.7 ps, skew 56.4 ps, pass; FF 295.3 to 332.5 ps, skew 37.2 ps, pass
    fakeram7_128x64 clock pins reached by core_clk: 16, expected 16, pass (475.7 to 519.8 ps SS)
    flat gray report at ss: worst delay 120.0 ps, limit 700.0 ps; worst spread 54.9 ps, limit 200.0 ps
    flat func ss: setup 37.4 ps (ring_rst_n -> u_ring_reset_core_sync.sync_n), sram +362.7 ps
    flat func/shift ff: hold 9.9 ps (u_lane1/u_correlator.g_lag[2].u_lag.group_q[56] -> g_lag[4].u_lag.group_q[50]/SI)
    gated hold, shift ff: 4087 scan inputs (partition), worst 10.35 ps; 1604 (top), worst 12.65 ps
    ir split: tdr_lane_ram16 0.389%, sigtuna_tdr_ram16 1.181%, sum 1.571% against 2.000%, pass
    targets: tdr_lane_ram16 utilization 58.9% pass, SLVT 4.9%; sigtuna_tdr_ram16 utilization 44.5% miss,
             channels 6.10 to 6.53 um, SLVT 8.6%
    band: busiest SRAM cut 771 nets at x 184.57 um (u_ram_aggr1.u_lo), 75% of 1022 tracks
    spare check passed (tdr_lane_ram16 288 cells, sigtuna_tdr_ram16 216 cells, every flop on its chain)

Pictures
========

``r15/sigtuna_tdr_eco.png`` (``make picture-eco`` in the release build after
the run) draws the changed top with the wired spares marked and only the
rerouted nets drawn. ``r15/sigtuna_tdr_ram16_routed.png`` is the derivative's
routed top. Both are pixel for pixel the pictures of run r13
(``compare -metric AE``: 0), since the final DEF files are the same. The
routed pictures of the changed top and of both partitions, which hide the
nets, are pixel for pixel run r12's (``r12/sigtuna_tdr_routed.png``,
``r12/tdr_lane_routed.png``, ``r12/tdr_lane_ram16_routed.png``), as the
change moved no cell and the partitions' DEF files are the same; they were
not committed again.

Hand-off
========

``make handoff`` ran after the two targets in the same build folder and
ended with exit 0 after 2,136 s. Each of the four levels has 20 files in
``build/handoff/LEVEL/`` (GDS, LEF, Verilog with and without supplies,
Liberty for both modes at SS, TT and FF, SPEF at three corners, plain SDC of
both modes) and a manifest that names commit 3854379 and the command that
wrote each file. Each of the 24 plain SDC files read back with no
unconstrained endpoint and its free ports listed with their reasons, for
example:

.. code-block:: text

    handoff sdc check: sigtuna_tdr_func_ss.sdc passes, 1052 ports with both delays, 2 reference pins,
      no unconstrained endpoint, free ports scan_en, core_rst_n, ring_rst_n
    handoff sdc check: sigtuna_tdr_ram16_shift_ff.sdc passes, 1053 ports with both delays, 2 reference pins,
      no unconstrained endpoint, free ports core_rst_n, ring_rst_n

Each of the read-back's three bad-input cases (``input_delay_missing``,
``signoff_constraints``, ``scan_en_held``) failed as it must, on the
partition and on the derivative's top (``scan_en_held`` on the derivative's
top: 1,604 unconstrained endpoints).

The new held register of the command crossing is named as each netlist names
it in every hand-off SDC of both modes and three corners: the changed top's
files hold ``spare_ring_clk_00_dff_3`` in the ``set_max_delay
-ignore_clock_latency`` and the ``set_false_path -hold`` from the ring's
held registers to ``core_clk`` (and the shift files hold its SE pin at 1),
and name no ``u_ring.cmd_abort``; the derivative's files hold
``u_ring.cmd_abort$_DFFE_PP_`` in the same two exceptions (its shift files
name ``spare_ring_clk_00_dff_3`` only where they hold that unused spare's SE
pin at 1). This is the hand-off read-back of review finding E1.

Weaknesses
==========

- The margins of release 1.2 that release 1.3 did not keep (run r12) stay
  so in release 1.4, because its partitions and its top's base are release
  1.3's layouts. The cause of one was read in this session: the lane-input
  hold at the top fell from +33.8 to +22.4 ps at FF because the partition's
  padding of lane inputs behind its tree, which counts HB4 delay cells as
  ceil((10 ps - slack) / 44 ps), gave ``lane_err[1]`` one cell in release
  1.3 against two in release 1.2 (449 against 451 cells in all). In the
  partition, at FF on the flow's extraction with the partition's view
  constraints, its data arrive at ``u_buffer.capture_err[1]`` 98.8 ps
  after the clock edge against 129.0 ps (each with the 40 ps input delay),
  the capture clock 5.8 ps earlier (68.9 against 74.8 ps), and it holds
  +19.2 ps against +52.6 ps; the hold constraint at the pin in the
  partition's FF view rose by about 31 ps (first table entry -20.65 to
  +10.63 ps). Release 1.2's partition was
  built again for this at commit 8cfb17e in a build folder of its own
  (``make views-tdr_lane``); its final DEF was not compared with run r10's,
  whose sum is not recorded.
- The derivative's core_clk skew across the hierarchy rose from 39.7 to
  56.4 ps at SS, back near release 1.2's 63.4 ps, and its latest SRAM clock
  pin from 494.8 to 519.8 ps: the tree builder put six buffers in series
  below ``core_clk_tap_3`` to the latest register where release 1.3's tree
  had four. Both stay inside the limits (100 and 600 ps). The tree was not
  rebalanced.
- The derivative's placement repaired setup by sizing alone, and hold
  repair then added 351 cells more than in release 1.3; why the sizing left
  more hold misses was not read.
- Of the figures that moved, the flat setup of the derivative (+20.9 to
  +37.4 ps), the released top's flat hold (+7.8 to +7.9 ps) and the
  released top's six extra timed endpoints were not traced to a cause path
  by path.
