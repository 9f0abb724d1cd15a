.. ============================================================================
.. integration.rst
.. Datasheet of sigtuna-tdr for chip integration
.. ============================================================================

=========================
sigtuna-tdr Integration
=========================

1 Outline and pins
==================

sigtuna-tdr is delivered as one hard block, ``sigtuna_tdr``, that holds four
placed copies of the lane partition ``tdr_lane`` (``u_lane0`` to ``u_lane3``)
abreast along its south edge. The north band above them holds the top's own
logic and eight ``fakeram_256x64`` SRAMs. Each partition sits over the
receiver of its lane, and the block's pins are on the south and west edges
only.

The outline and the pins below are read from the routed DEF of each level of
release 1.1 (run r09), and every figure of the later sections comes from that
run unless another is named. Run r10 signed both levels off again with the
shift constraints of section 6, on layouts with the same DEF checksums, and
gave the same figures, with 12 more timed endpoints at each level (the test
pins of the clock gates). Section 9 describes the ram16 derivative.

1.1 Outline
-----------

The outline is listed below. Coordinates are in micrometres from the
southwest corner of the top's die.

=========================  ====================================================
Item                       Value
=========================  ====================================================
top die                    377.892 x 143.100 um (54,076 um2)
core margin                0.54 um on every side
partition die              87.858 x 90.720 um (7,970 um2), placed in R0
partition origins          x = 6.480, 100.656, 195.264 and 289.440, y = 4.320
west strip, channels       6.480 um, then 6.318, 6.750 and 6.318 um
port buffer rows           y = 0.54 to 4.32, under the partitions
north band                 47.52 um, SRAM row from y = 100.56 to 142.56
SRAM pairs                 lanes 0 and 1 at x = 6.480 and 100.656, lanes 2
                           and 3 at x = 249.696 and 337.824, 33.44 um each
=========================  ====================================================

Each SRAM stands upright, 16.72 x 42.0 um, the self SRAM in R0 with its pins
west and the aggressor SRAM in MY with its pins east. Lane 3's partition
ends 0.594 um from the east edge of the die.

1.2 Top pins
------------

Every signal pin is a 0.024 x 0.084 um shape on the die edge, on M5 along the
south edge and on M4 along the west edge. The pins of every group are at least
0.096 um (two tracks) apart. Each lane pin stands at the x of the partition
pin behind it, so a lane group repeats the partition's spacing of 0.096, 0.192
or 0.288 um between neighbours. The groups are listed below.

=======================================  ====  =====  =====  ====================  ==========
Group                                    Pins  Edge   Layer  Range (um)            Pitch (um)
=======================================  ====  =====  =====  ====================  ==========
``core_clk``, ``core_rst_n``             2     south  M5     x 1.212 to 1.788      0.576
``seed0_*``, west strip                  27    south  M5     x 3.420 to 5.916      0.096
``rx_clk0``, ``rx_rst_n0``, ``lane0_*``  228   south  M5     x 7.500 to 91.116     0.096 min
``seed1_*``, channel 1                   27    south  M5     x 97.596 to 100.092   0.096
``rx_clk1``, ``rx_rst_n1``, ``lane1_*``  228   south  M5     x 101.676 to 185.292  0.096 min
``seed2_*``, channel 2                   27    south  M5     x 189.084 to 194.748  0.096 min
``rx_clk2``, ``rx_rst_n2``, ``lane2_*``  228   south  M5     x 196.284 to 279.900  0.096 min
``seed3_*``, channel 3                   27    south  M5     x 283.644 to 286.140  0.096
``rx_clk3``, ``rx_rst_n3``, ``lane3_*``  228   south  M5     x 290.460 to 374.076  0.096 min
``scan_*``                               21    west   M4     y 3.612 to 95.676     0.096 min
``ring_*``                               18    west   M4     y 3.036 to 90.876     0.096 min
=======================================  ====  =====  =====  ====================  ==========

The single pins that the later sections name are placed as follows:
``rx_clkK`` at x = 50.412, 144.588, 239.196 and 333.372 (the centre of
partition K), ``rx_rst_nK`` at x = 88.620, 182.796, 277.404 and 371.580,
``ring_clk`` at y = 59.964, ``ring_rst_n`` at y = 90.876 and ``scan_en`` at
y = 90.300. The scan pins lie in three clusters, ``scan_in[0]`` and
``scan_in[1]`` at y = 3.6 to 3.7, ``scan_out[0]`` and ``scan_out[1]`` at
y = 69.3 to 69.4 and the lane chains' pins from y = 94.2 to 95.7.

1.3 Partition pins
------------------

The partition's pins face the top only and are listed for reference. All are
on M5.

=====================================  ====  =====  ===================  ==========
Group                                  Pins  Edge   Range (um)           Pitch (um)
=====================================  ====  =====  ===================  ==========
``rx_clk``, ``rx_rst_n``, ``lane_*``   228   south  x 1.020 to 84.636    0.096 min
``core_clk``                           1     north  x 43.932             \-
``dsk_*``                              6     north  x 47.388 to 47.868   0.096 min
other core-side ports, ``scan_*``      421   north  x 1.020 to 86.748    0.096 min
=====================================  ====  =====  ===================  ==========

