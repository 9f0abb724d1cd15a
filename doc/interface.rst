.. ============================================================================
.. interface.rst
.. Ports, registers and protocols of sigtuna-tdr
.. ============================================================================

=========================
sigtuna-tdr Interface
=========================

1 Overview
==========

sigtuna-tdr is entered through four lane receivers, one configuration ring and
four tap-seed streams. This document gives every port of the top
``sigtuna_tdr`` and of the lane partition ``tdr_lane``, the encodings, the ring
protocol and register map, and the outcome wherever two requests meet on one
address or resource. The sizes below are at ``LAGS_PER_CYCLE`` (P) = 12.

2 Encodings
===========

2.1 Lane word
-------------

A lane word holds 32 symbols. Symbol 0 is the earliest in time. The fields of
symbol i are placed as follows.

======================  ==================  ==========================================
Field                   Bits                Encoding
======================  ==================  ==========================================
decision                ``dec[2i+1:2i]``    PAM4 level = 2 x code - 3 (00 = -3, 01 = -1, 10 = +1, 11 = +3)
slicer error            ``err[5i+4:5i]``    two's complement, -16 to +15, sample minus decided level
flit marker             ``flit``            1 on the word that starts the marked flit
======================  ==================  ==========================================

The flit marker must mark the same flit on all four lanes, and two markers on
one lane must be at least 8 words apart. A receiver typically marks the first
flit after a SKP ordered set.

2.2 Profiles
------------

Symbols are numbered s across words (s = 32 n + i). The self profile of a lane
at lag L (0 to 511) is the sum, over the accumulated words and their symbols, of
``e(s) x d(s - L)``, where e is the lane's own slicer error and d its own
decision level. The aggressor profile entry m (0 to 511) of a victim lane uses
the aggressor lane's decisions and stands for the signed lag m - 96, so the
aggressor profile covers lags -96 to +415. A negative lag means that the
aggressor's symbol is later than the victim's symbol of the same number, which
happens when the victim lane is received later than the aggressor.

Each profile entry is a signed 32-bit value. An accumulation run of S sweeps at
a window of W words adds S x W x 32 products into every entry.

2.3 Seeds
---------

A seed is one reflection of a lane's self profile.

===============  ======  =========================================================
Field            Bits    Meaning
===============  ======  =========================================================
``seedK_lag``    9       lag in symbols, 1 to 511
``seedK_coef``   16      signed coefficient, Q1.15 (0x7FFF is +0.99997, 0x8001 is -0.99997)
===============  ======  =========================================================

The coefficient of lag L is ``profile(L) x 2^15 / (MAIN_AMP x S x W x 32)``,
rounded toward zero and saturated to +-0x7FFF. MAIN_AMP is the expected value
of the main cursor amplitude times the decision level squared, in slicer error
steps (for random PAM4 data, 5 times the main cursor amplitude). With MAIN_AMP
at 0 every coefficient saturates.

3 Top-level ports
=================

All ports of ``sigtuna_tdr`` are listed in the table below. Widths are at P = 12,
and K is the lane number, 0 to 3.

====================  ====  =====  ============  ==========  ===================================================
Port                  Dir   Width  Clock         Edge        Description
====================  ====  =====  ============  ==========  ===================================================
``core_clk``          in    1      -             SW corner   core clock, 1.0625 GHz
``core_rst_n``        in    1      async         SW corner   core reset, active low
``rx_clkK``           in    1      -             south, K    recovered clock of lane K, 1.000 GHz
``rx_rst_nK``         in    1      async         south, K    lane K reset, active low
``laneK_dec``         in    64     ``rx_clkK``   south, K    decisions
``laneK_err``         in    160    ``rx_clkK``   south, K    slicer errors
``laneK_flit``        in    1      ``rx_clkK``   south, K    flit marker
``laneK_valid``       in    1      ``rx_clkK``   south, K    word valid
``seedK_valid``       out   1      ``core_clk``  south ch K  seed available
``seedK_ready``       in    1      ``core_clk``  south ch K  receiver accepts a seed
``seedK_lag``         out   9      ``core_clk``  south ch K  seed lag
``seedK_coef``        out   16     ``core_clk``  south ch K  seed coefficient
``ring_clk``          in    1      -             west        ring clock, 100 MHz
``ring_rst_n``        in    1      async         west        ring reset, active low
``ring_in``           in    8      ``ring_clk``  west        ring bytes in
``ring_out``          out   8      ``ring_clk``  west        ring bytes out
``scan_en``           in    1      -             west        scan shift enable, 0 in functional mode
``scan_in``           in    10     per chain     west        scan chain inputs
``scan_out``          out   10     per chain     west        scan chain outputs
====================  ====  =====  ============  ==========  ===================================================

