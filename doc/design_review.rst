.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their tests
.. ============================================================================

==========================
sigtuna-tdr Design Review
==========================

1 Scope
=======

The plan of sigtuna-tdr, now its specification (sigtuna-tdr Specification),
was reviewed against the requirements before design work. The review worked
concrete cases through the plan, recomputed its budgets and reported only the
faults that it could show. Findings R1 to R12 come from that review, cases
S1 to S5 from a later reading of the plan, findings L1 to L4 from a
reading of the first full layouts (runs r05 and r06), findings M1 to M6
from a reading of release 1.0 (run r08), findings N1 to N3 from a reading of
release 1.1 (run r09), and findings D1 and D2 from a review of the plan of
the ram16 derivative (sigtuna-tdr Specification, section 12), findings E1 to E4
from a review of the plan of the run abort and its spare cells, findings F1
and F2 from a reading of release 1.4 (run r15), and finding G1 from a review
of the plan of the power recovery (release 1.5; specification, section 7).
L1 withdraws R10. Every finding held for the plan, and
each is settled in the specification or in the interface document
(sigtuna-tdr Interface).

2 Findings
==========

Each row names the run of the top-level testbench (tb/sigtuna_tdr_tb.sv, runs
selected by ``+test=NAME``) or the sign-off or flow run that covers the
finding. A row is closed only when that run passes. The status gives the
result on the RTL frozen at commit 5520854, where every bench run passes in
sign-off's bench, gate-level and coverage builds. A partial row passes at one
level and stays open at the other, and a miss is listed in the pending list
with its cause.

The findings are listed below.

