.. ============================================================================
.. r10_release_1_2.rst
.. Shift constraints of the gated registers and the ram16 derivative
.. ============================================================================

=====================================
Run r10: shift constraints and ram16
=====================================

Run r10 is the layout of the released levels and of the ram16 derivative's
two levels at commit 333c200. Each level was signed off whole with
``--record``, one run at a time, with eight cores (commit 59fdeef
records the figures). The release run of release 1.2, ``make signoff`` and
then ``make signoff-ram16``, each with ``SIGNOFF_ARGS=--release`` and
``SIGNOFF_JOBS=8``, from a clean checkout of commit 8cfb17e with an empty
build folder, rebuilt all four levels to the same final DEF files and signed
each off with the release bars (section Release run).

Sign-off
========

The four whole runs ended as listed below.

.. code-block:: text

    SIGNOFF PASS tdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sigtuna_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tdr_lane_ram16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sigtuna_tdr_ram16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release run
===========

The release run was started at the beginning of a session, on a clean
checkout of commit 8cfb17e with an empty build folder. Between 333c200 and
8cfb17e no input of a layout stage changed: the own checks, the hand-off
scripts, the sign-off target's ``SIGNOFF_ARGS``, the ram16 comparison bench,
documents and records did. Each target rebuilt its two levels from synthesis
with eight threads, signed off each level with ``--release`` and eight jobs,
one at a time, and ran the project's own checks. Its steps ended as listed
below (``build/signoff_run/results.txt`` and
``build/signoff_ram16_run/results.txt``).

.. code-block:: text

    PASS  gds-tdr_lane                125 s
    PASS  views-tdr_lane               23 s
    PASS  gds-sigtuna_tdr             429 s
    PASS  signoff-tdr_lane           1609 s
    PASS  signoff-sigtuna_tdr        2379 s
    FAIL  checks                      279 s
    make signoff: 1 of 6 steps failed

    PASS  gds-tdr_lane_ram16           92 s
    PASS  views-tdr_lane_ram16         14 s
    PASS  gds-sigtuna_tdr_ram16       157 s
    PASS  signoff-tdr_lane_ram16     1573 s
    PASS  signoff-sigtuna_tdr_ram16  2088 s
    FAIL  checks_ram16                247 s
    make signoff-ram16: 1 of 6 steps failed

    SIGNOFF PASS tdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tdr_lane_ram16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sigtuna_tdr_ram16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each checks step fails on its top's utilization in the targets report alone
