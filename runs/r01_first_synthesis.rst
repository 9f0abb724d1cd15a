.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis of both levels and the choice of P
.. ============================================================================

===========================================
Run r01: First synthesis and choice of P
===========================================

Both levels were synthesized at the slow corner (SS, RVT and LVT cells,
0.941 ns core clock, clock-only constraints) from the first complete RTL, with
``LAGS_PER_CYCLE`` at 8, 10 and 12. The top was synthesized with the four
partitions as black boxes. The counts below are the synthesis tool's own, with
registers kept as written.

======  =================  ================  ===============  ===================
P       Partition cells    Partition area    Top cells        Four partitions and
                           (um2)             (8 SRAMs incl.)  top, cells
======  =================  ================  ===============  ===================
8       18,390             3,137.5           12,972           86,532
10      20,597             3,453.3           13,168           95,556
12      22,382             3,724.0           13,638           103,166
======  =================  ================  ===============  ===================

The plan's estimates are 26,000 cells per partition and 121,000 placed cells in
all. Placement adds repair, clock tree and hold buffers to the synthesized
counts, and scan insertion swaps flip-flops without adding cells. P = 12 comes
nearest on both figures, so ``LAGS_PER_CYCLE`` was set to 12. A sweep then
takes 43 windows, which is 44,032 words against the specification's limit of
65,536. P = 6 and P = 7 were not synthesized because their sweeps (88,064 and
75,776 words) miss that limit.

Cause and follow-up
===================

The partition's estimated worst path at 941 ps ran from the lane reset
synchronizer into the core-side reset synchronizer's reset pin, which is a
crossing that the clock-only constraints left timed, and from the head entry
of the elastic buffer to ``dsk_flit``, which is the deskew loop's launch. Both
wait for the functional constraints with their crossing bounds and the
partition's port budgets. The top met 941 ps by 9 to 18 ps in the estimate,
with its worst path in the profile accumulator's write data.

Not checked in this run: timing with scan flip-flops, layout, equivalence.
