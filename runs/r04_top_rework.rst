.. ============================================================================
.. r04_top_rework.rst
.. SRAM keep-out, turned SRAMs, bumps and the router's lowest layer
.. ============================================================================

=========================================================
Run r04: SRAM keep-out, turned SRAMs, bumps, M2 routing
=========================================================

This run reworked the top's floorplan and grid and both levels' routing, on
commits 6848bc1 and the routing change after it.

SRAM keep-out
=============

The floorplan check found the rows 1.08 um from the SRAMs, against the
specification's 2 um halo. Each SRAM now gets a halo of 2.16 um (eight rows)
when it is placed, and the check passes with "8 SRAMs, 2.0 um each side".

Turned SRAM row
===============

The turned row was tried again, judged by the trial route at placement.

=====================================================  ====================
Case                                                   Router violations
=====================================================  ====================
R90, half an M5 pitch east                             2,407
MXR90 on the common grid                               2,383
R90 with the pin row off the M4 track                  no access point
MXR90 with vias in the pins on M4 and M5               2,383
MXR90 with off-track spreading                         2,383
=====================================================  ====================

The macro's M4 obstruction covers the whole macro, pins included, and the
pins are 0.024 um squares. Turned, the pins lie in a row along the south edge,
parallel to M4's preferred direction. The router lands on each pin with an M4
piece of the layer's minimum area, which shorts the obstruction beside the pin
and comes within 0.024 um of a 0.096 um supply stripe, where the wide-metal
rule asks 0.072 um. The SRAMs therefore stay upright, and the top's
utilization is a listed miss (27.5% against 52%).

Bumps and static IR drop
========================

The top's grid is fed from bumps on a 43.2 um grid on the M9 straps of each
rail (two strap pitches), each a 16 um pad feeding its strap at ten points.
The points are generated from the routed database by
``scripts/bump_sources.tcl``. Sign-off's ``power`` and ``ir`` checks gave the
figures below.

==============  ==========  ==========  ==========
Grid of bumps   VDD drop    VSS drop    Power
==============  ==========  ==========  ==========
43.2 x 50 um    4.01%       3.57%       131.1 mW
43.2 x 43.2 um  2.90%       3.17%       131.1 mW
==============  ==========  ==========  ==========

The drop lies over the partitions, whose supply pins see 14.8 to 22.2 mV, while
the SRAMs and the band see at most about 10 mV. The partitions draw about
2.8 W/mm2 (86 of the 131 mW) through the top's M7 straps, 0.416 um wide every
10.8 um per rail, and the via stacks to their M6 pins. The next fix is a denser
top grid over the partitions. The miss is listed.

Routing from M2
===============

The partition's first whole sign-off run found three V0 cuts whose M1 the
router had widened (``V0.M1.AUX.3``), a class that stock blocks do not have.
The router's lowest layer is now M2, as in the stock flow, and the cells' M1
pins are reached from M2. The deck then passes on the partition.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
Partition DRC (new class)   3 markers           0
Partition setup SS          +20.4 ps            +19.8 ps
Partition hold FF           +10.2 ps            +11.3 ps
Top setup SS                +36.4 ps            +33.5 ps
Top hold SS, lane inputs    -101.0 ps           -101.3 ps
Router violations           0, 0                0, 0
==========================  ==================  ==================

Pictures: ``r04/tdr_lane_routed.png`` and ``r04/sigtuna_tdr_routed.png``.

Not checked in this run: flat timing, LVS of the top.