Each ``rx_clkK`` runs anywhere from +300 to -5,300 ppm and is asynchronous to
``core_clk`` and ``ring_clk``. The four lanes carry one link, so their word
rates are equal on average and their phases differ by at most three words.

Lane inputs are sampled on every ``rx_clkK`` rising edge. A word is taken when
``laneK_valid`` is 1 and the lane is out of reset. The receiver launches each
word on ``rx_clkK`` as that clock reaches the block, so a word must stay stable
until 40 ps after the edge at the ``rx_clkK`` pin, and the next word must be
valid 450 ps after the edge, counted from the mean arrival of ``rx_clkK`` at the
block's lane input registers. The same holds at ``lane_*`` and ``rx_clk`` of the
partition. The specification's section on lane interface timing gives the
reasons and the margins. Seed channel K ("ch K") is
the channel west of partition K.

The scan chains are numbered as follows: 0 is the top's core chain, 1 the
ring chain, 2 + K lane K's core chain and 6 + K lane K's receive chain. Until
scan insertion ``scan_out`` is driven to 0.

4 Lane partition ports
======================

``tdr_lane`` is placed four times. Its ports are listed below. All core-side
outputs are driven by registers unless the table says otherwise.

====================  ====  =====  ==========  =============================================================
Port                  Dir   Width  Clock       Description
====================  ====  =====  ==========  =============================================================
``rx_clk``            in    1      -           lane clock
``rx_rst_n``          in    1      async       lane reset
``lane_dec``          in    64     rx          decisions
``lane_err``          in    160    rx          slicer errors
``lane_flit``         in    1      rx          flit marker
``lane_valid``        in    1      rx          word valid
``core_clk``          in    1      -           core clock
``core_rst``          in    1      core        synchronized core reset, active high, from a top register
``dsk_avail``         out   1      core        a word is at the head (combinational, see 4.1)
``dsk_flit``          out   1      core        the head word carries the flit marker (combinational)
``dsk_ovf``           out   1      core        sticky overflow, cleared by ``dsk_flush``
``dsk_down``          out   1      core        either side of the buffer is in reset
``dsk_pop``           in    1      core        pop the head word this cycle (combinational from the top)
``dsk_flush``         in    1      core        empty the buffer and clear ``dsk_ovf``
``ref_dec_out``       out   64     core        decisions of the word in the read register, one cycle later
``ref_dec_in``        in    64     core        reference decisions from the crossbar
``ctl_word``          in    1      core        the word popped in the previous cycle is a lockstep word
``ctl_first``         in    1      core        that word is the first of a window
``ctl_last``          in    1      core        that word is the last of a window
``ctl_lag_base``      in    9      core        first lag of the window
``ctl_aggr``          in    1      core        aggressor mode, static during a run
``win_valid``         out   1      core        one-cycle pulse: a window has ended
``win_lag_base``      out   9      core        first lag of that window
``win_sum``           out   264    core        P sums of 22 bits, lag base + j in bits [22j+21:22j], held
``scan_en``           in    1      -           scan shift enable
``scan_in``           in    2      per chain   0: core chain, 1: receive chain
``scan_out``          out   2      per chain   tied to 0 until scan insertion
====================  ====  =====  ==========  =============================================================

4.1 Deskew handshake
--------------------

``dsk_avail`` and ``dsk_flit`` are valid throughout each core cycle. When
``dsk_pop`` is 1 at a rising edge and ``dsk_avail`` is 1, the read pointer
advances and the read register loads the head word at that edge, so the
status of the next cycle already reflects the pop. A pop with ``dsk_avail`` at
0 is ignored. ``dsk_flush`` at an edge loads the read pointer from the
synchronized write pointer, so that no word visible before the flush remains,
and clears ``dsk_ovf``. A word whose pointer becomes visible at the flush edge
itself is available in the next cycle. A flush wins over a pop in the same cycle.