2 Clocks and resets
===================

2.1 Clocks
----------

The block has six clock pins. They are listed below with the periods at which
each mode times them.

==========================  =====================  ====================================  ==========  ==========
Clock                       Pin                    Source                                Period      Period
                                                                                         ``func``    ``shift``
==========================  =====================  ====================================  ==========  ==========
``core_clk``                south, x = 1.212, M5   1.0625 GHz, 17/16 of the word rate    0.941 ns    10 ns
``rx_clk0`` to ``rx_clk3``  south, under lane K    recovered clock of lane K, 1.000 GHz  0.9997 ns   10 ns
``ring_clk``                west, y = 59.964, M4   ring clock, 100 MHz                   10 ns       10 ns
==========================  =====================  ====================================  ==========  ==========

The lane clocks range from +300 to -5,300 ppm, and the lane period is that of
the fastest lane at +300 ppm. The slow end includes the spread-spectrum
down-spread and gives 1.0053 ns, which counts in the reset lengths.
``core_clk`` must stay faster than every lane clock, because the elastic
buffers would otherwise fill. The clocks are asynchronous to one another.
Every crossing between them lies inside the block (the Gray write pointer and
slot data of each lane, the ring's and the core's toggles and held data, and
the carried resets), each bounded to 0.70 ns without a hold check (sigtuna-tdr
Specification, section 8.4, Crossings). No path between two clocks is timed at
the pins, and the chip may treat the six clocks as asynchronous groups.

The clock figures of run r19, the release run of release 1.6, are listed
below. They come from the project's flat report on both levels' sign-off
extraction, every register of both levels timed from its clock's pin.

==============  ===========================  ==================  ==================  ==============
Clock           Registers                    Insertion SS        Insertion FF        Limit
==============  ===========================  ==================  ==================  ==============
``core_clk``    23,048 (4,156 top)           416.7 to 501.8 ps   264.3 to 340.2 ps   600 ps, 100 ps
                                             skew 85.1 ps        skew 75.9 ps        skew
``core_clk``    8 SRAM clock pins            448.5 to 484.9 ps   281.2 to 300.1 ps   600 ps
``rx_clkK``     2,066 in partition K         158.8 to 169.2 ps   89.0 to 101.1 ps    350 ps, 80 ps
                                             skew 9.8 ps         skew 11.7 ps        skew
``ring_clk``    228                          211.3 to 229.0 ps   124.0 to 132.9 ps   none
==============  ===========================  ==================  ==================  ==============

The SRAM clock pins lie within the registers' span at both corners. The Gray
buses of each partition arrive within 120.4 ps of launch and 54.9 ps of each
other at SS (55.0 ps and 19.9 ps at FF), against 700 ps and 200 ps.

2.2 Resets
----------

Each clock domain has its own active-low reset input. A reset is asserted
asynchronously and released inside the block through a synchronizer of each
domain that it clears, so the chip need not synchronize its release to any
clock. The resets are listed below with the minimum lengths of the interface
document (sigtuna-tdr Interface, section 7, Resets) and the longest chain
that each covers (sigtuna-tdr Specification, section 4.4, Minimum lengths).

================  =====================  ==============  =============  ========
Reset             Pin                    Minimum length  Longest chain  Margin
================  =====================  ==============  =============  ========
``core_rst_n``    south, x = 1.788, M5   40 ns           24.46 ns       15.54 ns
``rx_rst_nK``     south, under lane K    16 ns           4.59 ns        11.41 ns
``ring_rst_n``    west, y = 123.804, M4  40 ns           22.58 ns       17.42 ns
================  =====================  ==============  =============  ========

A minimum length counts only the time for which the input is low, and the
chains count edges of running clocks (0.941 ns core, 1.0053 ns lane, 10 ns
ring), so the clocks that a reset clears must run while it is asserted. The
resets may be asserted together, overlap and end in any order. Each chain
starts at the assertion of its own reset, so the minimum lengths do not add.
The core and ring reset pins reach their synchronizers within 700 ps, and each
lane reset pin reaches its partition within 100 ps of its 700 ps, with no hold
check on any of them.

After ``rx_rst_nK`` rises, the lane words at the first two ``rx_clkK`` edges
are ignored. The word at the third edge is written, or the word at the fourth
when the rise falls close to an edge. After ``core_rst_n`` rises, lane words
are written again within 7.7 ns and the configuration is back in the core
within about 34 ns. ``seedK_valid`` falls within three core cycles of
``core_rst_n`` falling. ``ring_out`` is 0x00 until the second ``ring_clk``
edge after ``ring_rst_n`` rises, and the ring master must then send at least
seven idle bytes before the first frame.

3 Lane interface timing
=======================

The receiver launches each lane word on ``rx_clkK`` as that clock reaches the
block's south edge. A lane word must therefore stay stable until 40 ps after
the ``rx_clkK`` edge at the pin, and be valid 450 ps after the edge, counted
from the mean arrival of ``rx_clkK`` at the lane input registers
(sigtuna-tdr Specification, section 8.1, Lane interface timing). The two
references are listed below.

