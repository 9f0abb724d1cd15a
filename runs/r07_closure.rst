.. ============================================================================
.. r07_closure.rst
.. Lane-input hold from the pin, partition outline, band height
.. ============================================================================

=====================================================
Run r07: lane-input hold, partition outline and band
=====================================================

This run answered four findings of the design review (L1 to L4) on the RTL
frozen at commit 5520854. Both levels were rebuilt from synthesis, and each
was signed off whole, one at a time.

Lane-input hold
===============

The top's whole run of r06 read 904 lane-input endpoints at -101.3 ps at SS and
-49.5 ps at FF on the partition's timing view. The receiver launches each word
on ``rx_clkK`` as it reaches the block, so a word may change 40 ps after the
edge at the pin, while the partition's input registers sampled 149.6 ps after
it at SS. The constraints of both levels now count the lane inputs' minimum
from the clock pin and their maximum from the mean arrival at the input
registers, and hold repair in the partition adds the missing delay.

A first attempt gave the minimum without the reference pin after a maximum
with it. The timer keeps one reference for each input and clock edge, so the
maximum lost its reference too, and sign-off's constraint check failed:

.. code-block:: text

    FAIL  sdc          21 of 23 items passed
            fail input_delay/func: lane_dec[0], lane_dec[10], lane_dec[11] and 223 more:
            [-0.1091, 0.3009] ns against the mean clock arrival at SS (min at most 0.04, max at least 0.45)

Both delays now count from the pin, and the maximum adds the mean arrival
(450 ps + 149.7 ps at SS), which passes the check at every corner.

Whole runs
==========

