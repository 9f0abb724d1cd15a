.. ============================================================================
.. specification.rst
.. Datasheet of the quad reflectometry engine
.. ============================================================================

==========================
sigtuna-tdr Specification
==========================

1 Design
========

sigtuna-tdr measures the reflection and crosstalk profiles of the four lanes of
one quad of a PCIe 6.0 retimer and turns each lane's strongest reflections into
floating-tap seeds for its receiver. The retimer has sixteen 64 GT/s PAM4 lanes
and holds four of these blocks. The block is built in the ASAP7 kit and its
core runs at 1.0625 GHz. Scrambled traffic or the training PRBS is the probe,
and the block sends no test pattern.

Ports, encodings, the ring protocol and registers, alignment, runs,
deconvolution, seeds, resets and the outcome of requests that meet are given in
the interface document (sigtuna-tdr Interface). This specification gives the
design behind them and refers to the interface document by section.

1.1 Data flow
-------------

Each lane receiver delivers one word per recovered clock cycle. A word holds 32
PAM4 decisions, 32 five-bit slicer errors, a flit marker and a valid. The lane
partition ``tdr_lane`` writes each valid word into an eight-entry elastic
buffer on ``rx_clk`` and reads it out on ``core_clk``. The deskew controller
``tdr_deskew`` at the top aligns the four lanes on their flit markers and then
pops all four together. The decisions of each popped word go to the reference
crossbar ``tdr_xbar``, which returns to each lane either the lane's decisions
or those of its aggressor lane. The errors of the word stay in the partition
and are delayed to meet the returned decisions.

The correlator ``tdr_correlator`` in each partition multiplies the errors by
the reference decisions at P lags per cycle, sums the products over the 32
symbols of the word and adds the sums up over a window of words. At the end of
a window the P window sums go to the top, where the profile accumulator
``tdr_profile_acc`` adds them into the lane's self or aggressor profile in SRAM
by read-modify-write. The sweep controller ``tdr_sweep`` moves the lag base by
P from one window to the next, and ceil(512/P) windows cover lags 0 to 511.
After a run of self sweeps the deconvolution engine ``tdr_deconv`` reads each
lane's self profile and sends its four largest reflections to the lane's
receiver as seeds. The configuration ring ``tdr_ring`` starts runs, reports
status and reads profile entries.

The units are listed below with the level that holds them.

========================  =========  ==================================================================
Unit                      Level      Function
========================  =========  ==================================================================
``tdr_correlator``        partition  decision history, P lag units of 32 products, adder trees, window sums
``tdr_elastic_buffer``    partition  eight 226-bit slots, Gray write pointer, head status, read register
``tdr_deskew``            top        marker alignment, lockstep pop, overflow and realignment
``tdr_xbar``              top        reference decision crossbar at a fixed latency
``tdr_sweep``             top        warm-up, window and sweep counting, lag base, run start and end
``tdr_profile_acc``       top        read-modify-write of window sums, SRAM arbitration
``tdr_deconv``            top        reflection search, coefficient division, seed stages
``tdr_ring``              top        ring protocol, registers, crossings to the core, profile reads
``tdr_sram_256x64``       top        wrapper of the kit's ``fakeram_256x64``
``tdr_sync``              both       two-flip-flop synchronizer
``tdr_reset_sync``        both       reset synchronizer, asserted at once, released on the second edge
``tdr_clock_gate``        both       ICG cell with its test enable on ``scan_en``
========================  =========  ==================================================================

The eight SRAM wrappers are ``u_ram_self0`` to ``u_ram_self3`` and
``u_ram_aggr0`` to ``u_ram_aggr3``, one of each per lane.

1.2 Levels and size
-------------------

The design has two levels. Their module names, clock names, modes and port
prefixes are used by the sign-off limits and do not change. The partition is
hardened once and placed four times. The levels are listed below.

=========  ===============  ======================  =============  ============
Level      Module           Instances               Planned cells  Cell limit
=========  ===============  ======================  =============  ============
partition  ``tdr_lane``     ``u_lane0`` to          26,000         52,000
                            ``u_lane3``
top        ``sigtuna_tdr``  one, with eight SRAMs   17,000         34,000
=========  ===============  ======================  =============  ============

About 121,000 cells were planned in all (4 x 26,000 + 17,000). Section 11
gives the placed counts.

The sizing parameter P is ``LAGS_PER_CYCLE`` in the package ``tdr_pkg``. It is
planned at 8 and may be set from 6 to 12 after the first synthesis. P is a
package constant and is not overridden at an instantiation, because the
hardened partition and the top are built from the same RTL. Section 3.8 shows
that only P of 8 or more meets the sweep length limit.

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks are asynchronous to one another, and each is timed at the shortest
period that its source can reach. The clocks are listed below.

==========================  ===========================  ==============================  ===========
Clock                       Entry                        Frequency                       Period used
==========================  ===========================  ==============================  ===========
``core_clk``                southwest corner of the die  1.0625 GHz, 17/16 of word rate  0.941 ns
``rx_clk0`` to ``rx_clk3``  south edge of partition K    1.000 GHz, +300 to -5,300 ppm   0.9997 ns
``ring_clk``                west edge, top level only    100 MHz                         10 ns
==========================  ===========================  ==============================  ===========

The lane period used for timing is that of the fastest lane, 1 / 1.0003 GHz =
0.9997 ns at +300 ppm. The slow end of the range, -5,300 ppm, includes the
spread-spectrum down-spread and gives 1.0053 ns. That period is used wherever
lane edges are counted, as in the reset lengths of section 4.4. The four lanes
carry one link, so their word rates are equal on average and their phases
differ by at most three words. Inside ``tdr_lane`` the lane clock is named
``rx_clk``.

The core clock is 1.0625 / 1.0003 = 1.062 times the fastest word rate, so the
core can pop more words than any lane writes. Lockstep pops therefore follow
the writes of the latest lane, and the buffers do not fill in steady state.

2.2 Modes
---------

Two modes are timed. They are listed below.

=========  ============================  ===========  ========================================
Mode       Clocks                        ``scan_en``  Use
=========  ============================  ===========  ========================================
``func``   as in section 2.1             0            functional operation
``shift``  10 ns on every clock pin      1            scan shift, clocks keep their names
=========  ============================  ===========  ========================================

The functional mode holds ``scan_en`` at 0 by case analysis. The shift mode
holds the enable of every scan flip-flop at 1 instead and leaves the test
pins of the clock gates free, because the open timers pass only the falling
clock edge through the kit's clock gates where a constant holds that pin
high. In shift, ``scan_en`` has the input delay of a core-side scan input.
The setup uncertainty is 30 ps on ``core_clk`` and the lane clocks and 300
ps on ``ring_clk`` in both modes. The hold uncertainty is 8 ps.

3 Data path
===========

Times in this section are taken at the clock pins of the flip-flops involved,
so clock insertion delays do not enter them. Cycles are core cycles counted
from the cycle t in which a word is popped, as in the interface document,
section 4.2.

3.1 Write side
--------------

Each ``rx_clk`` edge captures the lane inputs in registers at the partition's
south edge. At the next edge a captured word whose ``lane_valid`` is 1 is
written into the slot that the write pointer selects, and the pointer advances.
A slot holds 226 bits: the flit marker, 64 decision bits, 160 error bits and
the wrap bit that the write pointer had at the write. The write pointer is a
four-bit count whose lower three bits select one of the eight slots and whose
fourth bit is the wrap bit. It crosses to ``core_clk`` in Gray code, so one bit
changes per word, through two synchronizing flip-flops.

The write side has no full check and cannot stall. The receiver cannot be held
back, and a check against a synchronized read pointer would fire falsely at the
largest skew (section 3.3). Overflow is judged on the read side (section 3.4).

The receiver is expected to drop words on all four lanes together. A gap in
``lane_valid`` on one lane alone shifts that lane against the others. A long
gap is found as an overflow of the other lanes, and a short one at the next
lockstep pop whose markers differ. Either ends the alignment and discards the
window in progress, but windows that ended before the shift was found are kept.

3.2 Read side
-------------

Each partition drives its head status (``dsk_avail``, ``dsk_flit``) to the top
combinationally from the synchronized write pointer, the read pointer and the
head slot. ``tdr_deskew`` combines the four lanes combinationally and returns
``dsk_pop`` to each partition, where it is the enable of the read pointer and
of the 225-bit read register. The pop therefore acts at the edge at which it is
decided, and the status of the next cycle already reflects it. The loop from
status to pop is one core cycle and has no register in it. The handshake is
given in the interface document, section 4.1, and the split of the cycle
between the levels in section 8.3.

3.3 Depth budget
----------------

The depth of eight words is checked against the case in which the latest lane
writes word w while the earliest lane, three words ahead, is five words away
from writing word w + 8 into the same slot. The events are listed below, with
times after the latest lane's write.

=================================================================  ==========================
Event                                                              Time after the write
=================================================================  ==========================
Gray write pointer reaches the core synchronizer                   at most 0.70 ns
Word visible to the deskew controller after two core edges         0.70 + 2 x 0.941 = 2.58 ns
Pop edge, word captured in the read register                       2.58 + 0.941 = 3.52 ns
Same slot rewritten by the earliest lane, (8 - 3) x 0.9997 ns      5.00 ns
Margin                                                             1.48 ns
=================================================================  ==========================

The earliest lane then holds at most 3 + 3.52 / 0.9997 = 6.5 words besides the
one being captured, within the eight slots. The slot data cross to the read
register within 0.70 ns of the write. The earliest possible capture is 2 x
0.941 = 1.88 ns after the write, when the pointer reaches the synchronizer just
before a core edge. The data path therefore has 1.18 ns to spare.

A registered pop would capture one cycle later, at 4.46 ns, and leave 0.54 ns.
It would also act on status that does not yet show the previous pop, and a lane
with one visible word would then be popped twice. Registering both the status
and the pop would capture at 5.40 ns, after the slot has been rewritten. The
pop is therefore not registered.

A write-side full check of the earliest lane would see a slot freed only when
the latest lane's copy of the same word has been popped and the read pointer
has crossed back. The latest lane writes 3.0 ns after the earliest, pops 3.52
ns later, and the read pointer needs 0.70 + 2 x 0.9997 = 2.70 ns to cross, so
the earliest lane would see the slot free at 9.22 ns. It writes the slot again
at 8 x 0.9997 = 8.00 ns and would flag an overflow that did not happen.

3.4 Overflow
------------

The wrap bit stored with the head slot is compared with the read pointer's wrap
bit in every core cycle in which the buffer is not empty, whether or not the
lane is popped. A mismatch sets the sticky ``dsk_ovf``, and the deskew
controller then realigns (section 3.5). The rule is in the interface document,
section 4.1.

A writer that overruns the reader by 8 to 15 words leaves the opposite wrap bit
in the head slot, and it holds that state for at least eight word periods (8.00
ns), which is eight or more core cycles of mismatch. An overrun therefore
cannot pass unseen into the 16 to 23 word range, where the wrap bits agree
again. A check made only at pops would miss it when one lane pauses for 16 to
23 words, because the pops stop during the pause (case S4 of the design review,
sigtuna-tdr Design Review). Once a writer has overrun, the head slot can change
while it is compared, and the overflow register may then take the mismatch one
cycle late, which the eight cycles cover.

3.5 Alignment
-------------

The alignment procedure is given in the interface document, section 6.1. It
starts by flushing all four buffers, which loads each read pointer from its
synchronized write pointer. No stale word or wrap bit from before the
realignment is then used. Each lane is then popped alone, one word per cycle,
until a marker is at its head, where it waits. When another lane discards more
than three words while a marker waits, that marker belongs to another flit. All
four buffers are then flushed and the alignment starts again, because the words
that queued behind the waiting marker would otherwise be discarded late and
counted against the other lanes' markers. Once all four heads hold a marker,
all four lanes are popped together in each cycle in which all four have a word,
and ``ALIGNED`` is set.

The receiver marks the same flit on all four lanes, and two markers on one lane
are at least eight words apart (the interface document, section 2.1). With at
most three words of skew, the markers of one flit on two lanes are at most
three words apart, and markers of different flits at least 8 - 3 = 5 words
apart. Pairing only markers within three words therefore joins the same flit
and no other (case S3).

The discard count is taken in core cycles from status that passes through each
lane's synchronizer. It is exact while the two lanes' visibility latencies
(Gray route plus core clock arrival at the synchronizer) differ by less than
the difference between the word and core periods, 0.9997 - 0.941 = 59 ps. A
larger difference, within the 0.70 ns route and 100 ps skew limits, can make a
skew of exactly three words count as four. The same-flit marker is then dropped
and alignment waits for the next flit. It cannot pair different flits, because
that would need an error of two words.