=========  ==============  ========================================================
Check      Limit           Counted from
=========  ==============  ========================================================
hold       40 ps minimum   the ``rx_clkK`` pin, so the block's own rx insertion
                           delay counts against it
setup      450 ps maximum  the mean arrival of ``rx_clkK`` at the lane input
                           registers, so insertion delay does not take from it
=========  ==============  ========================================================

The 450 ps leave 0.9997 - 0.450 - 0.030 = 0.520 ns inside the block to the
input register, including the top's wire to the partition pin. Hold repair in
the partition adds its rx insertion delay, less the 40 ps, on every lane
input. Both modes' constraints of both levels state the lane inputs so, and
the top's timing views carry this requirement. Chip integration times the lane
inputs from the pins on those views, with its own driver and wire, because the
views are written without a driving cell at the ports. The worst lane input at the top
holds by 62.2 ps at SS and 33.8 ps at FF in run r09, counted from the pin.

4 Seed and ring interfaces
==========================

The seed streams and the ring are listed below. Each budget is the time
outside the block, counted from the mean arrival of the clock at the port
registers, and its minimum is 0 ps.

===================  ===========================================  ============  ========
Interface            Ports                                        Clock         Budget
===================  ===========================================  ============  ========
seed stream K        ``seedK_valid``, ``seedK_lag`` (9),          ``core_clk``  480 ps
                     ``seedK_coef`` (16) out, ``seedK_ready`` in
configuration ring   ``ring_in`` (8) in, ``ring_out`` (8) out     ``ring_clk``  4.5 ns
===================  ===========================================  ============  ========

A seed passes at a ``core_clk`` edge at which ``seedK_valid`` and
``seedK_ready`` are both 1, and a stalled stream holds back only its own lane.
The seed encoding is given in sigtuna-tdr Interface, section 2.3, Seeds, and
the handshake in section 6.4, Seed streams.

The ring carries one byte on each ``ring_clk`` rising edge and repeats it on
``ring_out`` one cycle later, except for the bytes that the block changes. The
protocol is given in sigtuna-tdr Interface, section 5.1, Protocol, and the
registers in section 5.2, Registers.

5 Power
=======

The block has one supply pair, VDD and VSS, in one voltage domain. Its supply
pins are listed below.

=========  ====  =====  ============  =========  =====  ===========================
Level      Net   Layer  Direction     Width      Count  Pitch per rail
=========  ====  =====  ============  =========  =====  ===========================
top        VDD   M9     north-south   4.0 um     45     10.8 um, x = 9.56 to 484.76
top        VSS   M9     north-south   4.0 um     46     10.8 um, x = 4.16 to 490.16
partition  VDD   M6     east-west     0.288 um   14     5.4 um
partition  VSS   M6     east-west     0.288 um   14     5.4 um
=========  ====  =====  ============  =========  =====  ===========================

The top's M9 straps run 123.138 um from south to north. The chip connects to
them only, and the top reaches each partition's M6 pins through its own M7 and
M8 straps.

The chip's grid must feed the top's M9 straps every 21.6 um along each rail,
on every second strap of the rail. The IR figures assume a 16 um pad at each
feed, with the VSS feeds 5.4 um east and 10.8 um north of those of VDD. With
pads 43.2 um apart the top dropped 1.87% on VDD and 2.07% on VSS over the
partitions (run r05).

The static IR drop of 2% per rail is split between the levels, because their
drops add. The shares and the measured drops are listed below.

===========================================  =======  ===========================  ========
Path                                         Share    Measured                     Run
===========================================  =======  ===========================  ========
partition, M6 supply pins to any cell        0.5%     0.32% VDD, 0.34% VSS         r09
top, M9 feeds to partition pins, top cells   1.5%     0.91% VDD, 0.94% VSS         r09
and SRAMs
sum, worst rail                              2.0%     1.28% (VSS)                  r09
===========================================  =======  ===========================  ========

The top's drop takes each partition at its own workload power of 21.6 mW
and the SRAMs at their Liberty power. The block draws 130.2 mW on the bench
workload at TT, 24.1 mW of it in the SRAMs by sign-off's instance table
(release 1.0's notes gave 124.4 mW for the SRAMs, which that table does not
support: it held 24.1 mW in run r08 too).

5.1 Power on the workload (release 1.6)
---------------------------------------

The SRAM clocks and the register groups that hold through a sweep are
clock-gated (sigtuna-tdr Specification, sections 7.1 and 7.2). Sign-off's
power at TT, counted over the workload's sweep (from its first counted word to
the last word of its last window), is listed below by level against release
1.4 on the same window (runs r16 and r19).

=====================  ===========  ===========  ======================================
Level                  Release 1.4  Release 1.6  Largest parts (release 1.5, run r17)
=====================  ===========  ===========  ======================================
``tdr_lane``           21.71 mW     20.33 mW     flip-flops 10.0, logic 6.9, clock
                                                 tree 2.3 mW