The partition's whole run on this layout passed every check but ``record``,
whose figures still held run r05's outline. They were recorded again
(``--record`` on the placement, size, routing and power checks). The top's
first whole run then passed every check but ``levels``, which read that
partition run, and the die-area goal, which the pending list gives (its
``record`` check wrote the top's figures). The lane inputs' hold now passes at
the top in both modes:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  sdc          25 of 25 items passed
    OPEN  goals        1 of 2 items passed
            fail die_area_um2: 63236 (at most 54200) [open: ...]
    SIGNOFF FAIL sigtuna_tdr (not signed off): 27 passed; failed: levels; open: goals

The worst lane-input hold at the top is +71.0 ps at SS and +35.9 ps at FF.

SRAM clocks
===========

With the SRAM pairs at the partitions' outer ends, each SRAM clock buffer
(BUFx4 beside the clock pin) sat at the end of a long wire from its leaf's
parent. The project's clock report of the top counted the SRAM pins at up to
566.1 ps at SS, 101.7 ps after the earliest register, over the 100 ps limit.
Feeding the buffer one level higher made the register tree itself slower
(skew 97.4 ps at the registers in the flow's report) and was dropped. A
BUFx12f beside the nearest leaf now drives the wire. The figures are listed
below, at SS on sign-off's extraction.

=================================  ===================  ===================
Figure                             BUFx4 at the pin     BUFx12f at the leaf
=================================  ===================  ===================
SRAM clock pins                    501.9 to 566.1 ps    475.2 to 539.0 ps
registers, both levels (flat)      464.2 to 537.5 ps    463.9 to 555.1 ps
skew at the registers (flat)       73.2 ps              91.2 ps
top setup, SS, func                +38.6 ps             +13.5 ps
=================================  ===================  ===================

The skew across the hierarchy now stays within 100 ps with the SRAMs counted,
at the cost of 25 ps of setup at the top and 18 ps of register skew. The
worst setup path at the top runs inside lane 2's accumulator, from
``old_q[0]`` to ``wdata_q[28]``, whose registers sit at the east end of the
band with the SRAM pair, on the latest leaf of the tree.

Worst paths
===========

The worst paths of the final layouts, from sign-off's reports in the
functional mode, are listed below.

===========  =====  ======  =========  =============================================================
Level        Check  Corner  Slack      Path
===========  =====  ======  =========  =============================================================
partition    setup  SS      +9.2 ps    ``dsk_pop`` to the read register's clock gate
                                       (the deskew loop across the die)
partition    setup  FF      +112.7 ps  ``dsk_pop`` to the read register's clock gate
partition    hold   SS      +24.3 ps   ``scan_in[1]`` to ``u_buffer.capture_dec[41]``
partition    hold   FF      +9.4 ps    buffer entry to buffer entry on the rx scan chain
top          setup  SS      +13.5 ps   lane 2 accumulator, ``old_q[0]`` to ``wdata_q[28]``
top          setup  FF      +141.7 ps  ``rx_rst_n1`` to lane 1's reset synchronizer (bound)
top          hold   SS      +33.3 ps   lane 1 accumulator, ``sum_low_q[1]`` to ``old_q[1]``
top          hold   FF      +12.2 ps   lane 0 accumulator, ``sum_low_q[2]`` to ``old_q[5]``
===========  =====  ======  =========  =============================================================

The partition's setup is limited by the deskew loop, whose pop arrives at 70%
of the core period, and its hold by scan shift paths between neighbouring
flops, which keep the 10 ps margin of the flow's hold repair. The top's setup
is limited by the accumulator's read-modify-write in the lanes at the band's
east end, and its hold by the accumulator's scan paths.


Partition outline
=================

Run r05 grew from 4,256 um2 of cells at the floorplan to 4,588 um2 after
routing. The outline is now sized for 1.10 times the synthesized cells, which
also covers the lane inputs' new hold delay.

========================  ===================  ======================
Figure                    Run r05              Run r07
========================  ===================  ======================
die                       108.86 x 69.66 um    113.51 x 73.44 um
die area                  7,583 um2            8,336 um2 (goal 8,350)
cell area after route     4,588 um2            4,719 um2
utilization after route   62.5%                58.4%
placed cells              26,394               28,154
========================  ===================  ======================

Band
====

The project's band crossing report counts the nets that cross the band beside
each SRAM pair, by the units that they join. On r06's placement the worst cut,
beside lane 1's pair, carried lane 0's buses to the centre (reference words,
profile reads, seeds, about 300 nets), lane 1's own buses to the centre, and
the accumulator's wiring between its two SRAMs, whose pins face away from each
other. Each pair now stands at the end of its partition's column away from the
centre, so that a partition's buses leave its middle without passing its own
SRAMs. The crossings at each pair on the placed top are listed below.

=======  ===================  ================  ==================
Pair     r06 (14 um strip)    r07 arrangement,  r07 arrangement,
                              14 um strip       5.4 um strip
=======  ===================  ================  ==================
lane 0   381                  270               270
lane 1   827                  635               637
lane 2   662                  639               716
lane 3   313                  271               277
=======  ===================  ================  ==================

The strip was then judged at global route with the partition of this run, each
trial from the floorplan with 4 threads. Every trial ended with no overflow;
the router's count of gcell edges over the adjusted capacity (which keeps a
quarter of each layer in hand, and all of which still had free tracks) is the
measure of crowding.

=========  =========  ======================  ====================  ==============
Strip      Band       Edges over adjusted     Setup SS at global    Detailed route
                      capacity                route
=========  =========  ======================  ====================  ==============
14.04 um   56.16 um   50                      +17.3 ps              not run
8.1 um     50.22 um   3,137                   +24.2 ps              0 violations
5.4 um     47.52 um   1,902                   +28.0 ps              0 violations
2.7 um     44.82 um   8,013                   -49.9 ps              not run
=========  =========  ======================  ====================  ==============

Run r06's top, which routed clean, had 1,162 such edges. The 5.4 um strip was
taken. The outline before and after is listed below.

=====================  ===================  ===================
Figure                 Run r06              Run r07
=====================  ===================  ===================
band height            56.16 um             47.52 um
die                    477.63 x 132.30 um   496.21 x 127.44 um
die area               63,190 um2           63,237 um2 (goal 54,200)
aspect ratio           3.61                 3.89
top utilization        27.5%                30.4%
=====================  ===================  ===================

The die area hardly moved, because the four partitions grew by 3,011 um2 while
the band shrank by 4,300 um2. The goal of 54,200 um2, the top utilization of
52% and the aspect ratio of about 5 all assume the turned SRAM row, 16.72 um
tall, and stay missed with upright SRAMs. They stand in the pending list.

Own checks
==========

The project's reports on the layouts and sign-off extraction of this run are
listed below, condensed.

.. code-block:: text

    flat timing: sigtuna_tdr with u_lane0 to u_lane3 (lane hold counted from the pin)
    func SS   setup  12.9  hold 27.8     func FF   setup 217.6  hold 9.4
    shift SS  setup 280.1  hold 27.8     shift FF  setup 494.4  hold 9.4

    flat clock report at ss / ff, registers of both levels from each clock's port
    core_clk  22826 sinks  463.9 to 555.1 ps, skew 91.2  /  300.9 to 368.1 ps, skew 67.2   pass
    SRAM clock pins        475.2 to 539.0 ps             /  311.5 to 347.0 ps              pass
    rx_clk0   2046 sinks   156.7 to 168.4 ps, skew 11.7  /   91.0 to 101.3 ps, skew 10.3   pass

    flat gray report: worst delay 123.4 ps / 56.6 ps, spread 6.0 ps / 2.2 ps   pass

    targets report: tdr_lane     utilization 58.4% (55-61%) pass, SLVT 0% pass
    targets report: sigtuna_tdr  utilization 35.5% (49-55%) miss, channels 9.61 to 10.04 um pass
    ir split: 0.390% + 1.131% = 1.521% against 2%  pass
    floorplan check: sigtuna_tdr.aspect 3.89:1 (4.5 to 5.5) miss, utilization 30.4% miss
    cell counts: tdr_lane 29,230 (+12.4% on 26,000), sigtuna_tdr 34,105 (+100.6% on 17,000)


Pictures: ``r07/sigtuna_tdr_routed.png`` and ``r07/tdr_lane_routed.png``.