3.6 Reference path
------------------

The reference decisions must reach the correlator of any lane at most four core
cycles after they leave the buffer of any lane, registered ports included. The
path is exactly four registers after the read register, as listed below.

=====  ===============================================================  =======
Stage  Register                                                         Cycle
=====  ===============================================================  =======
read   read register of the source partition                            t+1
1      ``ref_dec_out``, output register of the source partition         t+2
2      top register above the source partition                          t+3
3      top register above the destination, after its 4:1 select         t+4
4      ``ref_dec_in``, input register of the destination partition      t+5
=====  ===============================================================  =======

No stage is spare. Stage 2 to stage 3 is the long one, up to 3 x 111 = 333 um
along the band from lane 0 to lane 3 with the select at its end. Each
destination selects its own word in self mode and the word of lane
``AGGR_SEL[K]`` in aggressor mode, so the latency is the same for every pair
and for self. The partition delays the lane's errors by four registers from the
same read register, and they reach the correlator in cycle t+5 with the
decisions of the same word. Lag 0 then pairs each symbol's error with the
decision of the same symbol.

In aggressor mode the victim's errors pass through a further delay of three
words before the correlator. The error word then meets the aggressor's
decisions of the word popped three words later. Profile entry m then holds lag
m - 96, and the 512 entries cover lags -96 to +415 (the interface document,
section 2.2). A victim received up to three words after its aggressor sees the
aggressor's coupling at lags down to -96, because at the coupling instant the
aggressor is already up to 96 symbols further on. Without the offset that
coupling would fall outside the measured lags (case S2).

3.7 Correlator
--------------

The arithmetic widths follow from the operands, as listed below.

=============================  ================================  ======================
Quantity                       Range                             Width
=============================  ================================  ======================
decision level                 -3, -1, +1, +3                    2-bit code
slicer error                   -16 to +15                        5 bits
product                        -48 to +48                        7 bits
sum over 32 symbols            -1,536 to +1,536                  12 bits
window sum, 1,024 words        -1,572,864 to +1,572,864          22 bits
profile entry, 1,024 sweeps    -1,610,612,736 to +1,610,612,736  32 bits
=============================  ================================  ======================

A 22-bit signed sum holds 2,097,151, and a 21-bit one would hold only
1,048,575. A 32-bit entry holds 2,147,483,647, of which 1,024 sweeps of the
largest window sum use 75%. About 1,365 sweeps would overflow it.

The multiples 0, e, 2e and 3e of each error are formed once per symbol and
shared by all P lag units. A product is the decision code (0 to 3) times the
error, a 4:1 select of these multiples. Because the level is 2 x code - 3, each
lag sum is twice the sum of these products less three times the word's error
sum, which all lags share. This equals the sum of level times error and needs
no negation. The
decision history holds the reference symbols before the current word back to
the largest lag of a sweep, ceil(512/P) x P - 1, which is 515 at P = 12 and at
most 519 for any P from 6 to 12. That is 17 words at P = 12 and no more than 17
words for any P. The history and the aggressor error delay advance on each word
popped in lockstep, whether or not it is counted in a window.

The lag base changes only between windows, and it travels with the word's
control through the reference pipeline, so the selection is driven from a
register. The steps that follow the selection are listed below in order. Their
division into pipeline stages is a matter of the RTL, and the testbench takes
the window sums at ``win_valid`` without depending on the depth.

=============  ======================================================================
Step           Result
=============  ======================================================================
selection      P x 32 reference decisions at lags of the base to the base + P - 1
multiples      the error word and its multiples, shared by the P lag units
products       P x 32 products of 7 bits, summed in groups
lag sums       P sums of 32 products, 12 bits
accumulation   P window sums of 22 bits, cleared by the window's first word
output         ``win_sum`` and ``win_lag_base`` held, ``win_valid`` for one cycle
=============  ======================================================================

When P does not divide 512, the last window of a sweep holds lags of 512 and
above. The correlator computes them, but the accumulator masks them and forms
no SRAM address for them, because address 256 and up would wrap onto words 0
and 1, where lags 0 to 3 are stored.

3.8 Windows and sweeps
----------------------

The window timing at the partition's ports is given in the interface document,
section 4.2, and the run rules in section 6.2. After alignment ``tdr_sweep``
gives ``ctl_first`` no earlier than with the 18th word popped in lockstep, so
that the history and the aggressor error delay hold aligned words only. Windows
of 2^WIN_LOG2 counted words then follow each other with no word between them.
Window w of a sweep has lag base w x P, a sweep has ceil(512/P) windows, and
the sweeps of a run follow each other in the same way. A window that alignment
loss cuts short is counted again from its start after realignment and warm-up.

The specification limits a sweep to 65,536 lane words from the start of its
first window to the end of its last. At P = 8 a sweep is 64 windows of 1,024
words, exactly the limit, so no word may fall between two windows. The sweep
length at each P is listed below, at 1,024-word windows. P = 6 and P = 7 miss
the limit, so P is chosen from 8 to 12.

==  =======  ===========  ===========  ===========  ===========  ================
P   Windows  Sweep words  Meets limit  Masked lags  Largest lag  Words per update
==  =======  ===========  ===========  ===========  ===========  ================
6   86       88,064       no           4            515          3
7   74       75,776       no           6            517          4
8   64       65,536       yes          0            511          4
9   57       58,368       yes          1            512          5
10  52       53,248       yes          8            519          5
11  47       48,128       yes          5            516          6
12  43       44,032       yes          4            515          6
==  =======  ===========  ===========  ===========  ===========  ================

P was set after the first synthesis of both levels to the value that comes
nearest to 26,000 cells per partition and 121,000 placed cells in all. The
synthesized counts are listed below. At P = 12 a sweep takes 43 windows, or
44,032 words.

==  ==================  ============  ================
P   Partition cells     Top cells     Four partitions
                                      and top
==  ==================  ============  ================
8   18,390              12,972        86,532
10  20,597              13,168        95,556
12  22,382              13,638        103,166
==  ==================  ============  ================

Placement adds repair, clock and hold buffers to these counts, so P = 12 is
the nearest. Builds at P = 6 and P = 8 are kept outside sign-off to compare
the lag masking and the window sums with the reference model.

3.9 Profile accumulator
-----------------------

Each lane has one self SRAM and one aggressor SRAM of 256 words of 64 bits.
Profile entry m is stored at address floor(m/2), in bits 31:0 when m is even
and in bits 63:32 when it is odd. Lockstep windows end in the same cycle on all
four lanes, and each lane has separate SRAMs, and the four lanes are updated in
parallel.

At each window end the window sums are registered in the logic strip above the
partition. The lane then needs ceil(P/2) read-modify-writes, six at P = 12. The
SRAM has one port, and each word takes a read cycle and a write cycle. Word i
is read in step 2i, its old value is registered in step 2i + 1, the sum is
formed in step 2i + 2 and written in step 2i + 3, so reads fall on even steps
and writes on odd ones. The SRAM returns data 0.32 ns after the read edge, and
no arithmetic follows its output in the same cycle. The update takes at most 2
x ceil(P/2) + 4 = 16 cycles at P = 12, and the next window ends at least 16
words later. The window sums are taken into their registers before the last
of those cycles reads them again, so a window of 16 words is the shortest that
the accumulator serves.

The SRAM has no write mask, and each write stores both halves of a word. When P
is odd, a window's first or last word is shared with the next window, and the
half that belongs to the other window is written back as it was read. Masked
lags start at 512, which is the first half of address 256, and no word holds
both a masked and a stored lag. An assertion in ``tdr_profile_acc`` checks that
no address of 256 or more is formed.

A run of S sweeps (1 to 1,024) accumulates into each entry. The first sweep of
the run writes the sign-extended window sum in place of adding it. Nothing from
before the run then remains, and the first sweep after power-up does not add to
unknown contents.

The accumulator has priority on each SRAM. Deconvolution reads come second and
ring reads last. A ring read never splits a read-modify-write. The outcome of
each meeting on one SRAM is given in the interface document, section 8.

3.10 Deconvolution and seeds
----------------------------

The main cursor is at lag 0 by construction. A slicer error is the sample minus
the level of the decided symbol, which already removes the main pulse, and with
settled receiver levels the lag-0 entry of the self profile is close to zero.
The largest entry is a reflection and is not used as the main cursor. The
engine ignores lags 0 to ``STRIP`` and divides by the expected main-cursor sum
``MAIN_AMP`` x S x W x 32, where W is the window length in words (case S1). The
coefficient rule is given in the interface document, section 2.3, and the
engine's procedure in section 6.3.

For example, a main cursor of 64 error steps gives ``MAIN_AMP`` = 5 x 64 = 320
(0x0140) for random PAM4 data, whose mean squared level is 5. A reflection of
2% at lag 40 then gives a coefficient of 0.02 x 2^15 = 655 (0x028F), and one of
1% at lag 90 gives 327 (0x0147). Both pass the reset threshold of 0x0100.

At the end of a self run the engine serves lanes 0 to 3 in turn. For each lane
it reads one word of the lane's self SRAM every second cycle and presents its
even and odd lag in turn, so the scan takes 512 cycles. It keeps the four
largest magnitudes outside the stripped lags in a sorted list, which starts
each lane empty. Each place's valid bit moves down with its entry, and only the
place that takes a candidate becomes valid, so the list holds the served lane's
own entries alone. It divides each by a restoring division of one quotient bit
per cycle, about 16 cycles, and queues those at or above ``THRESHOLD``, in
order of magnitude. A lane takes about 600 cycles and the four lanes about 2.3
us. That time lies between runs and does not count against a sweep.

