.. ============================================================================
.. r09_release_1_1.rst
.. Repair recovery, third top outline and release 1.1
.. ============================================================================

=============================
Run r09: release 1.1
=============================

Run r09 is the layout of commit 62efb52. Both levels were signed off whole
on it with ``--record`` (commit 67f2451 records the figures), and the release
run, ``make signoff`` from a clean checkout of 62efb52 with an empty build
folder and eight threads, rebuilt both levels to the same final DEF (same
checksums) and signed them off again. Before-and-after figures compare with
release 1.0 (run r08, commit fd57498).

Sign-off
========

Both levels are signed off in the release run. Its checks step fails on the
top's utilization in the targets report alone (40.3% against 49 to 55%), a
listed miss; every other own check passes. The ``record`` check compares
with the figures of the record runs and passes.

.. code-block:: text

    PASS  gds-tdr_lane                 53 s
    PASS  views-tdr_lane               10 s
    PASS  gds-sigtuna_tdr             204 s
    PASS  signoff-tdr_lane           1887 s
    PASS  signoff-sigtuna_tdr        2422 s
    FAIL  checks                      106 s
    make signoff: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs on the same layouts ended alike.

.. code-block:: text

    SIGNOFF PASS tdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sigtuna_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars
============

``signoff run --release``, which allows nothing open, was run on each level
of the release build after ``make signoff``, one at a time, each with its own
output folder.

.. code-block:: text

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Repair cells
============

Release 1.0 placed 4,712 repair cells in the partition and 14,355 at the top,
against 22,576 and 13,394 logic cells. The project's repair cell report counts
them by the repair that named them and by what each serves, and the stage
report counts what each stage's repairs inserted and removed, from the stage
logs. Both reports of both builds are in ``r09/``. The causes and fixes were
these.

- The top's repair on global routes buffered 5,502 nets, 4,721 of them as
  nets into or over the partitions that need sharper edges. That is the
  router's cure of nets that switching neighbours may throw, which no limit of
  the specification asks for, since sign-off's electrical check reads
  Liberty's slew, capacitance and fanout limits only. The cures are off.
- Scan chains stitched by location crossed clock leaves on 3,441 of the
  partition's 6,719 shift paths, which carried 1,757 hold buffers, against 13
  on the 3,224 paths within a leaf (top: 1,461 crossings, 1,698 buffers). The
  chains are stitched again by clock leaf once the trees stand, which leaves
  262 crossings in the partition and 192 at the top.
- The partition's 226 lane inputs need about 80 ps of delay at FF for their
  hold from the pin, and hold repair strung about eight BUFx2 cells on each.
  The tree stage now places two HB4 delay cells on each, kept from the
  repairs, and hold repair adds the rest (170 cells).
- Hold repair also padded ends that already met its 10 ps margin (489
  buffers on 23 missed ends at the partition's global route). It now pads
  only ends that miss.

The repair cells of the final layouts are listed below by class.

=================  ==================  ==================
Class              Partition r08, r09  Top r08, r09
=================  ==================  ==================
hold               3,581     215       2,907     1,168
lane input delay   0         451       0         0
rebuffer (setup)   1,057     1,141     4,973     2,033
load_slew          9         1         5,882     286
max_length, wire   0         0         272       0
remap              65        53        321       203
total              4,712     1,861     14,355    3,690
area               368.8     153.9     1,198.3   278.0 um2
=================  ==================  ==================

By cause, release 1.0's hold cells served scan inputs (1,743 partition, 709
top), lane inputs (1,820 partition) and the paths between the top and the
partitions (1,983 top); in run r09 they serve scan inputs (44, 21), lane
inputs (170 and the 451 delay cells) and paths into and out of the
partitions (715 top). The rest of the top's repair is setup repair of the
band's long buses. By stage, the top's repair after global route fell from
5,650 buffers and 1,970 hold buffers to 11 and 123, and timed placement's
repairs from 652 um2 to 143 um2 of cells.

Placed cells, cell area and power at TT on the workload are listed below.

==================  ==================  ==================
Figure              Partition r08, r09  Top r08, r09
==================  ==================  ==================
placed cells        29,230    26,522    34,105    23,621
cell area           4,719     4,506     3,889     2,946 um2
power, TT           22.1      21.6      134.3     130.2 mW
==================  ==================  ==================

