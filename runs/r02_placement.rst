.. ============================================================================
.. r02_placement.rst
.. Placement of both levels at P = 12 with the functional constraints
.. ============================================================================

=====================================================
Run r02: Placement at P = 12 with the constraints
=====================================================

Both levels were placed at SS with scan flip-flops, clock gates, 5% OCV and
30 ps setup uncertainty, on the committed functional constraints and the RTL
of commit 535900d with ``LAGS_PER_CYCLE`` at 12. The target for this stage was
a worst setup slack no worse than -47 ps (5% of the 941 ps period).

Cause and fix
=============

The first placement on the constraints missed by far at both levels. The
partition's worst path ran from the elastic buffer's entries, clocked by
``rx_clk``, through the head multiplexer to the ``dsk_flit`` output. The 700 ps
bound on the buffer data then also held the 659 ps output budget of the deskew
loop, which left 41 ps for the path. At the top, the partition's timing view
carried an ``rx_clkK`` arc to ``dsk_flit``, so 84 paths ran from the lane clocks
into the deskew and sweep registers (-614 ps), and sign-off's crossing check
found 252 unlisted crossings.

The head flit marker was moved into a ``core_clk`` register that follows the
read pointer's next value (commit 535900d). The partition's ``rx_clk`` pin was
then moved to the centre of its south edge, and the top's lane-port buffers
were kept out of the straight lane wires.

===========  ==================  ==================  ==================
Level        WNS before (ps)     TNS before (ps)     WNS after (ps)
===========  ==================  ==================  ==================
tdr_lane     -132.4              -312.3              +11.5
sigtuna_tdr  -613.9              -45,675             +60.1
===========  ==================  ==================  ==================

The partition's worst placed path is now in the correlator, from the lag
selection register ``u_correlator.span_q[14]`` through an AND of fan-out 23 to
44, an AO222 and 11 full adders into ``g_lag[8].u_lag.group_q[16]``. The top's
worst core path runs from ``seed1_ready`` into its seed queue. Neither level
uses SLVT cells.

Pictures: ``r02/tdr_lane_placed.png`` and ``r02/sigtuna_tdr_placed.png``.

Not checked in this run: hold, the shift mode, routing.
