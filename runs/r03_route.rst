.. ============================================================================
.. r03_route.rst
.. Clock trees, routing and GDS of both levels
.. ============================================================================

=====================================================
Run r03: Clock trees, routing and GDS
=====================================================

Both levels were carried from placement through clock tree synthesis, repair,
global and detailed routing, fill cells and GDS, on commit b99b2bb. The figures
come from the flow's final report after extraction (``final_summary.rpt``).

Clock trees
===========

In the partition the first tree left ``dsk_pop`` into the read register's
clock gate at -18.2 ps, because the gate sees its clock about 108 ps ahead of
its registers and needs 85 ps of setup at SS. Delaying the gate's clock met the
path but raised the core clock skew to 64 ps, so leaf clusters of 48 sinks were
used instead (+7.8 ps after the tree, 8.8 ps skew). A hold margin of 10 ps
instead of 15 ps cut the hold buffers from 2,698 to 698.

At the top the core clock runs from the corner pin up the west strip to the
centre and through an H on M6 and M7 at double width and spacing to a tap above
each partition. Built together with the free trees, the gated trees came out
about 150 ps late (427 to 604 ps, 199 ps skew). Building them first and the
tap trees after gave 427 to 471 ps. Each SRAM clock now has its own buffer from
the leaf's parent, which took the skew after routing from 86 ps to 26 ps.

Routing
=======

The top's first global route overflowed beside lane 1's SRAMs, where 1,033
nets had to cross 775 tracks in a 5.4 um logic strip. A strip of 14.04 um
routes with no overflow. Both levels route with no router violation.

The figures after routing are listed below.

===========  ==========  ==========  ==========  ==========  ========  ===  ==========
Level        Setup SS    Setup FF    Hold SS     Hold FF     Overflow  DRC  Area (um2)
===========  ==========  ==========  ==========  ==========  ========  ===  ==========
tdr_lane     +20.4 ps    +123.3 ps   +15.5 ps    +10.2 ps    0         0    4,590.7
sigtuna_tdr  +36.4 ps    +88.0 ps    -101.0 ps   -49.5 ps    0         0    3,660.2
===========  ==========  ==========  ==========  ==========  ========  ===  ==========

The clock figures at the registers of each level are listed below.

===========  ==========  ==================  ==================
Level        Clock       Insertion SS (ps)   Skew SS / FF (ps)
===========  ==========  ==================  ==================
tdr_lane     core_clk    156.4 to 168.5      12.1 / 11.5
tdr_lane     rx_clk      143.2 to 150.1      6.9 / 6.7
sigtuna_tdr  core_clk    395.9 to 422.2      26.3 / 14.8
sigtuna_tdr  ring_clk    175.9 to 179.9      4.0 / 1.9
===========  ==========  ==================  ==================

The partitions' clock pins see ``core_clk`` at about 255 ps at SS, so the
partitions' registers add their own 156 to 169 ps. That gives about 424 ps of
insertion and, with the top's own spread, about 28 ps of skew across the
hierarchy. These two figures add the partition's own report to the top's pin
arrival. Flat timing has not yet measured them.

Misses
======

Every lane input at the top fails hold: 904 endpoints, -101.0 ps at SS and
-49.5 ps at FF. At the top the budget's mean-arrival reference finds no
``rx_clkK`` register, since all of them are inside the hardened partitions, so
the 40 ps minimum counts from the clock port. The partition was closed with
the same minimum counted from its own input registers' mean arrival (147 ps at
SS, 83 ps at FF). Padding the inputs at the top would take about 5,000 hold
buffers and would count the partition's insertion delay against the lane, so
the flow keeps those nets out of hold repair.

The partition's utilization is 62.5% after routing against 58% (60.1% at
placement), and the top's is 31.2% against 52% because the SRAMs stand upright.

Pictures: ``r03/tdr_lane_routed.png`` and ``r03/sigtuna_tdr_routed.png``.

Not checked in this run: DRC and LVS, IR drop and power, flat timing.