``sigtuna_tdr``        130.72 mW    99.99 mW     partitions 4 x 20.33, SRAMs 13.2
                                                 (12.0 of it the specification's
                                                 1.5 mW each), top logic 5.5 mW
``tdr_lane_ram16``     21.81 mW     20.35 mW     as ``tdr_lane``
``sigtuna_tdr_ram16``  168.09 mW    113.58 mW    partitions 4 x 20.35, SRAMs 26.2
                                                 (24.0 of it the specification's),
                                                 top logic 6.1 mW
=====================  ===========  ===========  ======================================

What chip integration sees of the memory clock gates: each SRAM macro (each
half in the derivative) is clocked through its own ICGx5 cell
(``u_ram_*.u_clock_gate.u_icg``, ``u_ram_*.u_lo_gate.u_icg`` and
``u_ram_*.u_hi_gate.u_icg``) inside the top, whose test enable is
``scan_en``. The gates are internal: no pin, constraint or clock of the
block changes. With ``scan_en`` at 1 every gate passes the clock, so in
shift mode the SRAMs are clocked in every cycle. The SRAM clock pins are held
to the core clock's 600 ps insertion limit and, with the registers of both
levels, to its 100 ps skew limit. Their latency per memory, from the flat
clock report of run r19, is 448.5 to 484.9 ps at SS and 281.2 to 300.1 ps at
FF in the released top, and 495.8 to 534.4 ps at SS and 318.4 to 344.7 ps at
FF in the derivative. With the registers the skew is 85.1 ps (released top)
and 68.1 ps (derivative) at SS. The IR drop figures of section 5 are run
r09's, which took each partition at 21.6 mW. Release 1.6's own checks give
0.29% in the partition, 0.88% at the top and 1.18% together (run r19).

6 Scan and test mode
====================

The block has ten scan chains, none of which mixes clock domains. Each chain
starts and ends on the west edge. The chains are listed below with the
flip-flops of each as stitched in the layouts of section 1.

=====  ======================  ============  ==========  ======
Chain  Contents                Clock         Flip-flops  Spares
=====  ======================  ============  ==========  ======
0      top, core side          ``core_clk``  4,152       40
1      top, ring               ``ring_clk``  224         8
2 + K  lane K, core side       ``core_clk``  4,721       44
6 + K  lane K, receive side    ``rx_clkK``   2,062       20
=====  ======================  ============  ==========  ======

The flip-flops of each chain, as the scan check of run r19 counts them, include
its spare flip-flops (section 6.1).

``scan_en`` is 0 in the functional mode and 1 in the shift mode. It is also
the test enable of every clock gate, which is open in shift. The functional
mode holds ``scan_en`` at 0 by case analysis. The shift mode holds the scan
enable (SE) of every scan flip-flop at 1 instead and leaves the test pins of
the clock gates free, because ``sta`` and ``openroad`` pass only the falling
clock edge through the kit's clock gates where a constant holds their test
pin at 1. ``scan_en`` then has the input delay of a core-side scan input
(627 ps in the partition, 94 ps at the top) and is timed into the gates'
test pins. Its switching between the modes is not timed and must be complete
before the first clock edge of the new mode. The shift mode runs every clock
pin at 100 MHz under its functional name. The reset synchronizers
stay out of the chains, and the reset inputs must be held high during shift.
Only the two modes are timed.

The scan ports keep a tenth of their clock's functional period outside the
block in both modes: 94 ps on chains 0 and 2 to 5, 1.0 ns on chain 1 and 100 ps
on chains 6 to 9. In shift the top has +133.5 ps of setup slack at SS and the
partition +158.0 ps, with +12.8 ps and +9.4 ps of hold at FF (run r19). All ten
chains flushed with no wrong bit in the project's scan simulation of the routed
netlists.

6.1 Spare cells
---------------

From release 1.3 every level holds spare cells for a change of function in
metal and vias only. They stand in clusters of 18 cells (4 ``SDFHx1``, 2
``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx2``, 2 ``BUFx4``, 2 ``AO22x1``, 1
``OA21x2``, 1 ``XOR2x1``, 1 ``TIELOx1`` and 1 ``TIEHIx1``, all LVT), spread
over the logic of each clock domain. The clusters of each level are listed
below.

==================  ============  ========  =====  ==============================
Level               Clock         Clusters  Cells  Places
==================  ============  ========  =====  ==============================
tdr_lane            ``core_clk``  11        198    over the partition's core logic
tdr_lane            ``rx_clk``    5         90     along the receive side
sigtuna_tdr         ``core_clk``  10        180    eight in the band above the
                                                   partitions, two in the channels
sigtuna_tdr         ``ring_clk``  2         36     among the ring's registers
==================  ============  ========  =====  ==============================

The ram16 derivative's levels hold the same numbers. The instances are named
``spare_CLOCK_NN_KIND_I`` (for example ``spare_core_clk_03_nand2_1``), and
``scripts/spare_clusters.tsv`` lists the clusters that the spare check
expects. Spare flip-flops are clocked from the clock net of their domain on
an ungated branch of its tree, have their data input tied low and sit in
their domain's scan chain with the other flip-flops, so that the chain
lengths above include them. Spare gate inputs are tied low by their
cluster's ``TIELOx1``, their outputs are open, and every spare is placed
fixed and kept from repair. An integrator must leave them in place, keep
them out of any later repair, and shift the spare flip-flops with the rest
of the chain. Their values carry no function.

6.2 The metal-only change of release 1.4
----------------------------------------

Release 1.4 adds the run abort (CTRL bit 2 ABORT, STATUS bit 2 ABORTED;
interface document) to ``sigtuna_tdr`` in metal and vias only, on release
1.3's top (sigtuna-tdr Specification, section 5.9). Its new register bits
are three spare flip-flops, named as spares in the changed netlist:

============================  ============  ====================================
Instance                      Clock         Register of the RTL
============================  ============  ====================================
``spare_ring_clk_00_dff_3``   ``ring_clk``  ``u_ring.cmd_abort``, held bit of
                                            the command crossing
``spare_core_clk_09_dff_3``   ``core_clk``  ``u_ring_core.abort_request``
``spare_core_clk_09_dff_2``   ``core_clk``  ``u_sweep.aborted``
============================  ============  ====================================

STATUS bit 2 uses the existing ``u_ring_core.status_data[2]`` and
``u_ring.status_q[2]``, which release 1.3 held at 0. Sign-off's ``[frozen]``
check of the changed top against release 1.3's top found no change of its
ports, pin shapes, outline, clock tree (cells, places and sinks) or base
layers (the same cells in the same places, fillers too), in run r13's
``--only`` run and again in the changed top's whole sign-off of run r14. The
partitions, their views and the scan chains are release 1.3's; the spare
flip-flops that now hold function still shift in their chains.

From release 1.5 the released top is built from its RTL again through every
stage, so the spare cells that release 1.4 wired are spares again, and the
abort's registers carry their RTL names (``u_ring.cmd_abort``,
``u_ring_core.abort_request``, ``u_sweep.aborted``); the constraints of both
tops, ``constraints/sigtuna_tdr_*.sdc`` and ``constraints/ram16/``, name
``u_ring.cmd_abort`` among the held registers. The rest of this section
describes release 1.4.

