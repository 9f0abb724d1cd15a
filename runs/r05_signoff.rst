.. ============================================================================
.. r05_signoff.rst
.. First whole sign-off runs of both levels
.. ============================================================================

==============================================
Run r05: First whole sign-off of both levels
==============================================

The sign-off command was run whole on the partition and then on the top, one
at a time, on the layouts of run r04 (commit 6848bc1 and the routing change
after it, RTL frozen at 5520854). Both runs wrote their figures to
``runs/signoff.csv``.

Partition
=========

The partition passes: ``SIGNOFF PASS tdr_lane: 26 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, goals, faults, record``. Its main
figures are listed below.

============================  ===========================
Figure                        Value
============================  ===========================
Setup slack SS, func / shift  +21.0 ps / +206.2 ps
Hold slack FF, func / shift   +10.6 ps / +10.6 ps
Clock skew, latency           12.6 ps, 161 ps
Power (workload, TT)          21.6 mW
Static IR drop                0.47% (3.3 mV) against 0.5%
Lines, branches covered       100%, 100%
Mutants caught                96.7%, control 75%
Placed cells, cell area       26,394, 4,588 um2
Router violations             0
============================  ===========================

The first whole run of the partition had failed on three classes, which were
mended before this run: the DRC deck's ``V0.M1.AUX.3`` (router M1 around V0
cuts, run r04), gate-level runs stopped by RTL checks that fired before the
pipelined reset arrived (commit 5520854), and the coverage build (the bench's
interface inputs, commit 3c765a6).

Top
===

The top's first whole run ended ``SIGNOFF FAIL sigtuna_tdr: 25 passed; failed:
crossings, ir, electrical; open: slack``. The report's lines are below.

.. code-block:: text

    FAIL  crossings    7 of 8 items passed
            fail other/u_lane*.scan_out: matches no crossing that an earlier entry has not taken
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 43 pins over; worst u_profile_acc.g_lane[3].u_acc_lane.self_rdata_q[34]$_DFF_P_/SE 0.375 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.873 % (at most 1.5), 13.1 mV at u_lane2 (301.968, 38.157)
            fail drop/VSS: 2.0746 % (at most 1.5), 14.5 mV at u_lane2 (301.968, 37.773)
    OPEN  slack        36 of 42 items passed

The crossing entry for the partitions' scan outputs matched nothing, because
the functional mode holds the chains still, and was removed. The scan enable's
branches at the east end had 375 ps of slew where the placement estimate had
seen none, so the top's repair after the clock tree now keeps a slew margin of
30 ps on them. The drop of run r04's power-only check (0.74%) had counted the
partitions at the power that their Liberty states, which is none. With each
partition at its own run's 21.6 mW the drop reached 1.9% and 2.1% over lane 2.
The feed points now stand every 21.6 um on each rail's M9 straps instead of
every 43.2 um. The open slack items are the lane inputs' hold at the top,
listed with a reason that starts with "tool:".

The top's other figures in this run are listed below.

============================  ===========================
Figure                        Value
============================  ===========================
Setup slack SS, func / shift  +36.8 ps / +166.6 ps
Hold slack, other endpoints   met (only the 904 lane inputs miss)
Clock skew, latency           21.0 ps, 424 ps at the top's registers
Power (workload, TT)          131.1 mW, of which macros 122.3 mW
Lines, branches covered       99.7%, 99.4%
Mutants caught                90%, control 90%
Placed cells, cell area       25,972, 3,604 um2
DRC, LVS, routing             pass
Levels                        pass (the partition's PASS on the same GDS)
============================  ===========================

Not checked in this run: flat timing across the hierarchy.