``dsk_ovf`` is set in any cycle in which the buffer is not empty and the wrap
bit stored with the head entry differs from the read pointer's wrap bit.

4.2 Window timing
-----------------

Let a word be popped in cycle t, so that it is in the read register in cycle
t+1. The top drives ``ctl_word``, ``ctl_first``, ``ctl_last`` and
``ctl_lag_base`` for that word from its registers in cycle t+1. The partition
registers them at its edge. ``ref_dec_out`` carries the word's decisions in
cycle t+2. The crossbar registers them above the source partition (t+3) and
above the destination partition (t+4), and the destination registers
``ref_dec_in`` (t+5). The partition delays its own errors by the same four
cycles from the read register. In aggressor mode the errors are delayed by
three further lockstep words. The decision history moves on lockstep words
only. A window is the run of lockstep words from one ``ctl_first`` to the next
``ctl_last``, and its first word comes at least 18 lockstep words after
alignment, once the history holds aligned words only. A ``ctl_first`` clears the window's
sums. A window that never gets its ``ctl_last`` is discarded. After the last
word of a window has passed the adder trees, ``win_valid`` is 1 for one cycle,
and ``win_sum`` and ``win_lag_base`` hold until the next window ends.

5 Configuration ring
====================

5.1 Protocol
------------

``ring_in`` carries one byte on each ``ring_clk`` rising edge. ``ring_out``
repeats it one cycle later, except for the bytes that this block changes. A
byte with bit 7 at 0 outside a frame is idle. A frame has seven bytes.

======  =============================================================================
Byte    Content
======  =============================================================================
0       header: bit 7 = 1, bit 6 = 1 for a read or 0 for a write, bits 5:0 hop count
1       register address
2 to 5  data, most significant byte first
6       status, sent as 0x00 by the ring master
======  =============================================================================

A block takes a frame whose hop count is 0, and forwards it with hop count
63. A frame with any other hop count is forwarded with the hop count less one.
For a read that it takes, the block replaces bytes 2 to 5 with the register's
value. For a write that it takes, it applies bytes 2 to 5 at the end of the
frame. It replaces byte 6 with its status.

======  ==================================================================
Status  Meaning
======  ==================================================================
0x00    no block took the frame
0x01    done
0x02    no register at this address, or a write to a read-only register
0x04    refused because a profile read is pending
======  ==================================================================

A read of an address with no register returns 0 in bytes 2 to 5.

Frames may follow each other with no idle byte between them. After
``ring_rst_n`` is released the master sends at least seven idle bytes before
the first frame. While ``ring_rst_n`` is low, ``ring_out`` is 0x00 from the
first ``ring_clk`` edge on, and ``ring_in`` is ignored.

5.2 Registers
-------------

The registers are listed below. Bits not named read as 0 and are ignored on
write. Fields marked "run" are sampled by the core when a run starts.

=======  ============  ====  ==========================================================================
Address  Name          Type  Fields (reset value)
=======  ============  ====  ==========================================================================
0x00     ID            RO    [31:8] 0x544452, [7:0] P
0x01     CTRL          RW    [0] START, write 1 to start a run, reads 0; [1] AGGR, run mode (0); [2] ABORT, write 1 to end the run in progress, reads 0
0x02     RUN           RW    [10:0] SWEEPS, 1 to 1,024 (1), run; [19:16] WIN_LOG2, 4 to 10 (10), run
0x03     AGGR_SEL      RW    [2K+1:2K] aggressor lane of lane K (K+1 mod 4), run
0x04     DECONV        RW    [3:0] STRIP (3), run; [31:16] THRESHOLD, Q1.15 (0x0100), run
0x05     MAIN_AMP      RW    [15:0] MAIN_AMP (0x0140), run
0x08     STATUS        RO    [0] BUSY; [1] ALIGNED; [2] ABORTED, the last run was aborted; [7:4] OVERFLOW of lane 3 to 0; [11:8] DROPPED of lane 3 to 0; [31:16] RUNS, runs completed, wraps
0x09     STATUS_CLR    WO    [7:4] write 1 to clear OVERFLOW; [11:8] write 1 to clear DROPPED
0x0C     PROF_REQ      RW    [8:0] entry index; [9] 1 for the aggressor profile; [11:10] lane; a write starts a read
0x0D     PROF_DATA     RO    [31:0] the entry of the last completed read
0x0E     PROF_STAT     RO    [0] PENDING; [1] DONE; [2] ERROR
=======  ============  ====  ==========================================================================