An integrator who took release 1.3's views must take the top's new netlist,
GDS, parasitics, timing views and constraints, and rerun the top's timing
with them: the constraints in ``constraints/release_1_4/`` hold the spare
``cmd_abort`` flip-flop with the command crossing's held registers, and
release 1.3's would time its path to the core as one core cycle. Chip-level
checks of the top's layout (DRC, LVS, antenna) must be run again on the
changed wires. The partitions' views and the top's pins are unchanged, so
the chip's floorplan, grid and clock entry stay as they are. The ram16
derivative is built from the new RTL through its whole flow, and its views
are all new.

The hand-off of release 1.4 (``make handoff``, run r15) holds these names in
its plain SDC: every file of the changed top, in both modes and at SS, TT
and FF, has ``spare_ring_clk_00_dff_3`` among the ring's held registers in
the bound to ``core_clk`` and its hold exception, and every file of the
derivative's top has ``u_ring.cmd_abort$_DFFE_PP_`` there. Each read back on
its level's hand-off netlist with no unconstrained endpoint.

7 Views
=======

``make handoff`` builds the views of each level into ``build/handoff/LEVEL/``,
where LEVEL is ``tdr_lane`` or ``sigtuna_tdr`` or a level of the ram16
derivative (section 7.2), together with a manifest that
gives each file's kind, corner, mode and the command that wrote it. The views
are listed below.

=========  ================================================================
View       Made from
=========  ================================================================
GDS        the routed layout, merged with the kit's cell layouts, the
           SRAMs and, at the top, the partition's GDS. The SRAM cell is
           empty, because the kit has no layout for it.
LEF        at the top, an abstract written from the routed layout, and for
           the partition, the abstract that the top was built on
Liberty    SS, TT and FF for each mode, each written in a session with one
           corner loaded, on that corner's sign-off extraction, and from
           constraints without the port driving cell
netlist    the routed netlist, with and without supply pins
SPEF       SS, TT and FF, copied from the sign-off extraction
SDC        plain constraints of each mode at SS, TT and FF, written by the
           timer from sign-off's copy of the routed layout on that corner's
           extraction (section 7.1)
=========  ================================================================

One corner is loaded per session, because with several loaded every model
took the slow clock-to-output. The driving cell is left out, because the model
would count it into every arc, so the chip's timing adds its own driver. The
top's models read the partition's Liberty view of the same corner in both
modes. The models leave out path exceptions given with ``-through`` or
``-to``, so they can be tighter than the layout. The SPEF, the models and the
SDC need the extraction of a whole sign-off run, so ``make signoff`` must have
run on the same layouts first.

Some figures rest on models rather than on layouts. They are listed below.