Against the plan of 26,000 and 17,000 cells, the partition is 2.0% over and
the top 38.9%; the top's excess is mostly taps and end caps (5,253) beside
every partition and SRAM. Altogether 129,709 cells are placed, against
151,025 in release 1.0.

Two timing changes came with the repair changes. Barring the delay cells from
the repairs, which had sized port buffers to them, avoided a sign-off
electrical failure at ``scan_out[0]`` (a delay cell is no port buffer). The
partition's read clock gate, whose enable is the deskew loop's late pop,
missed setup by 2.6 ps once the tree step sized it to ICGx8DC (74 ps of enable
setup at SS), and by 29.5 ps as ICGx3 in RVT (60 ps): the DC and RVT gates are
barred and every gate goes to LVT (45 ps). The layout's repairs may also take
SLVT now (4.6% of the partition's cells, 7.7% of the top's, against 32%).

Top outline
===========

The third attempt at the die-area goal sized each strip from what it holds
and made the partition as wide as the goal allows (specification, Outline for
upright SRAMs). Each outline was judged at global route.

- Core margins of 0.54 um (the grid has no ring), a west strip of 6.48 um
  (4.86 um left no room for lane 0's 27 seed pins behind the corner pins,
  PPL-0111) and channels of 4.32 um, with six port rows: the top's global
  route overflowed in the port strip (GRT-0116, up to 41 lane-input wires on
  25 tracks beside the channels).
- The same with 14 port rows (4.32 um with the margin, as in release 1.0):
  routed without overflow, die 391.28 x 138.24 um (54,091 um2). Sign-off's
  slack alone read +12.3 ps setup at SS at the top, on lane 1's
  ``seed1_ready`` paths, whose seed stage was strung along its channel.
- Channels of 6.48 um, the partition narrower and taller to keep the goal:
  routed without overflow, top setup +47.8 ps. This is the layout of run r09.

=========================  ===================  ===================
Item                       Run r08              Run r09
=========================  ===================  ===================
partition die              113.51 x 73.44 um    87.86 x 90.72 um
partition die area         8,336 um2            7,970 um2
partition utilization      58.4% after routing  58.4% after routing
top die                    496.21 x 127.44 um   377.89 x 143.10 um
top die area               63,237 um2           54,076 um2
aspect ratio               3.89                 2.64
top utilization            35.5% after routing  40.3% after routing
channels                   9.61 to 10.04 um     6.32 to 6.75 um
=========================  ===================  ===================

The die-area goal is met. The top utilization and the aspect ratio stay in
``signoff/pending`` with the new figures; the aspect ratio is worse than in
release 1.0, because the goal is met with partitions taller than wide.

Worst paths
===========

The worst paths of both levels in the functional mode, from sign-off's
reports, are listed below.

=========  =====  ======  =========  =========  ===================================================
Level      Check  Corner  r08        r09        Path in run r09
=========  =====  ======  =========  =========  ===================================================
partition  setup  SS      +9.2 ps    +40.3 ps   ``dsk_pop`` to ``u_buffer.head_flit_q``
partition  setup  FF      +112.7 ps  +127.0 ps  ``dsk_pop`` to ``u_buffer.head_flit_q``
partition  hold   SS      +24.3 ps   +26.8 ps   correlator ``span_q[50]`` to ``span_q[29]``, scan
partition  hold   FF      +9.4 ps    +9.3 ps    ``err_delay[486]`` to the correlator, scan
top        setup  SS      +13.5 ps   +47.8 ps   lane 2 accumulator, ``old_q[0]`` to ``wdata_q[31]``
top        setup  FF      +141.7 ps  +140.9 ps  ``rx_rst_n1`` to lane 1's reset pin (bound)
top        hold   SS      +33.3 ps   +30.3 ps   lane 1 accumulator, ``write_only_q`` to ``base_q``
top        hold   FF      +12.2 ps   +11.4 ps   ``scan_in[6]`` to lane 0's ``scan_in[1]``
=========  =====  ======  =========  =========  ===================================================

Hold at FF is 0.1 ps (partition) and 0.8 ps (top) below release 1.0, because
hold repair no longer pads ends that already meet its 10 ps margin. The worst
lane-input hold at the top is +33.8 ps at FF (``lane2_valid``), against
+35.9 ps.