A write to CTRL, RUN, AGGR_SEL, DECONV or MAIN_AMP sends the whole
configuration set to the core, together with START and ABORT. A read of
STATUS_CLR returns 0. STATUS is a snapshot of the core's state, renewed at
least every 64 core cycles, so it may be up to 200 ns old. After a ring reset
STATUS reads 0 until the next snapshot, at most about 111 ns after
``ring_rst_n`` rises. A bit cleared through STATUS_CLR reads 0 in STATUS within
about 95 ns of the edge that applies the write, unless its event recurs. The
specification, section 3.11, derives both figures. RUN reads back the values
written. When a run starts, WIN_LOG2 values below 4 are taken as 4 and above 10
as 10, and SWEEPS of 0 is taken as 1 and above 1,024 as 1,024. THRESHOLD is
compared, as an unsigned number, with the magnitude of the coefficient (0 to
0x7FFF), so a THRESHOLD of 0x8000 or more lets no seed through. With MAIN_AMP
at 0 every coefficient saturates by the sign of its entry, a zero entry
counting as positive.

PROF_REQ, PROF_STAT and PROF_DATA reset to 0. A write to PROF_REQ clears DONE
and ERROR and sets PENDING. A read normally completes before the next frame's
status byte leaves the block, so the refusal with status 0x04 is seen only when
the read waits behind the accumulator or a deconvolution scan of its SRAM.

6 Operation
===========

6.1 Alignment
-------------

After a reset, and whenever alignment is lost, the deskew controller flushes
all four buffers and pops each lane on its own, discarding words, until every
lane holds a flit marker at its head. A lane that reaches a marker waits for
the others. When another lane has discarded more than three words while a lane
waits, the waiting marker cannot belong to the same flit, and the controller
flushes all four buffers and starts the alignment again. Once every head holds a marker, all four lanes are popped together in
every cycle in which all four have a word, and ALIGNED is set. Alignment is
lost when any lane overflows, when any lane or the core is in reset, or when
the markers of a lockstep pop differ. When one lane pauses, which of the
others report OVERFLOW depends on the timing of the flush that follows the
first overrun, and the paused lane itself never does.

6.2 Runs and sweeps
-------------------

Writing CTRL with START at 1 while BUSY is 0 starts a run of SWEEPS sweeps in
the mode given by AGGR. A sweep covers lags in windows of P, starting at lag 0,
in ceil(512/P) windows of 2^WIN_LOG2 counted words, back to back. The first
sweep of a run writes each profile entry, and later sweeps add to it. In
aggressor mode lane K correlates its errors with the decisions of lane
AGGR_SEL[K] and writes its aggressor profile. In self mode it uses its own
decisions and writes its self profile. Each run lets 18 lockstep words pass
after its start, or after alignment when that comes later, before its first
window. A window that alignment loss cuts short is discarded and counted again
from its start once the lanes are aligned and 18 lockstep words have filled the
decision history.

6.3 Deconvolution
-----------------

At the end of a self-mode run the engine serves lanes 0 to 3 in turn. It starts
a lane only when the lane's seed FIFO has four free entries. Otherwise it skips
the lane and sets its DROPPED bit. For a served lane it reads lags 0 to 511,
ignores lags 0 to STRIP, and keeps the four largest magnitudes (on a tie, the
lower lag). It divides each as given in 2.3 and queues, in order of magnitude
(on a tie, the lower lag first), those whose coefficient magnitude is at least
THRESHOLD. BUSY falls and RUNS increments once all four lanes are served.

6.4 Seed streams
----------------

A seed is transferred at a ``core_clk`` rising edge at which ``seedK_valid``
and ``seedK_ready`` are both 1. Once ``seedK_valid`` is 1 it stays 1, with the
seed unchanged, until the transfer. A stalled stream holds back only its own
lane.

6.5 Run abort
-------------