+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| Id   | Failing case                                 | Severity | Fix or reason for none                       | Test or run                      | Status |
+======+==============================================+==========+==============================================+==================================+========+
| R1   | The earliest lane leads by three words. A    | high     | No write-side check. Overflow is judged on   | ``+test=skew``, and the Gray-bus | passes |
|      | write-side full check on its synchronized    |          | the read side from the wrap bit stored with  | report against 700 ps            |        |
|      | read pointer sees a slot freed 9.2 ns after  |          | each slot. The budget is 2.58 ns visible,    |                                  |        |
|      | the write, later than the rewrite at 8.0 ns, |          | 3.52 ns captured and 5.00 ns to reuse, a     |                                  |        |
|      | and flags a false overflow every 16 words.   |          | margin of 1.48 ns.                           |                                  |        |
|      | The depth budget had left out the Gray       |          |                                              |                                  |        |
|      | route.                                       |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R2   | The latest lane has one visible word. A      | high     | The pop is the enable of the read pointer    | ``+test=one_word``               | passes |
|      | registered pop acts on status that does not  |          | and the read register, so the next cycle's   |                                  |        |
|      | show the previous pop, pops twice, passes    |          | status reflects it.                          |                                  |        |
|      | the write pointer and reads a stale slot.    |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R3   | The crossbar has four registers but the      | high     | The crossbar is four cycles from the read    | ``+test=lags``                   | passes |
|      | errors were delayed three cycles, so each    |          | register with no spare stage, and the errors |                                  |        |
|      | error met the decisions of the previous      |          | are delayed four cycles from the same        |                                  |        |
|      | word. Every lag was off by 32 and the main   |          | register.                                    |                                  |        |
|      | cursor was never measured.                   |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R4   | With P = 12 the last window holds lags 504   | medium   | Lags of 512 and above are masked in the last | Assertion in ``tdr_acc_lane``    | passes |
|      | to 515. Lags 512 to 515 address words 256    |          | window. The history reaches lag 511 + P - 1. | that no address of 256 or more   |        |
|      | and 257, which wrap onto lags 0 to 3. Every  |          |                                              | is formed, at P = 12. ``make     |        |
|      | P that does not divide 512 overruns the same |          |                                              | check-lags-per-cycle`` compares  |        |
|      | way.                                         |          |                                              | the workload, lags and repeat    |        |
|      |                                              |          |                                              | runs with the model at P = 6 and |        |
|      |                                              |          |                                              | P = 8, outside sign-off.         |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R5   | Profiles are never cleared. The first sweep  | medium   | Runs of 1 to 1,024 sweeps. The first sweep   | ``+test=repeat``                 | passes |
|      | after power-up adds onto unknown SRAM        |          | of a run writes each entry instead of adding |                                  |        |
|      | contents, and endless accumulation wraps an  |          | to it.                                       |                                  |        |
|      | entry after about 1,365 full-scale sweeps.   |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R6   | A lane reset alone in mid-traffic moves the  | high     | Each lane reset is carried into the core and | ``+test=lane_reset``,            | passes |
|      | write pointer from Gray 0111 to 0000 at      |          | the core reset into each lane. Both pointers | ``+test=core_reset``             |        |
|      | once. The core side reads a torn pointer,    |          | stay at zero while either side is in reset,  |                                  |        |
|      | pops stale slots into every correlator and   |          | and the lane reports no word. Deskew drops   |                                  |        |
|      | sees nine entries. A core reset alone does   |          | the window and realigns. Minimum lengths     |                                  |        |
|      | the same from the other side.                |          | cover both clocks.                           |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R7   | One side of a toggle crossing is reset. A    | high     | The receiver's reference register follows    | ``+test=core_reset``,            | passes |
|      | core reset alone starts a run that was not   |          | the synchronized toggle during its own and   | ``+test=ring_reset``             |        |
|      | asked for, a ring reset alone applies        |          | the carried reset and for two cycles after.  |                                  |        |
|      | reset-value configuration, and a core reset  |          | A response counts only while a request is    |                                  |        |
|      | during a profile read returns the reset      |          | pending, and an interrupted request ends     |                                  |        |
|      | value as data.                               |          | with ``ERROR``.                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R8   | ``seed0_ready`` is held low. Lane 0's FIFO   | medium   | The engine serves a lane only when its FIFO  | ``+test=stall``                  | passes |
|      | fills, the single engine blocks on lane 0    |          | has four free entries, and otherwise skips   |                                  |        |
|      | and lanes 1 to 3 get no seeds, or the next   |          | it and sets ``DROPPED``. ``START`` is        |                                  |        |
|      | run adds into profiles not yet read.         |          | ignored until every self profile has been    |                                  |        |
|      |                                              |          | read.                                        |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R9   | A seed output register at the die centre is  | medium   | Each lane's last seed register sits beside   | Sign-off timing of the top, port | passes |
|      | 250 to 330 um from its pin. Clock-to-output  |          | its pin at the south end of its channel.     | budgets in both modes at both    |        |
|      | and that wire exceed the 431 ps left by the  |          | Port budgets count from the mean clock       | corners                          |        |
|      | 480 ps budget.                               |          | arrival at the port registers.               |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R10  | Lane-input hold at FF, computed against the  | low      | None needed. The 40 ps minimum counts from   | Sign-off hold at FF, and the     | see L1 |
|      | full rx insertion delay, failed by about 160 |          | the mean arrival at the input registers,     | clock report of rx insertion,    |        |
|      | ps.                                          |          | which a compact rx tree at the south edge    | skew and port registers          |        |
|      |                                              |          | keeps within 30 ps.                          |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R11  | The top utilization of 52% was taken as out  | medium   | SRAMs turned 90 degrees in one row along the | First top floorplan with the     | miss   |
|      | of reach with upright SRAMs, although the    |          | north edge, pins facing south, die about 450 | SRAM pins routed and no router   |        |
|      | SRAM LEF allows R90.                         |          | x 89 um. Upright SRAMs and a listed          | DRC, and the utilization report  |        |
|      |                                              |          | utilization miss are the fallback if pin     |                                  |        |
|      |                                              |          | access fails.                                |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| R12  | The SRAM has a typical view only. Sign-off   | low      | SRAM read paths are planned with 0.32 ns     | Timing of the SRAM read paths,   | passes |
|      | derates it to 0.24 ns, but cells are about   |          | clock-to-output.                             | with the margin to 0.32 ns       |        |
|      | 1.4 times slower at SS, which gives about    |          |                                              |                                  |        |
|      | 0.32 ns.                                     |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| S1   | Slicer errors hold almost no main cursor, so | high     | The main cursor is at lag 0 by construction. | ``+test=reflect``                | passes |
|      | the largest self-profile entry is a          |          | Lags 0 to ``STRIP`` are ignored, and the     |                                  |        |
|      | reflection. With 2% at lag 40 and 1% at lag  |          | divisor is ``MAIN_AMP`` x sweeps x words x   |                                  |        |
|      | 90, lag 40 is stripped as the main cursor    |          | 32.                                          |                                  |        |
|      | and used as the divisor, and one seed is     |          |                                              |                                  |        |
|      | sent, lag 90 at 0.5.                         |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| S2   | A victim received two words after its        | high     | In aggressor mode the victim's errors are    | ``+test=lags``, with an          | passes |
|      | aggressor sees the coupling at lag -64. Only |          | delayed three further words. Entry m holds   | aggressor at a negative lag      |        |
|      | lags 0 to 511 are measured, so the main      |          | lag m - 96, so the entries cover -96 to      |                                  |        |
|      | coupling is lost.                            |          | +415.                                        |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| S3   | Flit markers two words apart and two words   | high     | Markers mark the same flit on every lane and | ``+test=markers``                | passes |
|      | of skew. Alignment starts on markers of      |          | are at least eight words apart. Only markers |                                  |        |
|      | different flits, the lanes stay 64 symbols   |          | within three words of each other are         |                                  |        |
|      | apart without overflow, and aggressor lags   |          | aligned.                                     |                                  |        |
|      | are off by 64 and can change at each         |          |                                              |                                  |        |
|      | realignment.                                 |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| S4   | One lane's valid is low for 16 to 23 words.  | high     | The head wrap bit is compared in every cycle | ``+test=pause``                  | passes |
|      | The other lanes overrun by two laps, their   |          | in which the buffer is not empty. Each       |                                  |        |
|      | head wrap bits match again, and a check made |          | realignment starts by loading every read     |                                  |        |
|      | only at pops misses the slip.                |          | pointer from its synchronized write pointer. |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| S5   | A profile read waits in the core behind a    | medium   | The carried ring reset cancels a pending     | ``+test=ring_reset``             | passes |
|      | deconvolution scan when the ring alone is    |          | core-side read and suppresses its response.  |                                  |        |
|      | reset. The read stays pending and later      |          | The cancellation and the return crossing     |                                  |        |
|      | answers the next request without an error.   |          | count in the ring reset's minimum length.    |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| L1   | The receiver launches each lane word on      | high     | The lane inputs' minimum counts from the     | Whole sign-off of both levels in | passes |
|      | rx_clkK as that clock reaches the block, so  |          | rx_clkK pin and their maximum from the mean  | both modes (slack, sdc), flat    |        |
|      | a word may change 40 ps after the edge at    |          | arrival at the input registers, at both      | timing with lane hold from the   |        |
|      | the pin, while the partition's input         |          | levels and in flat timing (specification,    | pin                              |        |
|      | registers sample about 150 ps after it at    |          | Lane interface timing). Hold repair in the   |                                  |        |
|      | SS. The top's run r06 showed 904 lane-input  |          | partition adds the delay.                    |                                  |        |
|      | endpoints at -101.3 ps at SS and -49.5 ps at |          |                                              |                                  |        |
|      | FF on the partition's timing view. R10 is    |          |                                              |                                  |        |
|      | withdrawn.                                   |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| L2   | The outline is 3.6:1 against about 5:1, and  | medium   | The floorplan check measures the aspect      | Floorplan check, band crossing   | miss   |
|      | no check or pending row says so. Upright     |          | ratio. The SRAM pairs stand at their         | report, global route of run r07, |        |
|      | SRAMs make the band 56 um tall, 14 um of it  |          | partitions' outer ends, which cuts the band  | pending rows                     |        |
|      | a logic strip.                               |          | crossings beside lane 1's pair from 827 to   |                                  |        |
|      |                                              |          | 637, and the logic strip is 5.4 um (band     |                                  |        |
|      |                                              |          | 47.52 um). With upright SRAMs the aspect     |                                  |        |
|      |                                              |          | ratio, the die-area goal and the top         |                                  |        |
|      |                                              |          | utilization stay missed.                     |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| L3   | The partition reaches 62.5% after routing    | medium   | The outline is sized for 1.10 times the      | Targets report after routing     | passes |
|      | against 58%, because it was sized from its   |          | synthesized cells, the routed growth of run  | (58.4%), sign-off goal           |        |
|      | synthesized area.                            |          | r05 and the new hold delay.                  | die_area_um2 (8,336 of 8,350     |        |
|      |                                              |          |                                              | um2)                             |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| L4   | The clock and Gray-bus figures across the    | low      | Flat clock and Gray-bus reports on both      | report-clocks and report-gray of | passes |
|      | hierarchy are at SS only, and the top's      |          | levels' sign-off extraction, at SS and FF,   | run r07                          |        |
|      | clock figures use wires estimated from       |          | with every sink timed from its clock's own   |                                  |        |
|      | placement.                                   |          | port.                                        |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| M1   | Repair added more cells than the logic at    | high     | The router's noise cures are off, since no   | Repair cell reports by class,    | passes |
|      | the top (14,355 against 13,394 logic cells,  |          | limit asks for them. Scan chains are         | cause and stage of run r09       |        |
|      | partition 4,712 against 22,576). Most were   |          | stitched again by clock leaf after the tree. | (partition 1,861, top 3,690);    |        |
|      | noise cures on nets into or over the         |          | The lane inputs get HB4 delay cells ahead of | whole sign-off of both levels,   |        |
|      | partitions, hold buffers on scan paths that  |          | hold repair, which pads only ends that miss  | run r09                          |        |
|      | crossed clock leaves, and chains of small    |          | the margin.                                  |                                  |        |
|      | buffers on the lane inputs.                  |          |                                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| M2   | The top's die area missed its goal by 16.7%  | medium   | Strips and margins are sized from what they  | Global route of each outline,    | passes |
|      | after two attempts, with strips sized by     |          | hold, the partition from its routed cells,   | floorplan check, sign-off goal   |        |
|      | rule.                                        |          | and the partition's width is the widest that | die_area_um2 (54,076 of 54,200   |        |
|      |                                              |          | meets the die-area goal (specification,      | um2, run r09)                    |        |
|      |                                              |          | Outline for upright SRAMs).                  |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| M3   | The hand-off SDC sourced the sign-off        | medium   | Plain SDC for each level, mode and corner,   | make handoff reads each file     | passes |
|      | command's helper, which chip integration     |          | written with the budgets resolved on the     | back in a timer without the      |        |
|      | cannot read.                                 |          | sign-off extraction.                         | helper (no error, no port        |        |
|      |                                              |          |                                              | without delay) and fails on two  |        |
|      |                                              |          |                                              | bad cases                        |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| M4   | Stage scripts used the router's own commands | medium   | The router's own steps and options stand in  | Search of flow/ against          | passes |
|      | and options.                                 |          | tools/hooks, which the stage scripts source  | OpenROAD's commands (none        |        |
|      |                                              |          | at named points.                             | found); both levels rebuilt to   |        |
|      |                                              |          |                                              | the same DEF and SPEF checksums  |        |
|      |                                              |          |                                              | as release 1.0                   |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| M5   | The top's pictures showed the supply straps  | low      | Pictures draw the cells with every net       | Pictures of run r09 and the      | passes |
|      | over everything.                             |          | hidden, and the top's units are marked.      | README picture                   |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| M6   | The tag v1.0 was not in the landed history.  | low      | The README keeps a release table: release,   | README, release table            | passes |
|      |                                              |          | commit built, commit of its records, verdict |                                  |        |
|      |                                              |          | of each level.                               |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| N1   | In shift mode scan_en was held at 1 by case  | high     | The shift constraints hold the scan          | Read-back of the 12 hand-off SDC | passes |
|      | analysis, so the open timers passed only the |          | flip-flops' SE pins at 1 and leave the       | files (0 unconstrained           |        |
|      | falling clock edge through the kit's clock   |          | gates' test pins free, with an input delay   | endpoints) and its scan_en_held  |        |
|      | gates. The registers behind them (4,087 in   |          | on scan_en, in the sign-off and hand-off     | case; gated hold check at FF     |        |
|      | each partition, 1,604 at the top) had no     |          | files alike. Each lane reset port gets a     | (+9.30 ps partition, +12.32 ps   |        |
|      | rising clock in those timers, and chip       |          | zero input delay on its lane clock. The      | top, 0 untimed) and its bad      |        |
|      | integration could not time their shift hold  |          | hand-off read-back fails on any              | case; whole sign-off of both     |        |
|      | from the hand-off SDC. The top's four        |          | unconstrained endpoint and logs each free    | levels, run r10                  |        |
|      | u_laneK/rx_rst_n bounds had no constrained   |          | port with its reason. The functional hold    |                                  |        |
|      | start.                                       |          | repair already covered these paths, so no    |                                  |        |
|      |                                              |          | layout changed.                              |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| N2   | The integration notes gave the SRAM          | low      | Flat timing reports the worst path from the  | Flat timing of run r10 at SS:    | passes |
|      | read-path slack from run r08, on release     |          | SRAM clock pins at each corner and mode.     | +562.4 ps released, +409.1 ps    |        |
|      | 1.0's layout.                                |          |                                              | ram16; integration notes         |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| N3   | The die-area goal assumed a rectangle of     | medium   | The released design keeps its listed rows.   | Whole sign-off of                | passes |
|      | about 5:1, which release 1.1 meets only at   |          | The ram16 derivative, with 21.6 um SRAM      | sigtuna_tdr_ram16, run r10       |        |
|      | 2.64:1 because of the 42 um upright SRAMs.   |          | halves in pairs, meets the aspect and        | (53,074 um2, 4.84:1); floorplan  |        |
|      |                                              |          | die-area goals (specification, section 12).  | check and targets report (43.7%, |        |
|      |                                              |          | Its top utilization is listed as a miss with | a listed miss)                   |        |
|      |                                              |          | the band and crossing count.                 |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| D1   | A 27 um band would carry more nets across a  | high     | The halves of each memory face a shared 6.48 | Band cut counts at global        | passes |
|      | cut through an SRAM pair than the cut has    |          | um pin channel. The band is derived from a   | placement for 30.24 and 33.48    |        |
|      | tracks, and halves with their pins facing    |          | count of the nets across every cut of the    | um; global route with no edge    |        |
|      | outward would add about 135 nets across each |          | derivative's own placement at 0.8 of the     | over its capacity; targets       |        |
|      | pair.                                        |          | tracks (33.48 um: 788 nets on 1,022 tracks   | report (43.7%, listed)           |        |
|      |                                              |          | at lane 1's aggressor pair). Lanes 0 and 3   |                                  |        |
|      |                                              |          | keep their pairs on quiet cuts, and lanes 1  |                                  |        |
|      |                                              |          | and 2 have none.                             |                                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| D2   | The released limits and constraints name     | high     | The derivative has its own locked limits     | signoff validate of both limits  | passes |
|      | fakeram_256x64, so the derivative's 16 SRAMs |          | files and includes no other. Its top         | files; scripts/ram16_sdc.sh      |        |
|      | would go uncounted in the IR figure and      |          | constraints are generated from the released  | --check; whole sign-off of       |        |
|      | underated.                                   |          | ones with the derate on fakeram7_128x64.     | sigtuna_tdr_ram16 with power, ir |        |
|      |                                              |          |                                              | and sdc passing, run r10         |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| E1   | In the changed netlist the new held and      | high     | The changed top and the derivative get       | Changed top: constraints name    | passes |
|      | synchronized registers of the run abort      |          | constraints in both modes and crossing       | spare_ring_clk_00_dff_3          |        |
|      | carry spare-cell names, and in the           |          | entries of their own, naming the new         | (release_1_4_sdc.sh --check in   |        |
|      | derivative new RTL names, which the          |          | registers as each netlist names them;        | CI); whole sign-off passes       |        |
|      | constraints and the crossing list, written   |          | release 1.3's stay unchanged.                | crossings, exceptions,           |        |
|      | for release 1.3's names, do not match; the   |          |                                              | constrained and sdc (runs r14    |        |
|      | ring_clk to core_clk path would then be      |          |                                              | and r15). Derivative top:        |        |
|      | timed as one cycle.                          |          |                                              | constraints name                 |        |
|      |                                              |          |                                              | u_ring.cmd_abort; whole sign-off |        |
|      |                                              |          |                                              | passes the same checks (run      |        |
|      |                                              |          |                                              | r15). Hand-off SDC of both, both |        |
|      |                                              |          |                                              | modes, SS, TT and FF: each names |        |
|      |                                              |          |                                              | its register and reads back with |        |
|      |                                              |          |                                              | no unconstrained endpoint (run   |        |
|      |                                              |          |                                              | r15)                             |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| E2   | Release 1.2 holds no spare cells, so a       | high     | Release 1.3 is the base with spare cells in  | Spare check and release run of   | passes |
|      | metal-only change would be proved against a  |          | every level and no change of function,       | all four levels, run r12, each   |        |
|      | base that was never released.                |          | released on its own; release 1.4 changes     | SIGNOFF PASS; release row 1.3.   |        |
|      |                                              |          | metal only on that base.                     | [frozen] of the changed top      |        |
|      |                                              |          |                                              | passes in its whole sign-off     |        |
|      |                                              |          |                                              | with the release bars (run r15); |        |
|      |                                              |          |                                              | release row 1.4                  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| E3   | One testbench cannot serve the base and the  | high     | Release 1.3 keeps release 1.2's RTL,         | Clean make signoff of each       | passes |
|      | new function: release 1.3's RTL ignores CTRL |          | testbench and model; release 1.4's commit    | release commit: release 1.3's    |        |
|      | bit 2, so the abort tests fail on it.        |          | rebuilds release 1.3's top from committed    | (run r12); release 1.4's (run    |        |
|      |                                              |          | files as the start of its change.            | r15) rebuilt release 1.3's top   |        |
|      |                                              |          |                                              | from committed files to the same |        |
|      |                                              |          |                                              | final DEF as run r12 and signed  |        |
|      |                                              |          |                                              | off the changed top against it   |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| E4   | An ABORT that meets a window's end is        | medium   | A window is finished once its last word is   | Directed abort tests at the last | passes |
|      | undecided, and a BUSY bound that counts only |          | tagged, and a later ABORT loses to it; the   | word and one cycle either side,  |        |
|      | the crossing and the accumulator is too      |          | BUSY bound adds the window pipeline.         | with the BUSY bound asserted, in |        |
|      | short.                                       |          |                                              | CI and in gate-level simulation  |        |
|      |                                              |          |                                              | of the changed top (run r14); 21 |        |
|      |                                              |          |                                              | of 21 abort mutants caught in CI |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| F1   | The partition pads each lane input with      | medium   | Each input is padded to a 12 ps hold target  | Per-input padding in the run     | open   |
|      | ceil((10 ps - slack) / 44 ps) HB4 cells, so  |          | at the pin with HB4 cells for the whole      | record and the partition's power |        |
|      | a few picoseconds of estimate move a whole   |          | multiples of 44 ps and one HB1 to HB4 cell   | breakdown naming the padding     |        |
|      | cell: lane_err[1] got one in release 1.3     |          | for the rest, so that its estimated slack    | (run r16); lane-input hold at    |        |
|      | against two in 1.2, and the top's lane-input |          | lands within about 8 ps of the target; the   | the top's pins at FF within the  |        |
|      | hold at FF fell from +33.8 to +22.4 ps with  |          | padding of each input is reported            | stated band in the release run   |        |
|      | no change of design.                         |          | (specification, section 8.1).                | of release 1.5. Run r17: the     |        |
|      |                                              |          |                                              | estimates land at 12.0 to 22.2   |        |
|      |                                              |          |                                              | ps, but the top's 904 lane-input |        |
|      |                                              |          |                                              | pins hold +23.5 to +37.2 ps at   |        |
|      |                                              |          |                                              | FF, above the band; not traced.  |        |
|      |                                              |          |                                              | Run r19 (release 1.6): the same. |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| F2   | The derivative's tree, rebuilt on release    | low      | Each top's tree is built with the memory     | Clock reports of both tops at SS | passes |
|      | 1.4's netlist, put six buffers in series     |          | clock gates in it (specification, sections 6 | and FF in the release run of     |        |
|      | below core_clk_tap_3 where release 1.3 had   |          | and 7.1); the flat clock report gives        | release 1.5, with the cause of   |        |
|      | four: skew rose from 39.7 to 56.4 ps and the |          | insertion and skew below each tap and the    | any move over 10 ps: run r17's   |        |
|      | latest SRAM clock pin from 494.8 to 519.8    |          | latency of each SRAM clock pin.              | record lists them (released top  |        |
|      | ps, and memory clock gates will sit on those |          |                                              | 47.8 ps skew SS, SRAMs 460.4 to  |        |
|      | branches next.                               |          |                                              | 483.9 ps; derivative 67.0 ps,    |        |
|      |                                              |          |                                              | SRAMs 510.5 to 555.7 ps); the    |        |
|      |                                              |          |                                              | rebuilt partition's rx_clk and   |        |
|      |                                              |          |                                              | Gray bus moves were not traced.  |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
| G1   | The clock-tree stages disconnect every       | medium   | The gate stands where the memory's clock     | Clock-tree reports of both tops  | passes |
|      | memory clock pin and drive it from a BUFx12f |          | buffer stood, fed from the same point of the | with combined skew and memory-   |        |
|      | beside the nearest leaf, so a gate inside    |          | tree and driving the wire to the macro; the  | pin hold (run r16: 71.3 and 70.1 |        |
|      | the wrapper would drive nothing, and one at  |          | clock-tree stage hangs the gate's output,    | ps at SS, +11.6 and +10.7 ps at  |        |
|      | the pin would put the memory clock 20 to 30  |          | not the macro pin; each half of the          | FF); sign-off's power showing    |        |
|      | ps later, turning hold into the memories at  |          | derivative has its own gate (specification,  | the memory clock power gone;     |        |
|      | FF negative.                                 |          | section 7.1).                                | whole sign-off of both tops:     |        |
|      |                                              |          |                                              | SIGNOFF PASS of both with the    |        |
|      |                                              |          |                                              | release bars in run r17,         |        |
|      |                                              |          |                                              | combined skew after routing 65.8 |        |
|      |                                              |          |                                              | and 96.7 ps at SS.               |        |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------------+--------+