====================================================  ==================================
Figure                                                Rests on
====================================================  ==================================
SRAM read timing, 0.218 ns typical clock-to-output,   the SRAM's typical-only model,
0.24 ns with the 10% derate, 562.4 ps of slack on     derated by 10% either way
the worst read path at SS (run r10, flat timing
from the SRAM clock pins)
SRAM power in the IR figures, 24.1 mW for the         the typical-only model's power
eight on the bench workload                           tables
the top's own timing, clock figures and lane-input    the partition's LEF abstract and
hold                                                  its SS, TT and FF timing views
partition power in the top's IR figures, 21.6 mW      the partition's own run (r09)
====================================================  ==================================

Planned at SS with 0.32 ns of SRAM clock-to-output, the worst read path still
keeps about 435 ps of slack. The flat timing across both levels uses the
netlists and parasitics of both levels and no abstract.

7.1 Constraint files
--------------------

The port budgets of both levels count from the mean arrival of each clock at
the port registers, which the sign-off constraints in ``constraints/`` measure
on the layout through ``/opt/signoff/sdc.tcl``, the sign-off command's SDC
procedures. Those files still source it and are not part of the hand-off. The
hand-off holds plain SDC instead, one file for each level, mode and corner,
as listed below.

============================  ===============  =====  ======
File                          Level            Mode   Corner
============================  ===============  =====  ======
``tdr_lane_func_ss.sdc``      ``tdr_lane``     func   SS
``tdr_lane_func_tt.sdc``      ``tdr_lane``     func   TT
``tdr_lane_func_ff.sdc``      ``tdr_lane``     func   FF
``tdr_lane_shift_ss.sdc``     ``tdr_lane``     shift  SS
``tdr_lane_shift_tt.sdc``     ``tdr_lane``     shift  TT
``tdr_lane_shift_ff.sdc``     ``tdr_lane``     shift  FF
``sigtuna_tdr_func_ss.sdc``   ``sigtuna_tdr``  func   SS
``sigtuna_tdr_func_tt.sdc``   ``sigtuna_tdr``  func   TT
``sigtuna_tdr_func_ff.sdc``   ``sigtuna_tdr``  func   FF
``sigtuna_tdr_shift_ss.sdc``  ``sigtuna_tdr``  shift  SS
``sigtuna_tdr_shift_tt.sdc``  ``sigtuna_tdr``  shift  TT
``sigtuna_tdr_shift_ff.sdc``  ``sigtuna_tdr``  shift  FF
============================  ===============  =====  ======

Each file is written by ``write_sdc`` in a session with one corner loaded,
after the sign-off constraints of its mode have been read on sign-off's copy
of the routed layout and that corner's extraction. It holds the constraints
as the timer holds them: the propagated clocks with their uncertainty, the
case analysis of the mode, the derates, the driving cell and load of the
ports, the port delays and the path exceptions. It sources nothing and calls
no procedure, and its first lines name the level, mode and corner and set
the units (ps, fF).

A budget counts from the rising edge of its clock at the register clock pin
that ``-reference_pin`` names, which is the register nearest the mean arrival
at that corner, so the chip's timer must propagate the block's clocks. The
lane inputs name no pin, and their maximum delay holds the mean arrival as a
number. At the top alone the lane input registers lie inside the partition's
timing view, so the mean arrival of ``rx_clkK`` counts as 0 and the top's
lane-input maximum is 450 ps from the pin, as sign-off timed the top. Only
flat timing of both levels counts it from the mean arrival of section 3. The
values on the layouts of release 1.1 are listed below.

====================================  ==========  ==========  ==========
Item                                  SS          TT          FF
====================================  ==========  ==========  ==========
partition lane-input maximum, both    583.314 ps  548.499 ps  529.602 ps
modes
top lane-input maximum, both modes    450.000 ps  450.000 ps  450.000 ps
reference pins in each file           2           2           2
====================================  ==========  ==========  ==========

Every reference pin differs between the corners, so no file serves another
corner. The modes differ in their clocks, their case analysis and the input
delay of ``scan_en``. The registers behind the clock gates keep their rising
clock in both modes, so both modes have the same reference pins and
lane-input maximum, and every file holds exactly the port delays and
reference pins that sign-off timed.

``make handoff`` reads every file back in the open timer (``sta``) without
``/opt/signoff/sdc.tcl``, on the level's hand-off netlist and the Liberty of
its corner, at the top with the SRAM's and the partition's view of that
corner. The read-back fails on any warning or error of ``read_sdc``, on a
file that holds anything but SDC commands, on a port without an input or
output delay at either side, on a reference pin that its clock does not
reach rising, and on any unconstrained endpoint. Clock ports are exempt,
and so are the ports listed below, which the constraints leave without a
port delay on purpose. The read-back accepts such a port only where case
analysis holds it or a ``set_max_delay`` from the port times it, and its
log gives each with that reason.

=================  =========  ======================================  ====================================
Level              Mode       Ports                                   Reason
=================  =========  ======================================  ====================================
``tdr_lane``       func       ``scan_en``                             held at 0 by case analysis
``tdr_lane``       both       ``rx_rst_n``                            timed by ``set_max_delay`` alone
``sigtuna_tdr``    func       ``scan_en``                             held at 0 by case analysis
``sigtuna_tdr``    both       ``core_rst_n``, ``ring_rst_n``          timed by ``set_max_delay`` alone
=================  =========  ======================================  ====================================