Writing CTRL with ABORT at 1 while BUSY is 1 ends the run in progress. No
window starts after the abort reaches the run control, the window in progress
is discarded, and every window that ended before it is written into the
profiles. A window has ended once the run control has tagged its last word,
and an abort that reaches the run control in the cycle of that tag or later
loses to the window (the specification, section 3.12). An abort that comes
with or after the last word of the run's last window is ignored, and the run
ends as usual.

An aborted run starts no deconvolution, queues no seed and leaves RUNS
unchanged. It sets ABORTED, which stays 1 until the next run starts or a core
reset. Profile entries that the run did not reach keep what they held before.
BUSY falls within the bound of the specification, section 3.12. ABORT written
while BUSY is 0 is ignored.

7 Resets
========

Each domain has its own active-low reset. The minimum lengths below cover two
edges of every clock that the reset must clear, the crossings of its carried
copies and the reset pipelines.

================  ==============  ===========================================================
Reset             Minimum length  Effect of this reset alone
================  ==============  ===========================================================
``core_rst_n``    40 ns           run, alignment, accumulator, deconvolution, seed FIFOs,
                                  core-side configuration copy, RUNS, OVERFLOW, DROPPED and
                                  ABORTED cleared; profiles and the ring's registers, PROF_DATA
                                  included, unchanged;
                                  the ring re-sends the configuration once the reset ends;
                                  STATUS keeps its last snapshot while ``core_rst_n`` is low and
                                  shows the cleared state within about 96 ns after it rises
``rx_rst_nK``     16 ns           lane K's buffer emptied and its words ignored; alignment lost;
                                  the window in progress is discarded and the run goes on; no
                                  lane reports OVERFLOW for it
``ring_rst_n``    40 ns           ring registers at reset values and ``ring_out`` idle; the
                                  core keeps its configuration and any run; a pending profile
                                  read is cancelled and its response suppressed
================  ==============  ===========================================================

No port accepts a transfer while the logic behind it is in reset. In
particular ``seedK_valid`` falls within three core cycles of ``core_rst_n``
falling, as the reset passes the top's reset pipeline, and stays 0 until the
reset ends. A seed that passes before ``seedK_valid`` falls is one of the last
run's seeds, and the seeds still queued are discarded. Lane words are ignored
during a lane reset, and ring frames are ignored during a ring reset. A
profile read that a core reset interrupts ends with ERROR set.

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

===============================================  =======================================================================
Case                                             Outcome
===============================================  =======================================================================
Accumulator and ring read on one SRAM            The accumulator goes first. The ring read waits and never splits a
                                                 read-modify-write, so it returns the entry either before or after a
                                                 whole update. Which of the two is free.
Accumulator and deconvolution on one SRAM        Never meet. Deconvolution runs only after the run's last window is
                                                 written.
Deconvolution and ring read on one SRAM          Deconvolution goes first. The ring read waits.
Configuration write during a run                 Taken into the configuration copy at once, and used from the next run
                                                 start. START during a run is ignored.
Profile request while one is pending             Refused with status 0x04. The pending read goes on.
STATUS_CLR and a new OVERFLOW or DROPPED event   In one core cycle the event wins, and the bit stays 1.
Pop during realignment                           Only the controller's per-lane discards pop. Words popped then are not
                                                 counted.
Flush and pop in one cycle                       The flush wins.
Window end while the accumulator is busy         Cannot happen: a window lasts at least 16 words and the update of all
                                                 lanes takes at most 2 x ceil(P/2) + 4 = 16 cycles.
ABORT with BUSY at 0                             Ignored. START in the same write starts a run as usual.
ABORT in warm-up, counting or alignment loss     No window starts after it and the window in progress is discarded.
                                                 Every window that ended before it is written, and an update already
                                                 begun completes. ABORTED is set.
ABORT at a window's last-word tag or after       That window has ended and is written. No later window starts, and
                                                 ABORTED is set unless the window is the run's last.
ABORT after the run's last window has ended      Ignored. Deconvolution and seeds complete and RUNS increments.
ABORT and START in one write, BUSY at 1          The run ends as for ABORT alone and no run starts, because START
                                                 during a run is ignored.
ABORT and core reset                             The reset wins and ends the run as any core reset does. ABORTED is
                                                 cleared.
Ring reset with a CTRL write in the crossing     As for START. The command, ABORT included, is either taken whole
                                                 before the carried reset reaches the core or lost.
===============================================  =======================================================================