(40.3% and 43.7% against 49 to 55%), a listed miss in ``signoff/pending``;
every other own check passes. The ``record`` check, which the record runs
leave out, passes at every level against commit 59fdeef (18 of 18 items, 19 of 19
at the derivative's top, which also records its aspect ratio).

The four final DEF files have the same SHA-256 as those of the record runs.
The GDS files differ only in the dates of their library and structure
records, by a record-by-record comparison of the stream files (which reports
a difference between the released and the derivative's partition). Sign-off's
figures and item texts equal the record runs' but for the RTL simulation
time, the record items and the paths of the log folders, and the own checks
wrote every report byte for byte as on the record runs' layouts. The figures
of this record therefore hold for the release run too.

Shift constraints of the gated registers
========================================

In shift mode ``scan_en`` was held at 1 by case analysis. The kit's clock
gate has two conditional arcs from CLK to GCLK that pass the falling edge
only and an unconditional arc that passes both, and OpenSTA turns the
unconditional arc off while a condition holds, which SE at 1 makes true. The
open timers therefore left the scan inputs of the registers behind the gates
untimed in shift (4,087 registers in the partition, 1,604 at the top). The
shift constraints now hold the SE pins of the scan flip-flops at 1 and leave
the gates' test pins free, and ``scan_en`` gets the input delay of a core-side
scan input. The top's lane reset ports get a zero input delay on their lane
clocks, so the 100 ps bounds to ``u_laneK/rx_rst_n`` start from a clocked
port.

Sign-off times with its own copy of the cell Liberty, which does not hold the
gate's conditions, so it timed these registers before and its figures did not
move. The functional hold repair already covered the scan inputs, because a
flip-flop's scan-input hold check is unconditional with SE at 0. No layout
changed: the released top, whose functional constraints changed, was rebuilt
from synthesis to the same final DEF (same checksum), and the partition's
stage keys did not change. Against run r09 only the timed endpoints moved
(27,606 to 27,618 in the partition and 21,232 to 21,244 at the top, the
clock gates' test pins).

The new check of the scan-input hold behind the gates, at FF in shift on
sign-off's extraction with the kit's Liberty, is listed below. With
``scan_en`` held as before, the same check finds 4,087 untimed scan inputs in
the partition and fails.

.. code-block:: text

    tdr_lane: 4087 registers behind 12 clock gates, 0 without a scan input
    tdr_lane: 4087 scan inputs: 0 untimed, 0 with negative hold slack, worst 9.30 ps
    sigtuna_tdr: 1604 registers behind 12 clock gates, 0 without a scan input
    sigtuna_tdr: 1604 scan inputs: 0 untimed, 0 with negative hold slack, worst 12.32 ps

The worst path at the top runs from ``u_profile_acc.g_lane[1].u_acc_lane.write_only_q``
to ``base_q[2]`` of the same unit, whose clock rises through
``u_window_gate.u_icg/GCLK`` (ICGx3) at 224.97 ps at FF. The full reports are
``r10/released_lane_gated_hold_ff.rpt`` and ``r10/released_top_gated_hold_ff.rpt``.

The hand-off read-back now fails on any unconstrained endpoint. ``make
handoff`` on the r10 layouts and whole sign-off runs wrote the views of all
four levels, and all 24 SDC files (12 of each design) read back with none.
A shift file written with ``scan_en`` held fails with 5,957 unconstrained
endpoints in the partition and 1,609 at the derivative's top.

SRAM read path
==============

Flat timing now reports the worst path from the SRAM clock pins. At SS in
the functional mode it keeps +562.4 ps on the released layouts
(``u_ram_self1.u_macro/rd_out[11]`` to lane 1's accumulator) and +409.1 ps
on the derivative's, whose read data passes the half-select multiplexer
and crosses a wider die. Release 1.0's notes gave +515.8 ps (run r08).

The ram16 derivative
====================

The derivative's partition is the released netlist at 120.04 x 66.42 um.
Its top's band was derived from the nets across every cut of the placed
band (``r10/ram16_band_cuts_30.24_placed.rpt`` and
``r10/ram16_band_cuts_33.48_placed.rpt``), as listed below.

=================================  ===================  ===================
Item                               Band 30.24 um        Band 33.48 um
=================================  ===================  ===================
strip under the SRAMs              8.60 um              11.87 um
tracks at a cut through an SRAM    823                  1,022
busiest SRAM cut                   807 nets             788 nets
share of its tracks                98%                  77%
strip needed for 80%               11.58 um             11.27 um
=================================  ===================  ===================

The busiest cut is through lane 1's aggressor pair in both. Lanes 0 and 3
keep their pairs on cuts of at most 483 nets. At 33.48 um the global route
had no edge over its capacity (8,585 gcell edges over the adjusted capacity,
all with free tracks, against 4,913 on the released top) and the detailed
route ended with no violation.

Flat timing of the first derivative top missed hold at FF by 2.5 ps on two
of lane 1's seed stage inputs (``seed1_ready`` to ``u_seed_fifo1.seed_coef[8]``).
The top's port budgets count from the mean arrival of its own registers,
while flat timing counts them from the mean over both levels, 12 ps earlier
at FF on this die, and the seed stages sit on the latest leaves. The routed
ECO stage now puts one BUFx2 ahead of every register input within 25 ps of
hold at FF from a top port and with 40 ps of setup (34 buffers). Flat hold
at FF rose to +5.4 ps, with setup at SS unchanged at +29.1 ps.

The derivative's figures are listed below beside the released design's,
from sign-off's whole runs and the project's flat reports on their
extraction.

=============================  ====================  ====================
Figure                         Released              ram16
=============================  ====================  ====================
partition setup SS, hold FF    +40.3 ps, +9.3 ps     +30.3 ps, +9.6 ps
top setup SS, hold FF          +47.8 ps, +11.4 ps    +32.1 ps, +8.6 ps
flat setup SS, hold FF         +36.1 ps, +9.3 ps     +29.1 ps, +5.4 ps
core_clk, SS                   399.5 to 448.4 ps,    456.9 to 520.3 ps,
                               skew 49.0 ps          skew 63.4 ps
core_clk, FF                   257.4 to 298.9 ps,    289.7 to 335.0 ps,
                               skew 41.6 ps          skew 45.3 ps
SRAM clock pins, SS            416.5 to 458.0 ps     466.8 to 517.4 ps
rx_clkK, SS                    138.6 to 151.7 ps     146.3 to 161.0 ps
Gray buses, SS                 144.3 ps, 27.2 ps     120.3 ps, 4.2 ps
top die                        377.89 x 143.10 um    506.63 x 104.76 um
aspect ratio, die area         2.64, 54,076 um2      4.84, 53,074 um2
partition, utilization         7,970 um2, 58.4%      7,973 um2, 58.2%
top utilization, routed        40.3%                 43.7%
placed cells                   4 x 26,522 + 23,621   4 x 26,311 + 24,286
IR drop, partition and top     0.343% + 0.941%       0.380% + 1.172%
power, workload at TT          130.2 mW              166.4 mW
=============================  ====================  ====================

The worst paths in the functional mode are listed below, from sign-off's
reports of the derivative.

=========  =====  ======  =========  ===============================================================
Level      Check  Corner  Slack      Path
=========  =====  ======  =========  ===============================================================
partition  setup  SS      +30.3 ps   correlator lag 7, ``group_q[28]`` to ``word_q[11]``
partition  hold   FF      +9.6 ps    elastic buffer ``entry_data[170]``, entry 0 to entry 4
top        setup  SS      +32.1 ps   ``seed1_ready`` to ``u_seed_fifo1.read_q[0]``
top        hold   FF      +8.6 ps    lane 3 accumulator ``wdata_q[27]`` to ``u_ram_aggr3.u_lo``
=========  =====  ======  =========  ===============================================================

The shift mode's worst slacks are +211.7 ps setup at SS and +9.6 ps hold
at FF in the partition, and +177.8 ps and +8.6 ps at the top. The core_clk
skew grew by 14.4 ps on a die 129 um wider, within 100 ps, and the insertion
at the farthest partition stays 80 ps inside 600 ps. The top's clock tree is
the released trunk, H and taps on the wider die. Its utilization stays a
listed miss (``signoff/pending``), with the band and crossing count above.
Pictures: ``r10/sigtuna_tdr_ram16_routed.png`` and
``r10/tdr_lane_ram16_routed.png``.

Own checks
==========

The project's own checks were run on the r10 layouts of both designs
(``make checks`` and ``make checks_ram16``). Each fails only on its top's
utilization in the targets report, a listed miss.

.. code-block:: text

    released  reset check 0 unknown (4 runs); scan check 2 and 10 chains flushed
              flat func SS setup 36.1 hold 26.8, FF setup 222.9 hold 9.3; shift alike
              gated hold FF 9.30 ps partition, 12.32 ps top, 0 untimed
              targets: sigtuna_tdr utilization 40.3% (49-55%) miss
              ir split 0.343% + 0.941% = 1.284%
    ram16     reset check 0 unknown (4 runs); scan check 2 and 10 chains flushed
              flat func SS setup 29.1 hold 26.0, FF setup 225.1 hold 5.4; shift alike
              gated hold FF 9.61 ps partition, 10.46 ps top, 0 untimed
              targets: sigtuna_tdr_ram16 utilization 43.7% (49-55%) miss, channels 6.10 to 6.53 um,
                       SLVT 8.5% top, 4.8% partition
              ir split 0.380% + 1.172% = 1.552%, 16 fakeram7_128x64 at 1.5 mW each
              band cuts on the routed top: busiest SRAM cut 784 nets of 1,022 tracks (77%)

The reports are in ``r10/``: clocks and Gray buses at SS and FF of both
designs, the SRAM read paths, the gated hold reports and the band cuts.

ram16 comparison bench
======================

From commit 8cfb17e the comparison bench of ``make ram16-sram-check`` also
reads each half's ``ce_in`` and ``we_in`` at its pins in every cycle, with
the inputs applied, and requires the selected half's to equal ``ce`` and
``we`` and the other half's to be 0. Chip enable alone or write enable alone
sent to both halves changes no port of the wrapper, so the comparison of
``rdata`` could not see it. Both are now among the mutants that must be
caught. On the tree of commit 8cfb17e the check ended as listed below, and a
CI run of that commit passed all 17 steps.

.. code-block:: text

    PASS    ram16, four_state                 201885 cycles, 265 undefined, 0 mismatches
    PASS    ram16, verilator                  201880 cycles, 0 undefined, 0 mismatches
    CAUGHT  chip_enable_both, four_state      110794 enable errors at the halves' pins, the first in cycle 4
    CAUGHT  chip_enable_both, verilator       110513 enable errors at the halves' pins, the first in cycle 4
    CAUGHT  write_enable_both, four_state     82632 enable errors at the halves' pins, the first in cycle 2
    CAUGHT  write_enable_both, verilator      82299 enable errors at the halves' pins, the first in cycle 0
    ram16-sram-check: PASS, ram16 memory equals the released one over 201880 cycles in 2 of 2
    simulators, 8 of 8 mutants caught in both

The other six mutants fail on mismatches of ``rdata``, as before.

Not run
=======

- The derivative's top clock tree was not planned apart from the released
  one: it is the released trunk, H and taps on the wider die.