Each lane's seed stage is a four-entry FIFO at the south end of its channel
(lane 0's in the west strip), whose output register sits beside the seed pins.
``seedK_ready`` is used only inside this stage. The engine writes seeds into it
through registers along the band and down the channel. A lane is served only
while its FIFO is empty, and otherwise it is skipped and its ``DROPPED`` bit is
set. A stalled receiver therefore holds back only its lane. ``START`` is
ignored while ``BUSY`` is 1. A new run therefore cannot add into profiles that
the engine has not read.

3.11 Configuration ring
-----------------------

The ring protocol and registers are given in the interface document, section 5.
The ring logic runs on ``ring_clk`` at the west end of the logic strip. Four
transfers cross between ``ring_clk`` and ``core_clk``, each as held data
qualified by a toggle that passes through a two-flip-flop synchronizer. The
sender holds the data for at least three receiving cycles after each toggle.
Frames are at least 70 ns apart and status snapshots at least 64 core cycles
(60 ns), against the 30 ns that three ring cycles take.

==========================  =========  ===============================================
Transfer                    Direction  Sent
==========================  =========  ===============================================
configuration set           to core    on every write to an RW register, with ``START`` and ``ABORT``
status snapshot             to ring    at least every 64 core cycles
profile read request        to core    on a write to ``PROF_REQ``
profile read response       to ring    when the read's data are registered
==========================  =========  ===============================================

STATUS shows a change in the core with the next snapshot that reaches the
ring. The bounds of the interface document, sections 5.2 and 7, are derived
below with 64 core cycles (60.22 ns) between snapshots, 0.70 ns for each
crossing and three ring edges (30.00 ns) from a toggle's arrival to the ring's
status register.

====================  ======================================================  =========
Event                 Steps                                                   Time
====================  ======================================================  =========
``ring_rst_n`` rises  2 ring edges of release, a snapshot missed there, the   110.92 ns
                      next one and its crossing, 20.00 + 60.22 + 0.70 +
                      30.00 ns
``core_rst_n`` rises  2 core edges of release, 3 pipeline edges and 64 edges  95.63 ns
                      to the first snapshot, its crossing, 69 x 0.941 +
                      0.70 + 30.00 ns
STATUS_CLR applied    command crossing and its third core edge, the next      94.44 ns
                      snapshot and its crossing, 3.52 + 60.22 + 0.70 +
                      30.00 ns
====================  ======================================================  =========

A receiver takes new data when the synchronized toggle differs from its
reference register. The reference register follows the synchronized toggle
while the receiver's own reset or the sender's carried reset is asserted and
for two cycles after both end. A toggle changed by a reset is thus not taken as
a transfer. The ring accepts a response only while its read is pending.

A profile read without contention takes about three core cycles plus two ring
cycles for the crossings. It takes a cycle in which neither the accumulator nor
the deconvolution scan uses its SRAM. The scan of a lane owns that lane's self
SRAM for its 516 cycles, because a read taken between two scan reads would
replace the word that the scan holds. A ring read of that SRAM can then wait
up to 516 cycles, and any other read waits at most one accumulator update of 16
cycles.

3.12 Run abort
--------------

A run of 1,024 sweeps at P = 12 and 1,024-word windows takes about 45 ms. A
core reset ends it early, but also loses the alignment and clears RUNS,
OVERFLOW, DROPPED and the seed FIFOs. ``ABORT`` (CTRL bit 2) ends the run in
progress and keeps everything else. The function arrives in release 1.4, which
changes the top only and leaves the partitions as they are. Release 1.3
ignores CTRL bit 2 and reads STATUS bit 2 as 0. The outcome at the registers is
given in the interface document, sections 6.5 and 8.

``ABORT`` crosses to the core with the configuration set, as one more held bit
beside ``START`` under the same command toggle, and the core turns it into a
one-cycle abort pulse beside the run request. The run control acts on the
pulse only while it counts windows, which includes warm-up and alignment loss.
It then goes to its drain state and marks the run aborted. The drain waits
until the accumulator is idle, as at the end of every run, so a window whose
``ctl_last`` was issued is written and an update already begun completes. An
aborted run then returns to idle without deconvolution, so it queues no seed
and leaves RUNS unchanged. In the drain, deconvolution and idle states the
pulse is ignored.

The run control issues ``ctl_last`` in the cycle t in which the window's last
word is popped, into a register that the partitions see in cycle t+1. A
window is finished once its ``ctl_last`` is issued. An abort pulse at the run
control in cycle t or later therefore loses to the window, which is written,
and a pulse in cycle t-1 or earlier discards it. When that window is the run's
last, the run ends as if no abort had come. No ``ctl_first`` is issued in the
cycle of the pulse, so no later window starts.

The registers of the abort are listed below. Each is reset synchronously like
its neighbours, or not at all where its neighbours are not.

================================  ============  ===========  ======================================================
Register                          Clock         Reset        Content
================================  ============  ===========  ======================================================
``u_ring.cmd_abort``              ``ring_clk``  synchronous  ``ABORT`` held with the command, beside ``cmd_start``
``u_ring_core.abort_request``     ``core_clk``  synchronous  abort pulse, beside ``run_request``
``u_sweep.aborted``               ``core_clk``  synchronous  ABORTED, set by an abort taken, cleared at run start
``u_ring_core.status_data[2]``    ``core_clk``  none         ABORTED in the status snapshot
``u_ring.status_q[2]``            ``ring_clk``  synchronous  STATUS bit 2
================================  ============  ===========  ======================================================

BUSY stays 1 until the accumulator is idle, so the longest abort is one that
meets the last word of a window. Its steps are listed below, counted in core
cycles from cycle t, in which the abort pulse is at the run control and the
word is popped. The depths are those of the RTL at P = 12.

==========================================================  =============
Step                                                        Cycle
==========================================================  =============
abort pulse at the run control, last word popped            t
``ctl_last`` at the partitions                              t+1
partition's alignment registers, word at the correlator      t+5
correlator stages 1 to 3, window sums loaded                t+8
``win_valid`` and ``win_sum`` taken by the accumulator      t+9
update steps 0 to 15, 2 x ceil(P/2) + 4 = 16 steps          t+10 to t+25
accumulator idle, drain ends                                t+26
BUSY at 0                                                   t+27
==========================================================  =============

BUSY is therefore 0 at the latest 27 core cycles after the abort pulse reaches
the run control. This is the figure that verification asserts. A pulse in
cycle t-1 discards the window and waits only for the update of the window
before it, whose last word was popped at least 16 cycles earlier.

The write is applied at the ``ring_clk`` edge that takes byte 6 of the CTRL
frame, where ``cmd_toggle`` and ``cmd_abort`` change. They reach the core
within 0.70 ns, the toggle passes two synchronizer edges, and the abort pulse
is registered at the third core edge, 0.70 + 3 x 0.941 = 3.52 ns later, within
one ring cycle. BUSY in the core is therefore 0 within 0.70 ns + 30 core
cycles = 28.93 ns of that ring edge. STATUS takes it with the next snapshot,
at most 64 core cycles later, and the status crossing adds 0.70 ns and three
ring edges, so a read of STATUS shows BUSY at 0 and ABORTED at 1 within 28.93
+ 60.22 + 0.70 + 30.00 = 119.85 ns of the edge that applies the write.

4 Resets
========

4.1 Structure
-------------

Each clock domain has a separate active-low reset input. The input is asserted
asynchronously and released through a ``tdr_reset_sync`` of its domain. Only
the synchronizers use flip-flops with an asynchronous reset, because ASAP7 has
no scan flip-flop with one. Control registers are reset synchronously, and data
registers (buffer slots, history, products, sums) are not reset.

Each reset is also carried into each domain that must follow it. A carried copy
enters its domain through a ``tdr_reset_sync`` of that domain. It is asserted
there at once and released on the second edge after its source is released. The
resets and their copies are listed below.

=================  =======================  ====================================================
Reset              Synchronized at          Carried to
=================  =======================  ====================================================
``core_rst_n``     top, beside corner pin   every partition's core side (``core_rst``), every
                                            lane's rx side, the ring domain
``rx_rst_nK``      partition K, rx side     partition K's core side, and to the top as
                                            ``dsk_down``
``ring_rst_n``     top, west end            the core domain at the top
=================  =======================  ====================================================

The synchronized core reset passes through three registers on its way to the
far units, placed along the trunk and above each lane. The last stage resets
the top's core units and drives each partition's ``core_rst``, so all core
registers leave reset in the same cycle. The seed queues take their reset from
a register beside that stage which is set by either of the two stages before
it. It asserts one edge earlier, so that ``seedK_valid`` is 0 from the third
core edge after ``core_rst_n`` falls, and it is released together with the last
stage. The carried copies into the ring domain and from the ring into the core
are taken from the reset pins.

4.2 Each reset alone
--------------------

What each reset alone does at the ports is given in the interface document,
section 7. It comes about as follows.

A core reset clears all core registers of the top and the partitions. Its
carried copies hold the write side of each lane, with the write pointer at zero
and lane words ignored, and make the ring follow the core's toggles. A profile
read pending at the ring ends with ``ERROR``, and so does one written while the
carried copy is asserted in the ring. A ``START`` written while ``core_rst_n``
is low is lost, and ``BUSY`` stays 0. One written in the first 20 ns after
``core_rst_n`` rises may be taken. When the copy is released in the ring domain, the ring sends
the configuration set again with ``START`` at 0. The profiles in SRAM are kept.

A lane reset clears the lane's write side, and its carried copy holds the read
side with the read pointer at zero, ``dsk_avail`` at 0 and ``dsk_down`` at 1.
Both pointers are therefore zero while either side is in reset, and the core
side cannot read a pointer torn by the reset. The deskew controller drops the
alignment and the window in progress. Once all four ``dsk_down`` are 0 it
realigns, and the run goes on.

A ring reset sets the ring registers to their reset values and ``ring_out`` to
0x00. Its carried copy makes the core follow the ring's toggles, and no
configuration and no request is therefore taken from the reset. The core keeps
its configuration and any run. The ring's registers then read their reset
values while the core uses the configuration it had, until the next write sends
the whole set. The carried copy also cancels a profile read pending in the core
and suppresses its response, including a read already issued to the SRAM. A
request still waiting for its SRAM is cancelled at once (case S5).

4.3 Resets together
-------------------

Resets may be asserted together, overlap, and end in any order. Each chain of
section 4.4 starts at the assertion of its reset, and the minimum lengths do
not add. A receiver follows the synchronized toggle until its own reset and all
carried resets have ended and two of its cycles have passed, whatever the order
of the ends. When the core and ring resets overlap, the configuration set is
sent once both have ended. After any combination the deskew controller realigns
once all lanes and the core are out of reset.

4.4 Minimum lengths
-------------------

A minimum length counts only the time for which the reset input is low. Within
it, each register that the reset clears, directly or through a carried copy,
must be held at two edges of its clock, and each pointer or toggle that the
reset changes must have crossed to its receiver. The two release edges of each
synchronizer follow the rising input and are left as margin. Edges are counted
at 0.941 ns for the core, at the slow lane period of 1.0053 ns and at 10 ns for
the ring. Each crossing allows 0.70 ns of route and two receiving edges.

The chains of the core reset are listed below.

==============  ==========================================================  ========
Chain           Steps                                                       Time
==============  ==========================================================  ========
core registers  3 pipeline edges, 2 edges held, 5 x 0.941 ns                4.71 ns
lane rx sides   3 pipeline edges, 2 lane edges, pointer back, 2.82 +        7.41 ns
                2.01 + 0.70 + 1.88 ns
ring registers  2 ring edges                                                20.00 ns
core toggles    3 pipeline edges and 1 own edge, then 0.70 ns and 2 ring    24.46 ns
                edges, 3.76 + 0.70 + 20.00 ns
==============  ==========================================================  ========

The chains of a lane reset are listed below.

==============  ==========================================================  ========
Chain           Steps                                                       Time
==============  ==========================================================  ========
rx registers    2 lane edges, 2 x 1.0053 ns                                 2.01 ns
core side       2 core edges held, 1 more for ``dsk_down`` to reach the     2.82 ns
                deskew controller
write pointer   cleared within 2 lane edges, then 0.70 ns and 2 core edges  4.59 ns
==============  ==========================================================  ========

The chains of the ring reset are listed below.

==============  ==========================================================  ========
Chain           Steps                                                       Time
==============  ==========================================================  ========
ring registers  2 ring edges                                                20.00 ns
ring toggles    cleared within 2 ring edges, then 0.70 ns and 2 core edges  22.58 ns
profile read    cancelled and suppressed within 2 core edges, response      22.58 ns
                toggle back in 0.70 ns and 2 ring edges
==============  ==========================================================  ========

The minimum lengths of the interface document, section 7, cover the longest
chains with the margins listed below.

================  =============  ==============  ========
Reset             Longest chain  Minimum length  Margin
================  =============  ==============  ========
``core_rst_n``    24.46 ns       40 ns           15.54 ns
``rx_rst_nK``     4.59 ns        16 ns           11.41 ns
``ring_rst_n``    22.58 ns       40 ns           17.42 ns
================  =============  ==============  ========

The time a profile read may wait for its SRAM is not part of the ring chain,
because the cancellation clears the core's pending request without waiting for
the SRAM.

4.5 First transfers after a reset
---------------------------------

Lane words presented at the first two ``rx_clkK`` edges after ``rx_rst_nK``
rises are ignored. The word at the third edge is written, or the word at the
fourth when the rise falls close to an edge. After ``core_rst_n`` rises, lane
words are written again within 7.7 ns (2 core edges of release, 3 pipeline
edges, 2 lane edges of release and one lane edge). The configuration is back in
the core within about 34 ns (2 ring edges of release, the ring's send edge and
the crossing). ``seedK_valid`` stays 0 until a run queues a seed. ``ring_out``
is 0x00 until the second ``ring_clk`` edge after ``ring_rst_n`` rises, and the
ring master then sends at least seven idle bytes before the first frame.

5 Floorplan
===========

5.1 Outline
-----------

The floorplan follows the data flow. Each partition sits over its lane's
receiver on the south edge. The top's units lie in a band along the north edge,
each above the partition that it serves, and the SRAMs form the north row of
that band. The outline is derived below from the planned cell counts, an area
of about 0.14 um2 per partition cell and 0.12 um2 per top cell, and the
utilization targets of 58% in the partitions and 52% at the top.

=========================  ================================================  =======================
Item                       Derivation                                        Size
=========================  ================================================  =======================
partition cell area        26,000 x 0.14 um2                                 3,640 um2
partition outline          3,640 / 0.58, 230 rows of 0.27 um                 101.0 x 62.1 um
partition utilization      3,640 / 6,272                                     58.0%
band                       SRAM row 16.72 um, logic strip 38 rows            27.0 um
die width                  10 west strip + 4 x 101.0 + 3 x 10 channels + 3   447 um
die height                 62.1 + 27.0                                       89.1 um
top contents               17,000 x 0.12 + 8 x 42.0 x 16.72 um2              7,658 um2
top area                   447 x 89.1 - 4 x 6,272 um2                        14,740 um2
top utilization            7,658 / 14,740                                    52.0%
aspect ratio               447 / 89.1                                        5.0
=========================  ================================================  =======================

The die is therefore 447 x 89.1 um, about 450 x 89 um. The east margin of 3 um
is what remains when the die width is set for 52% at the top. Top utilization
counts the top's cells and SRAMs over the die less the partition outlines.
Partition K spans x = 10 + 111K to 111 + 111K um. The partition pitch is 111
um, and the partition centres lie at 60.5, 171.5, 282.5 and 393.5 um. The
outline is resized after the first synthesis to keep 58% and 52%.

5.2 SRAM row
------------

The eight SRAMs are turned 90 degrees (R90, which the LEF's symmetry allows) to
42.0 um wide and 16.72 um tall. They stand in one row along the north edge,
from y = 72.4 to 89.1 um, with their pins facing south into the logic strip.
Each partition has its two SRAMs above it, centred on it and 4 um apart. A pair
uses 88 um of the 101 um. The gaps between pairs are 23 um, the west end keeps
16.5 um and the east end 9.5 um. Each SRAM has a placement halo of 2 um.

An SRAM has 139 signal pins on M4 along 40 um of its pin edge, at a pitch of
0.288 um. Turned, they are reached from M5 by V4 vias, six M5 tracks per pin.
Its supply stripes on M4 then run north to south, and M5 straps over them with
M6 straps across connect them to the grid. The first top floorplan must show
all SRAM pins and supplies reached without router DRC. If it cannot, the SRAMs
stand upright (R0 or MY) and the band grows to about 45 um. Keeping a 5:1
outline then gives about 500 x 100 um with partitions of about 114 x 55 um, and
the top utilization falls to about 31%, which is then listed as a miss with
this cause.

5.3 Strips and channels
-----------------------

The logic strip is 38 rows (10.3 um) tall and runs across the die between the
SRAM row and the partitions. Below each SRAM pair it holds the lane's
window-sum registers, its two crossbar stages and its accumulator. The deskew,
sweep and deconvolution units are at the centre, above the middle channel, and
the ring is at the west end. The strip has 4,590 um2 for the 2,040 um2 of top
cells, and the gaps of the SRAM row take any excess.

The west strip is 10 um wide and runs from the south edge to the band. It
carries the core clock trunk and the core reset from the corner pin to the
band, and holds lane 0's seed stage at its south end.

The three channels between partitions are 10 um wide, with 12 um at most. Each
carries one seed stream (lanes 1 to 3) from the band to its seed stage at the
south end of the channel. A seed stage is about 150 cells (four 25-bit entries,
the output register and control), about 18 um2, which takes 10 x 4 um at half
density. The 10 um width also leaves room for the partitions' halos and for the
clock and reset branches to the stage.

5.4 Pin sides
-------------

The top's pin groups are listed below with the span that each takes in run
r09. Pins on the south edge are on M5 and those on the west edge on M4, at
least 0.096 um (two tracks) apart.

========================================  ==========  ===================================  ====  =====================
Ports                                     Edge        Position                             Pins  Span (run r09)
========================================  ==========  ===================================  ====  =====================
``core_clk``, ``core_rst_n``              south       west strip, at the corner            2     x = 1.2 to 1.8 um
``rx_clkK``, ``rx_rst_nK``, ``laneK_*``   south       under partition K                    228   83.6 um
``seedK_*``                               south       channel west of partition K          27    2.5 to 5.7 um
                                                      (lane 0 in the west strip)
``ring_*``                                west        west edge                            18    y = 3.0 to 90.9 um
``scan_*``                                west        west edge                            21    y = 3.6 to 95.7 um
========================================  ==========  ===================================  ====  =====================

The partition's pin groups are listed below. Both edges use M5.

======================================================================  =====  ====  ===========  ===========
Ports                                                                   Edge   Pins  Span         Edge length
======================================================================  =====  ====  ===========  ===========
``rx_clk``, ``rx_rst_n``, ``lane_*``                                    south  228   83.6 um      87.9 um
``core_*``, ``dsk_*``, ``ref_dec_*``, ``ctl_*``, ``win_*``, ``scan_*``  north  428   85.7 um      87.9 um
======================================================================  =====  ====  ===========  ===========

``core_clk`` is at the centre of the partition's north edge, with the ``dsk_*``
pins beside it. Each registered port has its register beside its pin.

5.5 Band wiring
---------------

Only the band carries wires from east to west, because the top may route over a
partition only on M7, which runs north to south. The busiest cut lies between
two lane columns west of the centre. It carries the four 64-bit reference words
(256 wires), the profile read bus with its address and control (about 76), a
seed bus (about 30), window control and deskew status (about 20), and the
configuration, status and profile transfers between the ring and the centre
(about 140), about 520 in all. The strip offers 213 M4 tracks and the strip and
SRAM row together 421 M6 tracks, 634 in all before the M6 straps are taken out.
The estimate leaves about 18% of the tracks, which is little. The first global
route of the top is therefore checked for congestion in the band.

5.6 Floorplan as built
----------------------

The turned SRAM row failed the pin-access check of section 5.2. Turned, each
SRAM's M4 pins lie along the south edge, parallel to M4's preferred direction,
and the router's M4 landing on each pin shorts the macro's M4 obstruction and
comes too close to its supply stripes. Two attempts, with the macro shifted on
the track grid and in both turned orientations, left 2,407 and 2,383 router
violations (runs r03 and r04). The SRAMs therefore stand upright, the self SRAM
in R0 with its pins west and the aggressor SRAM in MY with its pins east, back
to back above each partition.

The partition is sized from its routed growth. Up to run r08 it grew from
4,256 um2 of cells with scan flip-flops at the floorplan to about 4,590 um2
after routing, and the outline was set for 1.10 times the synthesized cells at
58%. With the repair changes of section 11.2 it grows to 4,457 um2 (+4.7%),
and the outline is set for 1.047 times the synthesized cells (section 5.7).

Upright, the SRAMs make the band at least 42 um tall. With the pairs at the
middle of their partitions (run r06), 827 nets crossed the band beside lane 1's
pair: lane 0's buses to the centre, lane 1's own buses to the centre, and the
accumulator's wiring between its two SRAMs, whose pins face away from each
other. Each pair now stands at the end of its partition's column away from the
centre, lanes 0 and 1 at the west end and lanes 2 and 3 at the east end, so a
partition's buses leave from its middle without passing its own SRAMs. Beside
a pair only an outer lane's buses and the accumulator's own wiring cross, which
the project's band crossing report counts as listed below (placed top).

=======  =====================  =====================
Pair     Run r06, pair centred  Run r07, pair at end
=======  =====================  =====================
lane 0   381                    270
lane 1   827                    637
lane 2   662                    716
lane 3   313                    277
=======  =====================  =====================

Over the SRAMs only M6 runs east to west, and with a 5.4 um strip below them
the band offers 910 tracks at a pair. The logic strip was taken from 14 um
down to 5.4 um, judged at global route: strips of 14, 8.1 and 5.4 um routed
with no overflow, and 2.7 um missed setup by 50 ps. Eight rows under the
partitions hold the lane port buffers.

The outline is listed below against the plan.

=========================  =====================  ===================  ===================
Item                       Planned                Run r06              Run r07
=========================  =====================  ===================  ===================
partition outline          101.0 x 62.1 um        108.86 x 69.66 um    113.51 x 73.44 um
partition die area         6,272 um2              7,583 um2            8,336 um2
partition utilization      58%                    62.5% after routing  58.4% after routing
band                       27.0 um                56.16 um             47.52 um
die                        447 x 89.1 um          477.63 x 132.30 um   496.21 x 127.44 um
die area                   39,828 um2             63,190 um2           63,237 um2
aspect ratio               5.0                    3.61                 3.89
top utilization            52%                    27.5%                30.4%
channels                   10 um                  9.99 um              9.61 to 10.04 um
=========================  =====================  ===================  ===================

In runs r07 and r08 the partition's die area met its goal of 8,350 um2, and
the top missed its goal of 54,200 um2, its utilization of 52% and the aspect
ratio of about 5, because the goal assumes the turned SRAM row, 16.72 um tall,
and the SRAMs stand upright. Section 5.7 gives the outline that meets the
die-area goal with upright SRAMs.

5.7 Outline for upright SRAMs
-----------------------------

With upright SRAMs the band is 47.52 um tall over the whole width of the die,
so every micron of width costs the band's area as well as the partitions'. The
die is W x H, with four partitions of width w and die area A abreast, strips
of total width s across and rows of total height b up.

=========================  ==============================================  ==========
Item                       Content                                         Size
=========================  ==============================================  ==========
A                          routed cells 4,457 um2 and taps at 58%           7,970 um2
west strip                 core margin 0.54, corner pins ``core_clk`` and  6.48 um
                           ``core_rst_n``, 3 um corner avoidance, lane
                           0's 27 seed pins at 0.096 um
channel                    two 1.08 um tap halos, seed pins, seed stage     6.48 um
east margin                core margin                                     0.54 um
s                          6.48 + 3 x 6.48 + 0.54                          26.46 um
band                       SRAM 42.0 um and logic strip 5.4 um, in rows    47.52 um
port strip                 14 rows of port buffers and the core margin     4.32 um
north margin               core margin                                     0.54 um
b                          47.52 + 4.32 + 0.54                             52.38 um
=========================  ==============================================  ==========

The die area is then (4 w + s) (A / w + b) = 4 A + s b + 4 b w + s A / w. It
falls as the partitions get narrower and taller down to w = (s A / 4 b)^1/2 =
31.7 um. The narrowest partition that upright SRAMs allow holds its SRAM pair
(2 x 16.72 um and their 2.16 um halos, 37.8 um) and its 428 north pins at two
M5 tracks (41 um), so w is at least about 43 um. The smallest outline that
upright SRAMs allow is therefore about 198.5 x 237.7 um (47,200 um2), with
partitions of 43 x 185 um and an aspect ratio of 0.84. Such partitions have
their deskew and reference pins 185 um from their lane inputs.

The partition is instead made as wide as the die-area goal allows, less 200
um2 for the snapping of rows and sites, which keeps the outline as near 5:1 as
the goal permits. That is the wider root of (4 w + s) (A / w + b) = 54,000
um2, w = 87.86 um, so the partition is 87.86 x 90.72 um and the die 377.89 x
143.10 um (54,076 um2, aspect ratio 2.64). A die of 5:1 with upright SRAMs and
partitions of this area would need w of about 126 um and 61,900 um2. The goal
is therefore met at the cost of the aspect ratio, which stays listed as a
miss, as does the top utilization (40.3%), because the band's 42 um of SRAM
height spans the die while the SRAMs take 5,618 um2 of it.

The strips were sized from what they hold and judged at global route. A port
strip of 2.16 um overflowed there, with up to 41 lane-input wires on 25 tracks
beside the channels, and 4.32 um routed. With channels of 4.32 um, lane 1's
seed stage was strung along its channel and its ``seed1_ready`` paths ended
+12.3 ps at SS at sign-off, below the top's +13.5 ps of release 1.0, so the
channels are 6.48 um.

The outline of run r09 is listed below against release 1.0 (run r08).

=========================  ===================  ===================
Item                       Run r08              Run r09
=========================  ===================  ===================
partition outline          113.51 x 73.44 um    87.86 x 90.72 um
partition die area         8,336 um2            7,970 um2
partition utilization      58.4% after routing  58.4% after routing
west strip                 10.0 um              6.48 um
channels                   9.61 to 10.04 um     6.48 um
port strip with margin     4.32 um              4.32 um
core margins               2.16 um              0.54 um
band                       47.52 um             47.52 um
die                        496.21 x 127.44 um   377.89 x 143.10 um
die area                   63,237 um2           54,076 um2
aspect ratio               3.89                 2.64
top utilization            35.5% after routing  40.3% after routing
=========================  ===================  ===================

5.8 Spare cells
---------------

From release 1.3 every level holds spare cells, so that a later change of
function can be made in metal and vias only, on base layers that stay as
released. The spares stand in clusters spread over the logic of each clock
domain. A cluster contains the cells below, 18 in all and 2.76 um2, all in
LVT.

=====  =======================  =====  ========================================
Kind   Cell                     Count  Use
=====  =======================  =====  ========================================
dff    ``SDFHx1_ASAP7_75t_L``   4      new registers, clocked and in the chain
nand2  ``NAND2x1_ASAP7_75t_L``  2      logic
nor2   ``NOR2x1_ASAP7_75t_L``   2      logic
inv    ``INVx2_ASAP7_75t_L``    2      logic, multiplexer select
buf    ``BUFx4_ASAP7_75t_L``    2      long new nets
ao22   ``AO22x1_ASAP7_75t_L``   2      multiplexer with an inverter, AND-OR
oa21   ``OA21x2_ASAP7_75t_L``   1      OR-AND, hold and set terms
xor2   ``XOR2x1_ASAP7_75t_L``   1      toggles and compares
tielo  ``TIELOx1_ASAP7_75t_L``  1      ties every input of the cluster low
tiehi  ``TIEHIx1_ASAP7_75t_L``  1      a constant 1 for the change, output open
=====  =======================  =====  ========================================

The kit has no two-input multiplexer, so an AO22 with an inverter stands in for
one. The largest change planned is the run abort of release 1.4, about five
registers and 20 to 40 gates at the top. Two clusters of its domain hold that
much, and every domain of every level has two clusters at least.

The number of clusters is one percent of the cell area at global placement,
divided by the cluster's area and shared among the domains by their
flip-flops, with two at least in each domain. The centres are chosen on the
flip-flops of the domain after global placement, by farthest-point seeding
and then twelve Lloyd steps, so that they follow the density of the logic
while no part of it is left far from a cluster. Each centre is then moved onto
its nearest flip-flop, because a centre between two groups of logic can fall
on a macro. The cells of a cluster are laid in two rows about its centre,
legalized with the logic and fixed after detailed placement. The reach of a
domain is the Manhattan distance from each of its flip-flops to the nearest
cluster of the domain.

The table below gives the spares of run r11.

==================  =========  ==========  ========  ======  ===========  ============
Level               Domain     Flip-flops  Clusters  Cells   Mean reach   Worst reach
==================  =========  ==========  ========  ======  ===========  ============
tdr_lane            core_clk   4,677       11        198     11.0 um      31.5 um
tdr_lane            rx_clk     2,042       5         90      9.8 um       22.0 um
sigtuna_tdr         core_clk   4,106       10        180     19.0 um      67.4 um
sigtuna_tdr         ring_clk   215         2         36      8.7 um       26.1 um
tdr_lane_ram16      core_clk   4,677       11        198     11.7 um      32.0 um
tdr_lane_ram16      rx_clk     2,042       5         90      10.1 um      21.3 um
sigtuna_tdr_ram16   core_clk   4,114       10        180     21.2 um      68.9 um
sigtuna_tdr_ram16   ring_clk   215         2         36      6.7 um       13.4 um
==================  =========  ==========  ========  ======  ===========  ============

Each partition holds 288 spare cells (44.1 um2, 1.00% of its cell area at
global placement) and each top 216 (33.1 um2, 1.20% and 1.15%, because the
ring domain takes its two clusters with 215 flip-flops). At the top eight of the ten core
clusters lie along the band above the partitions, among the central units
and the accumulators, and two in the channels between the partitions, at the
seed stages. The two ring clusters stand among the ring's registers, which
the placer keeps near the centre of the band (x of about 98 and 155 um). The worst reach at the
top, about 68 um, is that of the band's ends.

A spare flip-flop has its clock pin on the clock net of its domain before the
clock tree is built, so that the tree clocks it from an ungated branch, and it
is stitched into its domain's chain with the other flip-flops. Its data input
is tied low. Using one therefore adds no clock sink and breaks no chain. Every
input of a spare gate is tied low by the cluster's TIELO cell, and every
output is open. Spare gates, tie cells and tie nets are kept from repair from
the start. Spare flip-flops are kept from repair too, but are let go while
the chains are stitched, the clock trees built and design rules repaired,
because the router refuses to reconnect a kept cell. Left free through setup
repair, every one of them was swapped to RVT. The spares count in
utilization and in the SLVT share.

The spare check (``scripts/spare_check.tcl``) reads a level's layout and
counts its spares by domain and kind against the clusters that
``scripts/spare_clusters.tsv`` lists. It fails on a missing or resized spare,
one that is not fixed, a spare flip-flop that is unclocked, clocked behind a
clock gate or off its domain's chain, a spare gate input that is not tied low
and a spare output that is connected. Spares that a metal change has taken
into use are named to it, and keep only their cell, place, clock and chain.
CI damages the placed partition in seven ways, once each, and the check must
fail with the fault's own message.

5.9 Metal-only change of release 1.4
------------------------------------

Release 1.4 makes the run abort of section 3.12 on release 1.3's top without
changing its base layers: no cell is added, moved, resized or removed, the
fillers stay, and only wires and vias change. The partitions are release
1.3's. The start is release 1.3's top, rebuilt by the release 1.4 commit from
committed files (level ``sigtuna_tdr_base``: release 1.3's four changed RTL
files in ``rtl/release_1_3`` and release 1.3's constraints), so that the
change is proved against the released layout and not a copy of it. In run r13
that rebuild gave the same final DEF as release 1.3's release run.

The stage ``flow/eco_abort_sigtuna_tdr.tcl`` writes the RTL change of
section 3.12 against the start's own nets. It names each existing net that it reads
together with the driver that the net must have, and fails on a start that
differs. It takes three spare flip-flops and 24 spare gates: the ring-side
held bit ``cmd_abort`` beside ``cmd_start``, the abort pulse beside
``run_request`` and the ABORTED register of the run control, and gates for
their next states, the run control's two state bits, the RUNS increment,
``dcv_start``, ``ctl_first`` and the ABORTED bit of the status snapshot.
Every function is written from the start's registers and next-state nets
exactly, in every state and not only in the states that a run reaches,
because the equivalence checks compare each register's next state from
matching states. Each spare is the nearest free one of its kind to the
register that it serves, a flip-flop from a cluster of its own clock domain
and a gate from any cluster. Inverters may be taken from XOR2, NAND2 or NOR2
spares with one input tied, and two-input ANDs from AO22 or OA21 spares. The
tie-high cell of a cluster gets its first net where a gate needs a 1, which
three clusters' tie-high cells do. The spare check takes the 30 spares that
the stage lists as used (``reports/eco_abort_used.txt``) as wired. Six
input pins of the start move to the new nets: the D inputs of both state
bits, ``dcv_start``, ``ctl_first`` and ``status_data[2]``, and the input of
the buffer that drives the RUNS increment enable. ``status_q[2]`` on the ring
side already took ``status_data[2]`` over the status crossing. The nets whose
pins change lose their wires and are routed again, with the router's
incremental global and detailed route. The stage fails on any setup, hold,
slew or capacitance miss, because it may add no cell to repair one.

The spares of run r13 are listed below (``reports/eco_abort_spares.tsv``).

=============  ==========================  =========================  ===========
Function       Spares                      Cluster                    Distance
=============  ==========================  =========================  ===========
``cmd_abort``  ``dff_3``                   ``spare_ring_clk_00``      3.9 um
abort pulse    ``dff_3``                   ``spare_core_clk_09``      10.8 um
ABORTED        ``dff_2``                   ``spare_core_clk_09``      13.5 um
gates          10 of 12                    ``spare_ring_clk_00``      4 to 15 um
gates          9 of 12                     ``spare_core_clk_09``      12 to 15 um
gates          5 of 12                     ``spare_core_clk_00``      7 to 38 um
=============  ==========================  =========================  ===========

The ring cluster 00 stands beside the ring's command registers and the run
control, so six of its gates serve core-clock logic (gates have no clock) and
only its two buffers stay free.
The clusters farther off (75 um and more) were tried in a first version that
took them, and left three slew violations up to 563 ps against 320; the
logic was rewritten from more of the start's nets until the nearest three
clusters held it.

The changed top has its own constraints in both modes, which hold the
spare ``cmd_abort`` flip-flop with ``cmd_start`` in the command crossing, and
its own crossing entry; release 1.3's constraints stay as they are, because a
name that matches nothing there is an error. ``scripts/release_1_4_sdc.sh``
writes both copies from release 1.3's constraints: with the RTL's name
``u_ring.cmd_abort``, for synthesis of the new RTL and (through
``scripts/ram16_sdc.sh``) the derivative, and with the spare's name for the
changed top. The stage fails if the spare that it takes is not the one that
the constraints name. The abort pulse and ABORTED stay within ``core_clk``,
and ``status_data[2]`` was a held register of the status crossing already.

Sign-off of the changed top holds ``[frozen]`` against the start (ports, pins,
outline, clock tree and base layers), proves the final netlist equal to the
new RTL's synthesized netlist (equiv) and to the RTL (rtl), and runs the new
testbench on it (gatesim). The ram16 derivative takes the new RTL through its
whole flow, with spares, and its own constraints name ``u_ring.cmd_abort``.

6 Clock distribution
====================

The clock targets are listed below.

==============  ===============================  ===========================  ====================================
Clock           Insertion delay                  Skew                         Tree
==============  ===============================  ===========================  ====================================
``core_clk``    600 ps, corner pin to any sink   100 ps across the hierarchy  trunk and balanced tree at the top
``rx_clkK``     350 ps                           80 ps                        local at the partition's south edge
``ring_clk``    no limit                         no limit                     local at the west end
==============  ===============================  ===========================  ====================================

``core_clk`` enters at the southwest corner. The trunk runs north through the
west strip to the band (about 67 um) and east along the band to the central
distribution point above the middle channel, at x = 227 um (about 227 um more).
From there a balanced tree of placed buffers, on M6 and M7 with a non-default
rule, branches once at x = 116 and 338 um and again to a tap above each
partition centre, 166.5 um from the central point on each branch. Each tap
feeds its partition's clock pin 5 um below and the top's leaf trees of that
lane. The farthest partition clock pin is about 466 um of trunk and tree from
the corner pin, 456 um Manhattan.

The insertion delay is planned as about 350 ps for the top's trunk and tree to
the partition pins and about 200 ps inside the partition, which leaves 50 ps.
The partition's internal latency is taken from its timing view, and the top's
leaf trees are built to match it. Top and partition sinks then meet the skew
limit together. Every top sink is fed from the balanced tree, including the
reset synchronizer beside the corner pin and the ring's core side at the west
end. No sink then sees a shorter path than the partitions.

Each SRAM's clock pin is driven by its clock gate (section 7.1), which the
clock-tree stage hangs beside the top's leaf buffer nearest the pin, fed from
that leaf's parent, so that the SRAMs land with the registers of that leaf.
The SRAM clock pins and the registers of both levels are held to the skew
limit together.

Each ``rx_clk`` enters at the centre of its partition's south edge and feeds a
compact tree for the input registers, the buffer slots and the write pointer.
Its insertion delay counts against the lane inputs' hold (section 8.1), which
the partition's hold repair closes.

Port budgets count from the mean clock arrival at the port registers, so
insertion delay does not take from them, while the wire from a register to its
pin does. Port registers are placed beside their pins, and their clock arrivals
stay within 5% of the period or 30 ps of the mean arrival. Insertion delay,
skew and the arrival at port registers are reported for each clock at both
corners.

7 Power
=======

The power grid is listed below by layer.

==========  =========================================  ==================================================
Layer       Partition                                  Top
==========  =========================================  ==================================================
M1          rails in every row                         rails in every row
M2          follow-pins in every row                   follow-pins in every row
M5, M6      straps, supply pins on M6                  straps over the strip and the SRAM row, M5 over
                                                       the SRAMs' M4 stripes
M7          not used                                   signals, and two straps of 0.6 um every 10.8 um
                                                       per rail that join M6 to M8
M8, M9      not used                                   mesh over the whole die, 2.0 um on M8 and 4.0 um
                                                       on M9 every 10.8 um per rail, fed every 21.6 um
                                                       on M9
==========  =========================================  ==================================================

Signals are routed on M2 to M6 in the partitions and on M2 to M7 at the top, within the specification's M1 to M6 and M1 to M7.
The static IR drop limit of 2% per rail is shared between the levels, because
their drops add. A partition may drop 0.5% from its M6 supply pins to any cell,
and the top 1.5% from the bumps to the partition pins, the top cells and the
SRAMs. Each SRAM is taken at 1.5 mW, 12 mW for the eight.

The planned grid had M7 kept for signals and a sparse mesh above it. Fed from
pads 43.2 um apart, with each partition drawing its own 21.6 mW, it dropped
1.9% on VDD and 2.1% on VSS over the partitions, mostly along the thin M9
straps and the M7 straps that join the mesh to the partitions' M6 pins. The
widths and the feed pitch above are those of run r06. On the outline of run
r08 the top drops 1.01% on VDD and 1.13% on VSS and the partition 0.39%, 1.52%
in all. The chip's grid must feed the M9 straps every 21.6 um along each rail. M7 straps may be no
wider than 0.64 um, by the kit's deck.

7.1 Memory clock gates
----------------------

From release 1.5 each profile memory's macro, and each half of it in the
ram16 derivative, is clocked through a clock gate of its own, a
``tdr_clock_gate`` in ``tdr_sram_256x64`` with its test enable on
``scan_en``. The gate is enabled in exactly the cycles in which that macro's
chip enable is high (each half's own enable in the derivative). The macro
then sees a rising edge only with an access. In the other cycles it samples
nothing and holds its read data, as it does with chip enable low, so read
data, write data and every cycle without an access behave at the wrapper's
ports as before. The derivative's half-select register stays on the free
clock. Up to release 1.4 every macro was clocked in every cycle, although the
accumulator accesses it a few tens of cycles in each window of 1,024, and its
clock pin drew 2.86 mW (1.345 pJ an edge in the macro's view).

In the layout the gate stands where each macro's own clock buffer stood up to
release 1.4 (section 6): the clock-tree stage takes the gate off the tree,
builds the trees, and then hangs the gate beside the leaf buffer nearest the
macro's clock pin, fed from that leaf's parent, as an ICGx5 (LVT) that
drives the long wire to the macro. A gate inside the wrapper at the macro
would have stood at the pin end of that wire, where a cell brought the macro
clock 102 ps after the earliest register (run r07). Through global placement
each gate is held beside its macro's clock pin, so that the chip enable's net
ends where the macro's own pin ended up to release 1.4; left free, the gates
and their enable logic drew the second lane's accumulator east of its SRAM
pair, and global routing failed at that cut (848 nets against 781 tracks).

The clock-gating check at each gate is timed in both modes by the cell's own
setup and hold arcs. The SRAM clock pins keep the 600 ps insertion limit, and
they are held to the core clock's 100 ps skew limit together with the
registers of both levels (section 6).

7.2 Clock gates for power
-------------------------

Release 1.5 clocks register groups that hold in most cycles of a sweep
through gates of their own enable, each a ``tdr_clock_gate`` with its test
enable on ``scan_en``, as listed below. A register behind a gate loads only
in the cycles of its enable; each group's enable covers every cycle in which
the group's value is later read, so the function at the ports is release
1.4's.

================================  =========  ============================  ==========================================
Registers                         Level      Enable                        Held
================================  =========  ============================  ==========================================
aggressor error delay             partition  word valid and the word's     through self runs, whose counted words
(``aggr_err``, 480)                          aggressor tag                 never read it; an aggressor run's first
                                                                           counted word follows 18 warm-up words of
                                                                           that run, which fill it
lag pipeline: stage 1             partition  word valid, valid[1],         in the cycles in which the lockstep read
(``span_q``, ``single_q``,                   valid[2]                      takes no word, about one in 17 during a
``triple_q``, ``err_part_q``),                                               sweep, so that nothing moves through the
group sums, three times the                                                products and adder trees
error sum, word sums (1,522)
accumulator update                top        ``active_q`` of each lane     outside the read-modify-write of each
(``old_q``, ``sum_*_q``,                                                   window's end, a few tens of cycles in
``use_*_q``, ``wdata_q``, 4 x                                              1,024
218)
seed queue entries (4 x 3 x       top        the push that writes the      between pushes, a few in each run
25)                                          entry
deconvolution registers           top        working state or start        from the end of one search to the start
without a reset (about 330)                                                of the next, so in every sweep
divider data registers (101)      top        start or busy                 outside a division
================================  =========  ============================  ==========================================

A clock gate whose enable is stuck at 1 changes only power, so no functional
test can catch it (section 10).

8 Timing budgets
================

8.1 Lane interface timing
-------------------------

The receiver launches each lane word on ``rx_clkK`` as that clock reaches the
block's south edge, so a word may change 40 ps after an edge at the ``rx_clkK``
pin, and the next word is valid 450 ps after it. The two limits count from
different references, each the stricter one for its check, as listed below.

=========  ==============  ========================================================
Check      Limit           Counted from
=========  ==============  ========================================================
hold       40 ps minimum   the ``rx_clkK`` pin (``rx_clk`` at the partition), so
                           the block's own rx insertion delay counts against it
setup      450 ps maximum  the mean arrival of the clock at the lane input
                           registers, so insertion delay does not take from it
=========  ==============  ========================================================

Both levels' constraints, in both modes, and the flat timing across the
hierarchy state the lane inputs so. The partition's input registers sample
about 150 ps after the edge at its pin at SS (149.6 ps mean ``rx_clk``
insertion, run r07), so that delay, less the 40 ps, is added on every lane
input. The inputs have 0.49 ns of setup room for it. The partition's timing
view then carries the hold requirement to the top, and chip integration times
the lane inputs from the pins on that view.

The clock-tree stage of the partition pads each lane input with delay cells
ahead of hold repair, to an estimated hold slack at FF of 12 ps at the pin:
HB4 cells (about 44 ps each at FF with their load) for the whole multiples of
44 ps below that target, and one HB1, HB2, HB3 or HB4 cell (about 16, 24, 32
or 44 ps) for the rest, so that each input's estimated slack lands within
about 8 ps above the target. Hold repair then pads any input that still
misses its 10 ps margin. Up to release 1.4 each input took whole HB4 cells,
ceil((10 ps - slack) / 44 ps) of them, so a few picoseconds of estimate moved
a whole cell: ``lane_err[1]`` got one in release 1.3 against two in release
1.2, and its hold at the top's pin at FF fell from +33.8 to +22.4 ps with no
change of design. The padding of each input is written to the partition's
report ``lane_input_delay.rpt``.

8.2 Top ports
-------------

The port budgets are listed below. Each budget counts from the mean clock
arrival at the port registers, but the lane inputs' minimum counts from the
``rx_clkK`` pin (section 8.1). The last column gives what is left inside the
block after the setup uncertainty.

==============================================  ============  ========================  ============================
Ports                                           Clock         Budget                    Left inside
==============================================  ============  ========================  ============================
``laneK_*``                                     ``rx_clkK``   valid 40 ps min after     0.9997 - 0.450 - 0.030
                                                              the pin's edge and        = 0.520 ns to the register
                                                              450 ps max after clock
``seedK_valid``, ``seedK_lag``, ``seedK_coef``  ``core_clk``  480 ps                    0.941 - 0.480 - 0.030
                                                                                        = 0.431 ns from the register
``seedK_ready``                                 ``core_clk``  480 ps                    0.431 ns to the seed stage
``ring_in``, ``ring_out``                       ``ring_clk``  4.5 ns                    10 - 4.5 - 0.3 = 5.2 ns
==============================================  ============  ========================  ============================

The seed output registers sit beside their pins, where clock-to-output and a
few micrometres of wire fit in the 0.431 ns.

8.3 Partition ports
-------------------

The partition's constraints split the core cycle of 0.941 ns between the
partition and the top as listed below. The times count from the mean arrival
of ``core_clk`` at the partition's registers, and the setup uncertainty of
30 ps comes out of the inside share.

==================================================  ==================  ==================
Ports                                               Outside             Inside
==================================================  ==================  ==================
``dsk_avail``, ``dsk_flit`` out                     0.659 ns (70%)      0.282 ns (30%)
``dsk_pop`` in                                      0.659 ns (70%)      0.282 ns (30%)
registered core ports, ``dsk_flush`` included       0.627 ns (2/3)      0.314 ns (1/3)
``core_rst`` in                                     0.314 ns (1/3)      0.627 ns (2/3)
==================================================  ==================  ==================

The head status and the pop form the one combinational loop across the
boundary. The status leaves the partition by 0.282 ns, the top combines the
four lanes over the band in the next 0.377 ns (40%), and the pop arrives at
0.659 ns. The loop is also timed flat across the hierarchy. The core reset
takes two thirds inside for its fanout to every core register and to the
rx-side synchronizer. The lane inputs are constrained as in section 8.1, and
the top times the wire from its die pin to the partition pin through the
partition's timing view.

8.4 Crossings
-------------

Each crossing between clock domains is bounded by a maximum delay of 0.70 ns
that ignores clock latency, and has no hold check. The crossings are the Gray
write pointer of each lane, the slot data to the read register, the lane reset
carried into the core, the core reset carried into each lane, the ring's and
the core's held data and toggles, and the carried ring and core resets. Every
bit of a Gray bus arrives within 700 ps of its launch, and the bits of one bus
arrive within 200 ps of each other. Both figures are reported for each Gray bus
at both corners.

8.5 Derates and cells
---------------------

Setup and hold are checked with 5% OCV derates, early and late, on cells and
nets. The SRAM has a typical view only, with a clock-to-output of 0.218 ns.
Sign-off derates it by 10%, to 0.24 ns, but the kit's cells are about 1.4 times
slower at SS than at typical, so SRAM read paths are planned with 0.32 ns. A
read path then has 0.941 - 0.030 - 0.32 = 0.59 ns for its wire and setup, and
the register that takes the data sits in the strip directly below the SRAM.

SLVT cells may make up at most 32% of the cells of each level.

9 Scan
======

No scan chain mixes clock domains, so no lockup latches are needed. A partition
has a core chain and an rx chain, and the top adds a core chain and a ring
chain, ten chains in all. They are numbered as in the interface document,
section 3. Scan flip-flops replace the ordinary ones after the floorplan, and
the chains are stitched by location after global placement. Wide register banks
with a load enable are clock-gated through ``tdr_clock_gate``, whose test
enable is ``scan_en``, and gated registers shift in the shift mode. The reset
synchronizers stay out of the chains, because their flip-flops have an
asynchronous reset, and the reset inputs are held high during shift. Until scan
insertion the scan ports are declared in the RTL and ``scan_out`` is driven to
0.

10 Verification
===============

The self-checking testbench runs the whole design against the reference model
in twelve runs, each selected by ``+test=NAME``. Sign-off runs them on the RTL,
on the netlists of both levels and in its coverage build, and draws mutants of
the RTL (the draws "all" and "control", 30 and 20 mutants at each level). The
``core_reset`` run also serves a stream in which each lane's profile entries
lie below those of the lane served before it, one lane's profile being zero,
and serves it again as the first run after a core reset, comparing each
lane's seeds in order with the model. It then lets ``core_rst_n`` fall six
times over four waiting seeds a lane, 2 ps after and 2 ps before a core edge
and at random points, and samples every ``seedK_valid`` three core periods
after the fall. The figures of run r07 are listed below.

===========  ==============  ================  ==================
Level        Lines covered   Mutants, all      Mutants, control
===========  ==============  ================  ==================
partition    100%            30 of 30          17 of 20
top          99.7%           27 of 30          18 of 20
===========  ==============  ================  ==================

The mutants that survived the sign-off mutation check of both levels are
listed below, each with the run that now catches it or the reason that no test
against this specification can. Line numbers are those of the RTL at commit
5520854.

.. list-table::
   :header-rows: 1
   :widths: 8 7 5 30 50

   * - Level
     - Draw
     - No.
     - Mutant
     - Outcome
   * - partition
     - all
     - 3
     - ``rtl/tdr_lane.sv:80: core_rst_rx stuck at 0 in 'lane_rst | core_rst_rx',
       in the logic of u_buffer.rx_down``
     - Caught by ``+test=markers``. The core reset no longer holds the write
       side, so a lane goes on writing through it. The run lets
       ``core_rst_n`` rise 4.5 core periods before the last core edge ahead
       of lane 0's capture of a flit marker. That edge is the fifth after the
       rise, at which the partitions' ``core_rst`` falls, so the marker comes
       at the first of the two lane edges that the rx side still ignores
       (sections 4.1 and 4.5). START follows at once and reaches the core before the
       next marker, 106 words later. Window 0 of lane 0 is found in a stream
       that does not repeat within the search, and it must start at least 18
       lockstep words after the next marker. With the mutant it starts 36
       words before that, because alignment used the ignored marker.
   * - partition
     - control
     - 90
     - ``rtl/tdr_reset_sync.sv:25: u_lane_reset.sync_n stuck at 1 in '~sync_n',
       in the logic of u_lane_reset.rst``
     - Caught by ``+test=markers``. The lane reset no longer reaches
       ``rx_down`` (``tdr_lane.sv:80``), so a lane in reset goes on writing
       words while its core side still follows the reset. Lane 0 is held in
       reset across START and released so that a marker comes at the second
       lane edge after ``rx_rst_n0`` rises, which the lane must ignore
       (section 4.5). The marker chosen is captured 10 to 45 ps before a core
       edge, where a word written at the next lane edge comes after the
       pointer sample of the flush that follows. Window 0 must start at least
       18 lockstep words after the next marker. With the mutant it starts 105
       words before that. The same step also requires ALIGNED at 0 and BUSY at 1
       while lane 0 is held in reset (the interface document, section 6.1).
   * - partition
     - control
     - 92
     - ``rtl/tdr_reset_sync.sv:15: u_lane_reset_core.meta_n is never reset``
     - Not caught. The difference lies within what the specification leaves
       open. The core-side copy of a lane reset is released on the first
       core edge after ``lane_rst`` falls instead of the second
       (``tdr_lane.sv:83-91``). The write pointer is zero through the reset
       and first moves at the second rx edge after ``lane_rst`` falls, 2.0 ns
       later, while the first core edge comes within 0.94 ns. The read side
       therefore still leaves reset on an empty buffer with both pointers at
       zero and reads no torn pointer. The only change is that ``dsk_down``
       falls, and the deskew controller flushes for the last time, one core
       cycle earlier (``tdr_deskew.sv:110-114``). That flush can leave in
       another lane a word written in the cycle between the two pointer
       samples, and realignment may then lock one flit earlier when a flit
       marker falls on that word. The specification fixes neither the cycle
       of the flush nor the flit that realignment uses (section 3.5 and the
       interface document, section 6.1), so a test that checks against it
       passes with either.
   * - partition
     - control
     - 102
     - ``rtl/tdr_elastic_buffer.sv:161: '~core_down' stuck at 1, in the logic
       of u_buffer.head_avail``
     - Equivalent at the top. ``dsk_avail`` and ``dsk_flit`` can be 1 while
       ``dsk_down`` is 1, until the reset of the write pointer has crossed
       the synchronizer. The read pointer, the marker register and
       ``dsk_ovf`` are still held by ``core_down`` first
       (``tdr_elastic_buffer.sv:181, 197, 233``). The deskew controller
       counts ``dsk_down`` as a fault (``tdr_deskew.sv:50``). In the first
       cycle of ``dsk_down`` it goes from lock or alignment to flush (lines
       116 and 123), and in flush it pops nothing (line 61) until every
       ``dsk_down`` is 0. A pop that the extra ``dsk_avail`` allows in that
       first cycle has ``word_good`` at 0 (line 65), so ``ctl_word`` is 0 and
       neither the decision history nor a window takes the word
       (``tdr_sweep.sv:125``, ``tdr_correlator.sv:54-63``). The flush then
       loads every read pointer from its synchronized write pointer, whatever
       it held (``tdr_elastic_buffer.sv:200-202``). The difference stays on
       the partition's own ports, which the testbench reaches only through
       the top.
   * - partition
     - control
     - 103
     - ``rtl/tdr_elastic_buffer.sv:163: u_buffer.head_avail stuck at 1 in 'pop
       & head_avail', in the logic of u_buffer.take``
     - Equivalent at the top. The deskew controller drives the pop of each
       lane as lock and all four ``dsk_avail``, or alignment and that lane's
       ``dsk_avail`` and not its ``dsk_flit`` (``tdr_deskew.sv:61``). Both
       terms hold the lane's own ``dsk_avail``, so ``dsk_pop`` is never 1
       while ``dsk_avail`` is 0, and ``pop & head_avail`` equals ``pop``. The
       ignored pop of the interface document, section 4.1, can only be
       driven at the partition's own ports.
   * - partition
     - control
     - 104
     - ``rtl/tdr_reset_sync.sv:15: u_lane_reset.meta_n is never reset``
     - Caught by ``+test=markers``, in the lane reset step of mutant 90. The
       rx side of the lane leaves reset on the first rx edge after
       ``rx_rst_nK`` rises instead of the second, so the word at the second
       edge is written, which section 4.5 says is ignored. The whole core
       side follows one lane edge early, so the marked word outlives the
       flush at any phase. Window 0 starts 105 words before the next marker
       allows.
   * - top
     - all
     - 4
     - ``rtl/tdr_sweep.sv:140: u_profile_acc.g_lane[0].u_acc_lane.rst stuck at
       0 as the condition of 'if (rst) begin', in the logic of
       u_sweep.word_count_q``
     - Equivalent. The net is the core reset, and only ``word_count_q`` loses
       it, so the count can outlast a core reset. ``word_count_q`` is read
       only through ``at_first`` and ``at_last`` (``tdr_sweep.sv:106-107``),
       which act only in COUNT (lines 104, 126-127 and 164-186). The reset
       puts ``state_q`` in IDLE (line 141), and COUNT is entered only from
       IDLE on ``run_request``, which clears ``word_count_q`` at the same edge
       (lines 155-157). The value kept across the reset is therefore
       overwritten before it is read.
   * - top
     - all
     - 11
     - ``rtl/tdr_ring_core.sv:199: u_ring_core.prof_flight_q stuck at 1 in
       'prof_flight_q & prof_done', in the logic of u_ring_core.respond``
     - Equivalent for every ring reset of one core cycle or more, which
       includes all that the interface allows. ``respond`` becomes
       ``prof_done & ~ring_rst``. ``prof_done`` comes two cycles after a grant
       (``tdr_profile_acc.sv:113-118, 131``), and the grant sets
       ``prof_flight_q`` at the next edge (``tdr_ring_core.sv:182-183``).
       Only one request is in the core at a time, because the ring refuses
       PROF_REQ while a read is pending (``tdr_ring.sv:146``) and a request
       after a reset comes at least one frame (70 ns) later. ``prof_flight_q``
       can therefore be 0 at a ``prof_done`` only if a reset cleared it after
       the grant. A core reset also empties ``ring_pending_q``
       (``tdr_profile_acc.sv:114-115``), so ``prof_done`` is 0 as well. The
       carried ring reset holds ``ring_rst``, which masks ``respond``, from
       ``ring_rst_n`` falling to the second core edge after it rises. To
       clear ``prof_flight_q`` after the grant and be gone by the
       ``prof_done`` two edges later, ``ring_rst_n`` would have to fall and
       rise within one core cycle (0.94 ns), against the minimum of 40 ns in
       the interface document, section 7.
   * - top
     - all
     - 23
     - ``rtl/tdr_sweep.sv:155: the case match for 'if (run_request) begin'
       stuck at 1, in the logic of u_sweep.word_count_q``
     - Equivalent. The COUNT arm keeps its priority in the mutated logic, and
       the stuck match adds the IDLE arm's update of ``word_count_q`` in DRAIN
       and DECONV, where a ``run_request`` (START while BUSY) clears it. The
       only way into DRAIN clears ``word_count_q`` at the same edge
       (``tdr_sweep.sv:171-178``), and DRAIN and DECONV leave it unchanged,
       so it is already zero whenever the extra clear acts.
   * - top
     - control
     - 93
     - ``rtl/tdr_ring.sv:144: 'addr_q <= ADDR_MAIN_AMP' stuck at 1, in the logic
       of u_ring.config_write``
     - Equivalent. Every write taken to an address above 0x05 (STATUS,
       STATUS_CLR, PROF_REQ, PROF_DATA, PROF_STAT and unused addresses) also
       sends the configuration set to the core (``tdr_ring.sv:144, 247-260``),
       with START at 0, because START needs address CTRL (line 258). The
       core's copy is read only when a run starts (``tdr_sweep.sv:223-231``,
       ``tdr_deconv.sv:79-82``). A run starts only on a CTRL write with START
       at 1, which carries the whole set in the same command
       (``tdr_ring_core.sv:91-107``), so at every run start the copy equals
       the ring's registers at that write in both versions. The extra sends
       change the copy only between runs, nothing else reads it (STATUS holds
       no configuration), and frames at least 70 ns apart keep an extra
       toggle clear of any other.
   * - top
     - control
     - 109
     - ``rtl/tdr_ring_core.sv:174: bit 0 of a constant inverted in 'if (rst ||
       ring_rst) begin', in the logic of u_ring_core.prof_flight_q``
     - Equivalent for every ring reset of one core cycle or more, as mutant
       11. A core or ring reset sets ``prof_flight_q`` to 1 instead of 0
       (``tdr_ring_core.sv:174-176``). ``respond`` also needs ``prof_done``
       (line 199), which comes only two cycles after a grant, and every grant
       sets ``prof_flight_q`` at the next edge in both versions. A core reset
       empties ``ring_pending_q`` from its second cycle on
       (``tdr_profile_acc.sv:114-115``), and in its first cycle
       ``prof_flight_q`` still holds the value from before, because
       ``core_rst`` is a register (``sigtuna_tdr.sv:98``). A ring reset of
       one core cycle or more masks ``respond`` until the ``prof_done`` of
       any grant made before it has passed. The 1 is therefore replaced at
       the next grant before any ``prof_done`` can read it.

With release 1.4's RTL and testbench, the release run of release 1.4 (run
r15) gives the top 99.7% of lines, 99.4% of branches, 27 of 30 mutants of
the draw "all" and 19 of 20 of the draw "control"; the partition's RTL and
figures are unchanged. The draw follows the RTL, so a number can name
another mutant where the RTL changed: control mutant 109 is now
``rtl/tdr_ring.sv:257``, the condition of ``u_ring.cmd_abort`` stuck at 1,
caught by ``+test=pause``, and release 1.3's mutant 109 was not drawn. The
survivors are mutants 4, 11, 23 and 93 above, now at
``tdr_sweep.sv:142``, ``tdr_ring_core.sv:205``, ``tdr_sweep.sv:158`` and
``tdr_ring.sv:145``. Their reasons were read again against release 1.4's RTL
(the line numbers in the table stay those of commit 5520854). Those of
mutants 4, 11 and 93 hold as written; for mutant 93, an ABORT needs address
CTRL as START does (``tdr_ring.sv:261``), so the extra sends carry ABORT at
0. The reason of mutant 23 needs one change: an abort takes COUNT to DRAIN
(``tdr_sweep.sv:171-174``) without clearing ``word_count_q``, so the extra
clear can act on a count that is not zero. The mutant stays equivalent,
because ``word_count_q`` is read only through ``at_first`` and ``at_last``,
which act only in COUNT (lines 106-109, 128-129 and 175-196), and COUNT is
entered only from IDLE on ``run_request``, which clears ``word_count_q`` at
the same edge (lines 158-160). The derivative's top, with the same RTL,
drew the same four survivors in run r15, the second as number 12.

Release 1.5 adds clock gates (sections 7.1 and 7.2), and the draw, which
follows each expression's text, moved with them (run r16). The partition
gives 30 of 30 and 17 of 20; its survivors are the three above, now numbered
92, 103 and 104. The top's draw "all" now holds two mutants that change only
power, which no test of the ports can catch:

- 12, ``scan_en`` held at 1 at the test pin of lane 1's word-sum gate
  (``u_lane1.u_correlator.u_sum_gate.u_icg``): the word sums then load in
  every cycle, and since the group sums and the error sum they are made of
  hold in the cycles without a word, they load the same value again.
- 13, the divider staying busy after its division
  (``tdr_divider.sv:48``): its data registers then go on shifting until the
  next start, and the deconvolution reads the quotient only in the cycle of
  the done pulse, which still comes when the division ends.

Sign-off replaces such a mutant only where its proof finishes. In run
r16's first draws it did not try: its notes said that the prover could not
model the design, because the seed queues, each entry written by a process
of its own behind its gate, were read as four memories (``$mem_v2``). With
each entry a register of its own (section 7.2), the proof finishes: mutant
12 is set aside by sign-off's rule for a change seen only when a clock
gate's test pin rises, 13 is proved equivalent, and both are redrawn. The
derivative's top draws the same two and a third on its memory wrapper, 14
(``ce`` held at 1 in the high half's chip enable of ``u_ram_self1``), which
reads the high half in idle cycles whose data no register takes, and control
mutant 109 (``~select_hi`` held at 1 in the low half's write enable of
``u_ram_self3``); sign-off sets both aside as changes of a RAM's idle pins
or unused reads, and the ram16 comparison bench catches both at the
wrapper's pins (section 12.1). With the testbench alone, as at a release,
both tops then catch 27 of 30 of the draw "all" and 19 of 20 of "control"
(sign-off's ``--only mutants`` on the tops without the extra bench, run
r16; the release runs of releases 1.5 and 1.6, runs r17 and r19, gave the
same). The survivors are 4, 10 and 23 of "all" and 93 of "control", each
with its reason above (10 is the survivor of release 1.4's draw that was
numbered 11).

The checks of ``tests/power/gate_checks.sv``, bound to every clock gate cell
under the same testbench, fail where a gate passes an edge without its
enable or the block's ``scan_en``, or where the divider's gate stays open
for more than the 17 edges of a division; they failed as they must on the
design with every gate's test pin held at 1 and on the divider held busy
(``+test=stall``). Sign-off counts that bench, an extra bench of the same
testbench, for coverage and mutants outside a release; at a release the
testbench binds alone.

The ports of each level are checked apart from the testbench. The port check
(``make check-ports``, ``scripts/port_check.py``) elaborates the RTL of each of
the four levels and compares every port's name, direction and width with the
port table of the interface document, section 3 for the tops and section 4 for
the partitions, both ways. It needs no build, and CI runs it with its bad
inputs (``make bad-ports``), on each of which it must fail: the package with
one top scan chain too many, a copy of the document without the partition's
``dsk_pop`` row, one that gives ``seedK_ready`` as an output, and one whose top
port section has another title. No bench run can show a top scan chain too many
in the package. The testbench declares its signals from the same package as the
RTL, so both sides change together. An added scan input is read by nothing, and
an added ``scan_out`` bit is driven by nothing, which the two-state simulation
of sign-off's bench reads as 0, the value that every ``scan_out`` bit has
before scan insertion.

11 Estimates and measured figures
=================================

The placed cells of each level are listed below against the plan of section
1.2, counted by the project's cell count report on the layouts of release 1.0
(run r08) and of run r09. The classes follow the names that the flow's steps
give to the cells that they add.

==============  ==================  ==================  =========
Class           Partition r08, r09  Top r08, r09        Planned
==============  ==================  ==================  =========
logic           22,576   22,540     13,394   13,369
clock tree      215      304        284      257
timing repair   4,712    1,861      14,355   3,690
taps            1,076    1,165      5,047    5,253
port buffers    651      652        1,025    1,052
total           29,230   26,522     34,105   23,621     26,000 and 17,000
==============  ==================  ==================  =========

Altogether 129,709 cells are placed in run r09 (4 x 26,522 + 23,621) against
about 121,000. The repair cells of release 1.0 came from three causes that no
limit needed, each removed at its cause:

- The router cured nets that switching neighbours may throw, sharpening edges
  into and over the partitions (4,721 of the 5,502 nets that the top's repair
  on global routes buffered). No limit of this specification asks for it, and
  sign-off's electrical check reads Liberty's slew, capacitance and fanout
  limits only, so the cures are off.
- Scan chains stitched by location crossed clock leaves on half their shift
  paths (3,441 of 6,719 in the partition), and hold repair padded those
  (1,757 buffers, against 13 on the paths within a leaf). The chains are
  stitched again by clock leaf once the trees stand, which leaves 262 leaf
  crossings in the partition (3,609 by location) and 44 scan hold cells.
- The lane inputs' hold delay, which section 8.1 needs, took eight small
  buffers on each of the 226 inputs. The clock tree stage now places two HB4
  delay cells on each (451 cells) before hold repair, which adds 170 more.
  Hold repair pads only the ends that miss its 10 ps margin.

The top's remaining repair is setup repair of the band's long buses (2,033
rebuffer cells), hold repair on the paths into the partitions (1,168, of
which 571 serve partition inputs) and limit repair (286). Its taps include the
end caps of the rows beside every partition and SRAM.

The figures listed below still rest on estimates or assumptions.

- Every figure that rests on the SRAM's typical-only view, which has no GDS:
  the read timing planned with 0.32 ns, the SRAMs' power and the IR drop that
  includes it.
- The top's IR drop assumes supply feeds on its M9 straps every 21.6 um
  along each rail, which the chip's grid must provide.
- The top is timed on the partition's abstract and timing views. Flat timing
  across both levels checks it on both netlists.

12 The ram16 derivative
=======================

The derivative ``ram16`` builds the same design with each profile memory made
of two of the kit's 128 x 64 SRAMs (``fakeram7_128x64``, 16.72 x 21.6 um, the
same pin names, pin layer and timing view as ``fakeram_256x64``). The SRAM row
is then 21.6 um tall instead of 42 um, which lets the top reach the 5:1 outline
of section 5.1 within its die-area goal. The derivative has two levels of its
own, listed below. The released levels stay as they are.

=====================  ===============  =====================================  ====================================
Level                  Module           RTL                                    Limits
=====================  ===============  =====================================  ====================================
``tdr_lane_ram16``     ``tdr_lane``     the released partition RTL             as ``tdr_lane``
``sigtuna_tdr_ram16``  ``sigtuna_tdr``  the released RTL, with                 as ``sigtuna_tdr``, 16 SRAMs of
                                        ``rtl/ram16/tdr_sram_256x64.sv``       1.5 mW, die area 54,500 um2,
                                                                               aspect ratio 4.5 to 5.5
=====================  ===============  =====================================  ====================================

12.1 Memory of the ram16 derivative
-----------------------------------

The derivative's ``tdr_sram_256x64`` keeps the module name, ports, read
latency and read-first behaviour of the released wrapper, so no other RTL file
changes. Its two halves are listed below.

==========  ===============  =====================  ==========================
Instance    Words            Chip and write enable  Write data and address
==========  ===============  =====================  ==========================
``u_lo``    0 to 127         ``ce``, ``we`` with    ``wdata``, ``addr[6:0]``
                             ``addr[7]`` low
``u_hi``    128 to 255       ``ce``, ``we`` with    ``wdata``, ``addr[6:0]``
                             ``addr[7]`` high
==========  ===============  =====================  ==========================

The half-select register ``half_q`` is loaded with ``addr[7]`` on every access,
read or write, and steers ``rdata`` to the half that was accessed last. A half
that is not enabled holds its output, so an idle cycle gives the word of the
last access, as the one macro does, and a write cycle gives the old word at the
written address. ``half_q`` has no reset, like the macro's output, which is
unknown until the first access. It is an ordinary register on ``core_clk``,
which becomes a scan flip-flop with the others.

The wrapper adds an AND gate ahead of each half's ``ce_in`` and ``we_in`` and a
2:1 multiplexer after ``rd_out``. The read path from the SRAM clock is
therefore one multiplexer longer than in the released design, and ``half_q``
reaches the 64 multiplexers from a register launched on the same edge as the
SRAM, well ahead of the 0.24 ns derated clock-to-output.

The comparison testbench of ``make ram16-sram-check`` drives the released and
the derivative wrapper with the same inputs and compares ``rdata`` twice in
every cycle, after the clock edge and with the next inputs applied. With the
next inputs applied it also reads each half's ``ce_in`` and ``we_in`` and
requires the selected half's to equal ``ce`` and ``we`` and the other half's to
be 0. It runs directed sequences and 200,000 random cycles in the four-state
simulator and in Verilator, and eight mutants of the derivative wrapper must
each fail it. Two of them, chip enable or write enable alone sent to both
halves, change no port, because the other half's output is used only after an
access to that half, which reloads it, and the model writes only when enabled:
only the check at the halves' pins catches them.

12.2 Outline of the ram16 derivative
------------------------------------

The two halves of a memory face each other across a 6.48 um pin channel: the
low half is mirrored (MY) so that its pins face east, and the high half keeps
its pins west. The channel holds each half's 2.16 um halo and two rows of
cells, so that the pair's write data, address and read data stay between its
halves and cross no other macro. A pair is 39.9 um wide. Each lane's self pair
stands at the end of its partition's column away from the centre, with its
aggressor pair beside it, as the released pairs do.

The band's height is set by the nets that cross it. A net whose pins lie on
both sides of an upright cut through the band takes a horizontal track there,
because the partitions let only M7 pass. A cut through an SRAM offers the M6
tracks over the SRAM (less the M6 straps) and the M2, M4 and M6 tracks of the
logic strip under it, 61.9 tracks per um of strip. ``scripts/band_cuts.tcl``
counts the crossing nets at every 0.432 um of a placed top. The strip is sized
so that the busiest cut through an SRAM runs at 80% of its tracks.

The counts at global placement are listed below for the first trial band
(30.24 um) and for the band of the layout (33.48 um).

=================================  ===================  ===================
Item                               Band 30.24 um        Band 33.48 um
=================================  ===================  ===================
logic strip under the SRAMs        8.60 um              11.87 um
tracks at a cut through an SRAM    823                  1,022
busiest SRAM cut                   807 nets, lane 1's   788 nets, lane 1's
                                   aggressor pair       aggressor pair
share of its tracks                98%                  77%
strip needed for 80%               11.58 um             11.27 um
busiest cut beside the SRAMs       46%                  41%
=================================  ===================  ===================

The cuts near both ends of the die carry 300 to 500 nets and those between
x = 150 and 370 um carry 700 to 860, because the lanes' buses run to the
central units there. Lanes 0 and 3 keep their pairs on quiet cuts (at most 483
nets). Lanes 1 and 2 have no quiet cut within their columns, since every cut
between x = 150 and 370 um carries 700 or more nets, so their pairs set the
strip. The band is 33.48 um, of which 21.6 um is SRAMs and their placement
grid.

The partition is made as wide as a top five times as wide as tall needs at
the planned band: 4 w + s = 5 (A / w + b) with the partition die area A of
section 5.7 (7,973 um2), the strips s = 26.46 um and b = 4.86 + 30.24 um, so
w = 120.04 um and the partition is 120.04 x 66.42 um. The top built with the
band of 33.48 um is listed below.

=========================  ==================================  ====================
Item                       Derivation                          Size
=========================  ==================================  ====================
partition                  58% after routing                   120.04 x 66.42 um
die width                  6.48 + 4 x 120.04 + 3 x 6.48        506.63 um
                           + 0.54
die height                 4.32 + 66.42 + 33.48 + 0.54,        104.76 um
                           in rows
die area                   goal 54,500 um2                     53,074 um2
aspect ratio               goal 4.5 to 5.5                     4.84
top utilization            cells and SRAMs over the die less   43.7% after routing
                           the partitions, 52% planned
=========================  ==================================  ====================

The top utilization misses 52% because the band, sized by its crossings at
33.48 um, holds 5,778 um2 of SRAMs and about 3,040 um2 of cells in 20,200 um2.
A 27 um band would have given about 51%, but its busiest SRAM cut would run at
about 98% of its tracks. The miss is listed in the pending rows with the band
and the crossing count.

12.3 Clock of the ram16 derivative
----------------------------------

The trunk, its H and the taps above each partition follow section 6 on the
wider die: the central point is above the middle channel at x = 253 um, and
the farthest partition clock pin is about 525 um of trunk and tree from
the corner pin, 515 um Manhattan. The sixteen SRAM clock pins are taken off the tree while it is
built and hung on the register tree beside the nearest leaf. The figures at
sign-off (run r10) are listed below.

==============  ===========================  ==================  ==================  ==============
Clock           Sinks                        SS                  FF                  Limit
==============  ===========================  ==================  ==================  ==============
``core_clk``    22,834 registers (4,118      456.9 to 520.3 ps,  289.7 to 335.0 ps,  600 ps, 100 ps
                top)                         skew 63.4 ps        skew 45.3 ps        skew
``core_clk``    16 SRAM clock pins           466.8 to 517.4 ps   up to 337.3 ps      600 ps
``rx_clkK``     2,046 in partition K         146.3 to 161.0 ps,  85.0 to 97.5 ps,    350 ps, 80 ps
                                             skew 14.1 ps        skew 12.2 ps        skew
==============  ===========================  ==================  ==================  ==============

The skew is 14.4 ps more than the released design's at SS, on a die 129 um
wider, and the SRAM clock pins lie within the registers' spread. The Gray
buses of each partition arrive within 120.3 ps of launch and 4.2 ps of each
other at SS.

12.4 Figures of the ram16 derivative
------------------------------------

The derivative's sign-off figures of run r10 are listed below beside the
released design's.

=============================  ====================  ====================
Figure                         Released (run r10)    ram16 (run r10)
=============================  ====================  ====================
partition setup, SS            +40.3 ps              +30.3 ps
partition hold, FF             +9.3 ps               +9.6 ps
top setup, SS                  +47.8 ps              +32.1 ps
top hold, FF                   +11.4 ps              +8.6 ps
flat hold, FF                  +9.3 ps               +5.4 ps
SRAM read path, SS (flat)      +562.4 ps             +409.1 ps
partition die                  87.86 x 90.72 um      120.04 x 66.42 um
top die                        377.89 x 143.10 um    506.63 x 104.76 um
top die area                   54,076 um2            53,074 um2
aspect ratio                   2.64                  4.84
top utilization, routed        40.3%                 43.7%
placed cells                   4 x 26,522 + 23,621   4 x 26,311 + 24,286
static IR drop, sum            1.28%                 1.55%
power, workload at TT          130.2 mW              166.4 mW
=============================  ====================  ====================

The derivative's power is higher mostly in its SRAMs, which sign-off's
instance table takes at 71.8 mW for the sixteen halves against 24.1 mW for the
eight released macros, from the macros' typical-only Liberty. The flat hold
margin at FF is smaller because the top's port budgets count from the mean
arrival of the top's own registers, which comes 12 ps later at FF than the
mean over both levels on this die. The routed ECO stage puts a buffer ahead of
each register input within 25 ps of hold at FF from a top port (34 buffers).