Each ``rx_rst_nK`` of the top has a zero input delay on ``rx_clkK``, from
which the 100 ps bound to the partition's ``rx_rst_n`` pin counts. Without
it that pin has no clocked start and is an unconstrained endpoint.

The same run must see the read-back fail on three wrong files, or ``make
handoff`` fails. They are a copy of ``tdr_lane_func_ss.sdc`` without its
first ``set_input_delay`` line, the partition's sign-off constraints, and a
copy of ``tdr_lane_shift_ss.sdc`` that holds ``scan_en`` at 1 in place of
the scan flip-flops' enables. In the last, ``sta`` passes only the falling
clock edge through the clock gates, so 5,957 endpoints of the partition and
the reference pins among the gated registers go untimed.

7.2 The ram16 derivative
------------------------

The ram16 derivative holds sixteen ``fakeram7_128x64`` SRAMs in place of the
eight ``fakeram_256x64``, and its partition is the released partition RTL at
another outline. ``make handoff`` builds its two levels, ``tdr_lane_ram16``
and ``sigtuna_tdr_ram16``, as it does the released ones, and ``make
handoff-LEVEL`` builds a single level. The files take the level's name (for
example ``sigtuna_tdr_ram16_func_ss.sdc``), while the modules and cells inside
keep the released names ``tdr_lane`` and ``sigtuna_tdr``. The views of a
released level and those of its derivative must therefore never be read into
one design.

The derivative's top is written and read back with the LEF and Liberty of
``fakeram7_128x64`` and with the views of ``tdr_lane_ram16``. Its constraints
are the generated copies in ``constraints/ram16/``, which leave the same ports
free as the released top's. The three wrong files of section 7.1 are also made
from the derivative top's own files, and its read-back must fail on each. The
clock and Gray-bus reports of the derivative come from its own checks and are
copied to ``build/handoff/reports_ram16/``. The SPEF, the models and the SDC
need the extraction of a whole sign-off run of the derivative's levels
(``make signoff-ram16``).

8 Open items
============

Release 1.6 is not signed off. Sign-off passes at all four levels with the
release bars (``SIGNOFF PASS`` for ``tdr_lane``, ``sigtuna_tdr``,
``tdr_lane_ram16`` and ``sigtuna_tdr_ram16``, run r19), but the design is
signed off only when the project's own checks pass as well, and they fail on
targets that sign-off does not judge. These stay in the pending list, as
listed below.

=========================  ===============================  ==============================================
Item                       Figure (run r19)                 Cause
=========================  ===============================  ==============================================
top utilization            40.8% after routing against      The SRAMs stand upright, 42 um tall, because
                           52%                              the turned row left 2,383 router violations
                                                            at their M4 pins (runs r03 and r04), so the
                                                            band is 47.52 um tall over the whole width.
top aspect ratio           2.63:1 against about 5:1         The die-area goal is met with upright SRAMs
                                                            only with partitions taller than wide
                                                            (sigtuna-tdr Specification, section 5.7).
ram16 top utilization      44.0% after routing against      The band is 33.48 um, sized from the 784 nets
                           52%                              that cross its busiest SRAM cut in run r10's
                                                            placement (section 9).
=========================  ===============================  ==============================================