Own checks
==========

The project's own checks on the r09 layouts, condensed, are below.

.. code-block:: text

    scan check: 2 chains flushed (partition), 10 chains flushed (top), 0 wrong bits
    flat timing   func SS setup 36.1 hold 26.8   func FF setup 222.9 hold 9.3
                  shift SS setup 327.7 hold 26.8 shift FF setup 511.2 hold 9.3
    flat clocks   core_clk 399.5 to 448.4 ps, skew 49.0 (SS); 257.4 to 298.9 ps, skew 41.6 (FF)
                  SRAM clock pins 416.5 to 458.0 ps (SS); rx_clkK 138.6 to 151.7 ps, skew 13.1 (SS)
    flat gray     worst delay 144.3 / 65.0 ps, spread 27.2 / 11.0 ps (SS / FF)
    targets       tdr_lane utilization 58.4% pass; sigtuna_tdr utilization 40.3% (49-55%) miss
    ir split      0.343% + 0.941% = 1.284% against 2%
    cell counts   tdr_lane 26,522, sigtuna_tdr 23,621

core_clk skew across the hierarchy fell from 91.2 ps to 49.0 ps at SS, on the
narrower die. The Gray bus's worst delay and spread grew (123.4 to 144.3 ps,
6.0 to 27.2 ps at SS), within 700 and 200 ps. Clock and Gray-bus reports at
SS and FF: ``r09/clocks_ss.rpt``, ``r09/clocks_ff.rpt``, ``r09/gray_ss.rpt``
and ``r09/gray_ff.rpt``.

Flow and hand-off
=================

The router's own commands and options moved to ``tools/hooks``. A search of
``flow/`` against OpenROAD's own help found no command or option of the
router's alone, and both levels rebuilt to the same final DEF and SPEF as the
release 1.0 build before the repair changes (commit 800d2ed).

``make handoff`` was run at commit 62efb52 in a build of that commit whose
final layouts have the same checksums as the release run's (the build of the
record runs), and rebuilt no layout stage. It wrote every view of both levels
and the plain SDC of each level, mode and corner (12 files), and read each SDC
back in a timer session without the sign-off command's helper.

.. code-block:: text

    handoff sdc check: tdr_lane_func_ss.sdc passes, 652 ports with both delays, 2 reference pins, free ports scan_en rx_rst_n, 0 unconstrained endpoints inside
    handoff sdc check: tdr_lane_shift_ss.sdc passes, 652 ports with both delays, 2 reference pins, free ports scan_en rx_rst_n, 5878 unconstrained endpoints inside
    handoff sdc check: sigtuna_tdr_func_ss.sdc passes, 1048 ports with both delays, 2 reference pins, free ports scan_en core_rst_n ring_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3, 4 unconstrained endpoints inside
    case input_delay_missing: expect the read-back of input_delay_missing.sdc to fail
      handoff sdc check: input_delay_missing.sdc fails with 1 problem
    case signoff_constraints: expect the read-back of tdr_lane_func.sdc to fail
      handoff sdc check: tdr_lane_func.sdc fails with 1 problem

The other nine files pass alike. The values differ between corners (the
partition's lane-input maximum is 583.3, 548.5 and 529.6 ps at SS, TT and FF
in the functional mode), so every corner has a file of its own.

Not checked or left open
========================

- The shift-mode hand-off SDC takes its reference pins with ``scan_en`` held
  at 1, while sign-off's shift timing took them as the functional mode does,
  so the two differ by up to 1.5 ps in the lane inputs' maximum (on the
  release 1.0 layout).
- In shift mode the open timers pass no rising edge through a clock gate
  whose enable is held, so the hand-off read-back lists the endpoints behind
  the gates as unconstrained (5,878 partition, 1,604 top) without failing on
  them. Sign-off times them.
- The lane-input delay cells are placed from placement-wire estimates at the
  clock tree stage, two on each input; the last 170 hold cells still come
  from hold repair.

Pictures: ``r09/sigtuna_tdr_routed.png``, ``r09/sigtuna_tdr_small.png`` and
``r09/tdr_lane_routed.png``, drawn with every net hidden and the top's units
marked by the colour of their registers.