The placed cells number 131,941 (4 x 26,884 + 24,405, run r19, with 1,368
spare cells) against the planned 121,000, and the derivative's 131,306 (4 x
26,638 + 24,754). The top's excess is mostly taps and end caps beside every
partition and SRAM (5,253 cells) and timing repair (4,639 cells, of which
1,877 hold buffers, most of them on the partitions' inputs).

9 The ram16 derivative
======================

The derivative ``ram16`` is the same design with each profile memory made of
two ``fakeram7_128x64`` SRAMs of 16.72 x 21.6 um in place of one
``fakeram_256x64`` (sigtuna-tdr Specification, section 12). Its ports,
clocks, resets, modes, budgets and scan chains are those of the released
block. Its levels are ``tdr_lane_ram16`` and ``sigtuna_tdr_ram16``, whose
modules are still ``tdr_lane`` and ``sigtuna_tdr``, so the chip instantiates
it under the same names. The figures below come from the derivative's
sign-off runs of run r10.

9.1 Outline
-----------

The outline is listed below, in micrometres from the southwest corner of the
top's die.

=========================  ====================================================
Item                       Value
=========================  ====================================================
top die                    506.628 x 104.760 um (53,074 um2), aspect ratio 4.84
core margin                0.54 um on every side
partition die              120.042 x 66.420 um (7,973 um2), placed in R0
partition origins          x = 6.480, 133.056, 259.632 and 385.776, y = 4.320
west strip, channels       6.480 um, then 6.534, 6.534 and 6.102 um
port buffer rows           y = 0.54 to 4.32, under the partitions
north band                 33.48 um, SRAM row from y = 82.608 to 104.208
=========================  ====================================================

The SRAM pairs stand as listed below. In each pair the low half is mirrored
(MY) with its pins east and the high half stands in R0 with its pins west, so
both face the 6.48 um pin channel between them.

============  ======================  =====================  ======================
Memory        ``u_lo`` (MY), x        ``u_hi`` (R0), x       Above
============  ======================  =====================  ======================
self, lane 0  6.480 to 23.200         29.808 to 46.528       partition 0, west end
aggr, lane 0  46.656 to 63.376        69.984 to 86.704       partition 0
self, lane 1  133.056 to 149.776      156.384 to 173.104     partition 1, west end
aggr, lane 1  173.232 to 189.952      196.560 to 213.280     partition 1
aggr, lane 2  299.376 to 316.096      322.704 to 339.424     partition 2
self, lane 2  339.552 to 356.272      362.880 to 379.600     partition 2, east end
aggr, lane 3  419.904 to 436.624      443.232 to 459.952     partition 3
self, lane 3  460.080 to 476.800      483.408 to 500.128     partition 3, east end
============  ======================  =====================  ======================

The SRAM instances are ``u_ram_selfK.u_lo``, ``u_ram_selfK.u_hi``,
``u_ram_aggrK.u_lo`` and ``u_ram_aggrK.u_hi`` for lane K. ``u_lo`` holds
words 0 to 127 and ``u_hi`` words 128 to 255 of the memory.

9.2 Pins
--------

Every signal pin is a 0.024 x 0.084 um shape on the die edge, on M5 along the
south edge and on M4 along the west edge, in the same order as in section 1.2.
The groups are listed below, as ``scripts/pin_groups.py`` reads them from the
routed DEF.

=======================================  ====  =====  =====  ====================  ==========
Group                                    Pins  Edge   Layer  Range (um)            Pitch (um)
=======================================  ====  =====  =====  ====================  ==========
``core_clk``, ``core_rst_n``             2     south  M5     x 1.212 to 1.788      0.576
``seed0_*``                              27    south  M5     x 3.420 to 5.916      0.096
``rx_clk0``, ``rx_rst_n0``, ``lane0_*``  228   south  M5     x 11.244 to 122.700   0.096 min
``seed1_*``                              27    south  M5     x 130.044 to 132.540  0.096
``rx_clk1``, ``rx_rst_n1``, ``lane1_*``  228   south  M5     x 137.820 to 249.276  0.096 min
``seed2_*``                              27    south  M5     x 253.692 to 258.108  0.096 min
``rx_clk2``, ``rx_rst_n2``, ``lane2_*``  228   south  M5     x 264.396 to 375.852  0.096 min
``seed3_*``                              27    south  M5     x 380.220 to 382.716  0.096
``rx_clk3``, ``rx_rst_n3``, ``lane3_*``  228   south  M5     x 390.540 to 501.996  0.096 min
``scan_*``                               21    west   M4     y 3.132 to 74.076     0.096 min
``ring_*``                               18    west   M4     y 92.508 to 101.724   0.096 min
=======================================  ====  =====  =====  ====================  ==========

``rx_clkK`` stands at x = 66.492, 193.068, 319.644 and 445.788 (the centre of
partition K), ``rx_rst_nK`` at x = 111.468, 238.044, 364.620 and 490.764,
``ring_clk`` at y = 92.508, ``ring_rst_n`` at y = 101.052 and ``scan_en`` at
y = 74.076. The partition's pins follow the released order along its wider
edges, with ``core_clk`` at the middle of the north edge and ``rx_clk`` at
the middle of the south edge.

9.3 Differences from the released block
---------------------------------------

The differences that the chip sees are listed below.

=========================  ===================================  ===================================
Item                       Released (run r10)                   ram16 (run r10)
=========================  ===================================  ===================================
die                        377.892 x 143.100 um, 2.64:1         506.628 x 104.760 um, 4.84:1
SRAMs                      8 ``fakeram_256x64``, upright        16 ``fakeram7_128x64`` in pairs
placed cells               4 x 26,522 + 23,621                  4 x 26,311 + 24,286
top utilization, routed    40.3% (listed miss)                  43.7% (listed miss)
core_clk insertion, SS     399.5 to 448.4 ps, skew 49.0 ps      456.9 to 520.3 ps, skew 63.4 ps
core_clk at the SRAMs, SS  416.5 to 458.0 ps                    466.8 to 517.4 ps
top setup SS, hold FF      +47.8 ps, +11.4 ps                   +32.1 ps, +8.6 ps
flat hold, FF              +9.3 ps                              +5.4 ps
SRAM read path, SS (flat)  +562.4 ps                            +409.1 ps
static IR drop, sum        1.28% (VSS)                          1.55%
power, workload at TT      130.2 mW, 24.1 mW in SRAMs           166.4 mW, 71.8 mW in SRAMs
=========================  ===================================  ===================================

The hand-off of the derivative is built by ``make handoff`` beside the
released one, in ``build/handoff/tdr_lane_ram16/`` and
``build/handoff/sigtuna_tdr_ram16/``, with the same file kinds and names, the
level name in place of the released one. Its plain SDC holds the derate of
``fakeram7_128x64`` and every budget of the released block.
