.. ============================================================================
.. r16_power_recovery.rst
.. Power recovery of release 1.5: baseline, measures and development runs
.. ============================================================================

=====================================
Run r16: power recovery (release 1.5)
=====================================

Run r16 measures release 1.4's power on the specification's new window,
builds release 1.5's power measures through the whole flow at every level and
signs the result off in development runs. It is not a release run: that is a
clean ``make signoff`` and ``make signoff-ram16`` of the release 1.5 commit,
run r17. The tops were built once more after the seed queue change at the
end of this record; the figures of the results table are those of the
first layouts, and run r17 gives the final ones.

Every figure below is sign-off's, at TT on the workload run, counted from the
workload's first counted word to the last word of its last window (3,256 to
47,274 ns of the run's 102,096 ns, the FIGURE lines ``sweep_start_ns`` and
``sweep_end_ns``). The tables by class and unit were written by
``scripts/power_breakdown.py`` from sign-off's per-instance power and are
committed beside this record (``runs/r16/power_*.rst``).

Baseline: release 1.4 on the new window
=======================================

Release 1.4 was built again from commit 38c3e99 (release 1.4's design, the
README row after its records) in a build folder of its own. Every final DEF
equals release 1.4's release run (run r15): ``tdr_lane`` d4028ae3...,
``sigtuna_tdr`` b1a9f9da..., ``tdr_lane_ram16`` ae253569...,
``sigtuna_tdr_ram16`` b8f027cb.... Each level then ran sign-off's power check
alone (``signoff run LEVEL.toml --only power``, each in an out folder of its
own) with the limits of release 1.5.

===================  ===================  =================  ==================================
Level                Whole run, r15       Window, baseline   Goal (release 1.5)
===================  ===================  =================  ==================================
tdr_lane             21.566 mW            21.709 mW          20.5 mW at most
tdr_lane_ram16       21.7 mW              21.811 mW          20.5 mW at most
sigtuna_tdr          130.1 mW             130.716 mW         105.0 mW at most
sigtuna_tdr_ram16    167.4 mW             168.087 mW         122.0 mW at most
===================  ===================  =================  ==================================

The tops' ``--only`` runs found no whole run of their partitions, so
sign-off priced each partition by its Liberty alone and gave 43.881 mW
(``sigtuna_tdr``) and 80.844 mW (``sigtuna_tdr_ram16``), saying so in a
note. The tops' figures above add the partitions at their own runs' window
power (4 x 21.709 and 4 x 21.811 mW), as sign-off counts each copy of a
block with its own run's power; the breakdown script does that sum and
checks the rest against sign-off's figure (``--unpriced-partitions``).

The window raises each figure by 0.5 to 0.7% against the whole run: the
idle time after the sweep, which the whole run counted, draws less.

Breakdown and the measures it chose
===================================

The breakdown of release 1.4 on the window (``runs/r16/power_*_release_1_4.rst``)
put the power where the plan estimated it, with measured figures:

- Each SRAM macro drew 2.859 mW of clock-pin power and 0.129 mW of leakage,
  and sign-off adds the specification's 1.5 mW: 35.90 mW for the eight
  macros of ``sigtuna_tdr``, 71.80 mW for the sixteen halves of the
  derivative. The accumulator accesses a macro in a few tens of cycles of
  each 1,024-word window, so the clock-pin power (22.87 and 45.74 mW) was
  nearly all recoverable; the leakage and the specification's 1.5 mW are not.
- The partition: flip-flops 11.0 mW (6.18 on a free clock, 4.82 behind clock
  gates), combinational logic 7.14 mW, clock tree 2.62 mW, buffers 0.68 mW,
  lane-input delay cells 0.10 mW, hold cells 0.06 mW, spares 0.08 mW, leakage
  0.02 mW. A flip-flop whose clock runs costs about 1.25 uW at its clock pin
  whether its data move or not. The aggressor error delay (480 registers)
  drew 0.961 mW, although a self run, which the workload is, never reads it.
- The top's logic besides the macros: flip-flops on a free clock 4.15 mW, of
  which the accumulator's selection, add and write-data registers 0.88 mW,
  the deconvolution and divider 0.53 mW and the seed queues 0.38 mW, all
  holding through most of a sweep; the crossbar's 512 registers (1.53 mW)
  move data in every cycle. Clock tree 2.02 mW.

The measures, in the order of their saving, are therefore: a clock gate on
each memory macro (section 7.1 of the specification), the aggressor delay's
and the lag pipeline's gates in the partition, and gates on the top's
registers that hold (section 7.2). The lane-input padding, which finding F1
asked to make finer, draws 0.10 mW and was changed for its margin, not for
power (section 8.1).

Results
=======

Release 1.5's layouts (built from the design of commit f13d26d, final DEF
``tdr_lane`` 54f3da81..., ``sigtuna_tdr`` 0f0eeaf1..., ``tdr_lane_ram16``
7c4a56f0..., ``sigtuna_tdr_ram16`` 4ad5f167...) draw:

===================  ===========  ===========  ===========  ============  ======
Level                Release 1.4  Run r16      Change       Goal          Met
===================  ===========  ===========  ===========  ============  ======
tdr_lane             21.709 mW    20.329 mW    -1.380 mW    20.5 mW       yes
tdr_lane_ram16       21.811 mW    20.352 mW    -1.459 mW    20.5 mW       yes
sigtuna_tdr          130.716 mW   99.968 mW    -30.748 mW   105.0 mW      yes
sigtuna_tdr_ram16    168.087 mW   113.650 mW   -54.437 mW   122.0 mW      yes
===================  ===========  ===========  ===========  ============  ======

``tdr_lane``'s figure comes from its whole sign-off run, and
``sigtuna_tdr``'s is sign-off's own, with each partition at that run's
20.33 mW. ``tdr_lane_ram16`` and ``sigtuna_tdr_ram16`` ran the power check
alone, and the derivative's top figure adds its partitions at 20.352 mW as
above (sign-off's figure without them: 32.242 mW). The partitions meet their
goal by 0.171 and 0.148 mW, under 1%: that margin is thin, and a weakness
listed below.

By class, against release 1.4 (from the committed tables):

``tdr_lane``

.. include:: r16/classes_tdr_lane.txt
   :literal:

``tdr_lane_ram16``

.. include:: r16/classes_tdr_lane_ram16.txt
   :literal:

``sigtuna_tdr``

.. include:: r16/classes_sigtuna_tdr.txt
   :literal:

``sigtuna_tdr_ram16``

.. include:: r16/classes_sigtuna_tdr_ram16.txt
   :literal:

The cause of each saving, from the register groups of the per-instance
tables:

- Memory clock gates: the macros' clock-pin power fell from 22.870 to 0.124
  mW at the top and from 45.739 to 0.124 mW in the derivative (the gates pass
  an edge only with an access). The macros' leakage (1.031 and 2.062 mW) and
  the specification's 1.5 mW each stay.
- Aggressor delay gate: 0.961 to 0.042 mW in each partition, and the leaves
  of its subtree stop; the partition's clock tree fell by 0.27 mW.
- Lag pipeline gates: the pipeline's registers fell by about 0.10 mW and the
  combinational logic by 0.21 mW, because a word that the lockstep read
  skips (the core clock runs 6% faster than the lane clocks) no longer moves
  through the products and adder trees.
- Top register gates: the accumulator's registers 0.88 mW, the
  deconvolution and divider 0.53 mW, the seed queues 0.38 mW; the top's
  clock tree fell by 0.74 mW (0.99 mW in the derivative), the memories' eight
  (sixteen) BUFx12f clock buffers and the gated leaves among it.
- The partitions' saving counts four times at the top: 5.52 mW
  (``sigtuna_tdr``) and 5.84 mW (derivative).
- Against the savings: the new clock gates draw 0.02 to 0.03 mW, and other
  buffers rose by 0.09 mW in each partition and 0.11 mW at the top. In the
  derivative top they fell by 0.50 mW and combinational logic rose by 0.23
  mW; these small moves were not traced cell by cell.

Layout
======

The memory clock gates first failed the released top's global route: left
free in placement, the gates and their enable logic drew the second lane's
accumulator east of its SRAM pair, and 848 nets had to cross the cut east
of that pair against 781 tracks (release 1.3's top: 768 nets; release 1.4's
RTL through the same flow without the gates: 781). The global placement
stage now holds each gate beside its macro's clock pin, where the macro's
own pin stood for the placer up to release 1.4. The released top's global
route then ended with 6,979 gcell edges over their adjusted capacity and
none short of tracks; the derivative's with 9,700, none short either.

Clock tree, before routing (``runs/r16/*_cts_clocks.rpt``): with each gate
hung where the SRAM's clock buffer stood, the SRAM clock pins arrive 402.5 to
428.7 ps at SS in the released top (registers 357.4 to 390.0 ps) and 440.4
to 469.3 ps in the derivative (registers 399.2 to 428.0 ps). The registers
and SRAM clock pins together span 71.3 and 70.1 ps at SS, within the 100 ps
skew limit, and the worst hold into an SRAM at FF after the stage's repair
is +11.6 ps (``u_ram_aggr1.u_macro/wd_in[18]``) and +10.7 ps
(``u_ram_aggr2.u_hi/wd_in[47]``). Release 1.4's derivative tree had 63.2 ps
of register skew at this stage; release 1.5's has 28.8 ps.

Lane inputs (finding F1, ``runs/r16/tdr_lane_input_delay.rpt``): the
clock-tree stage now pads each of the 226 inputs to a 12 ps estimated hold
target. 189 inputs took an HB4 and an HB3 cell, 20 an HB4 and an HB2, 16 an
HB4 and an HB1, and ``lane_valid`` one HB2: 451 cells drawing 0.096 mW,
against 449 HB4 cells and 0.102 mW.

The flow's own final timing: ``tdr_lane`` +14.9 ps setup at SS, +10.2 ps
hold at FF; ``sigtuna_tdr`` +75.9 and +14.1 ps; ``tdr_lane_ram16`` +23.2 and
+10.1 ps; ``sigtuna_tdr_ram16`` +9.5 and +10.4 ps.

.. figure:: r16/sigtuna_tdr_routed.png

   The routed released top of run r16.

.. figure:: r16/sigtuna_tdr_ram16_routed.png

   The routed derivative top of run r16.

Sign-off
========

The partition's first whole sign-off run of these layouts passed every
check but ``record``, whose figures were still release 1.4's (``fail
power_mw: 20.329, recorded as 21.566``): 27 passed, setup +19.1 ps at SS,
hold +9.4 ps at FF, 25,719 placed cells, 59.2% utilization, IR drop 0.29%,
30 of 30 mutants of the draw "all" and 17 of 20 of "control" caught.

A first record run of the partition was stopped: a picture target given
another thread count rebuilt the layouts under it. The layouts were then
rebuilt at the flow's fixed eight threads, and each final DEF equals the
one measured above.

Mutants
-------

CI's run of commit 5f91e34 found the tops' mutant checks failing: the draw
"all" of ``sigtuna_tdr`` caught 25 of 30 and that of the derivative 24 of
30, against 26. Release 1.4 caught 27 and 26. The draw follows each
expression's text, and the clock gates brought two mutants into it that
change only power: 12, ``scan_en`` held at 1 at the test pin of lane 1's
word-sum gate, and 13, the divider held busy after its division; the
derivative also drew 14, the high half of ``u_ram_self1`` read in idle
cycles. Sign-off's notes say that it tried none of them for equivalence or
for differences that no output uses, because its prover cannot model the
design. The testbench, release 1.4's and locked, checks the ports.

The project's clock-gate checks (``tests/power/gate_checks.sv``) were
written for these: bound to every clock gate cell, they fail where a gate
passes an edge without its enable or the block's ``scan_en``, or where the
divider's gate stays open for more than a division's 17 edges. On the RTL
they pass every run of the bench; with every gate's test pin held at 1 they
fail at the first idle cycle, and with the divider held busy at the end of
its first division (``+test=stall``). A first version, bound to the gate
wrapper and the divider, caught nothing in sign-off's mutant runs, because
sign-off mutates a flattened copy of the RTL in which those modules are
gone; it was rebound to the gate cell, which stays. As an extra bench of
both tops, sign-off's ``--only mutants,coverage`` run of ``sigtuna_tdr``
then caught 27 of 30 and 19 of 20. Sign-off counts an extra bench outside a
release only: at a release the tops' draws stayed at 25 and 24 of 30. The
cause was found in the top's whole run below, and with it fixed the
testbench alone catches 27 of 30 at both tops.

Whole runs and the seed queues
------------------------------

The partitions' whole runs with ``--record`` (``signoff run
signoff/LEVEL.toml -j 8 --record``) ended ``SIGNOFF PASS tdr_lane`` (27
passed, the figures above) and ``SIGNOFF PASS tdr_lane_ram16`` (setup +25.7
ps at SS, hold +8.7 ps at FF). The released top's whole run of layout
0f0eeaf1 passed every check but ``rtl``, which ended in error: sign-off's
reading of the RTL left four memories (``$mem_v2``) that it could not map.
They were the four seed queues, whose entries release 1.5 writes each in a
process of its own behind the entry's gate (commit f13d26d); release 1.4's
queue, written in one process, was read as registers. The same reading was
behind the mutant notes above: the prover could not model the design.

Commit 5949d1d declares each entry's register in the entry's generate block,
so that the queues are registers again, with the same function and the same
gates. Both tops were built again from synthesis, the partitions unchanged
(final DEFs ``tdr_lane`` 54f3da81..., ``tdr_lane_ram16`` 7c4a56f0...,
``sigtuna_tdr`` 6b119dc8..., ``sigtuna_tdr_ram16`` 93855b43...). Sign-off's
mutant check of each top, run alone (``--only mutants``) with a copy of the
configuration without the extra bench, which is what binds at a release,
then caught 27 of 30 of the draw "all" and 19 of 20 of "control" at both
tops. Its proof now finished: mutant 12 was set aside (a change seen only
when a clock gate's test pin rises, with ``scan_en`` held at 0 as
``[[inserted]]`` says), 13 proved equivalent, and in the derivative 14 and
control mutant 109 set aside as changes of a RAM's idle pins or unused
reads; each was redrawn. The survivors are 4, 10, 23 and control 93 at both
tops, release 1.4's four (specification, section 10).

The released top's first whole run of layout 6b119dc8 with ``--record``
passed 28 checks, among them ``rtl``, ``equiv``, ``gatesim`` and
``mutants``, and failed ``levels``: the partition's whole run, which that
check reads, had been lost with the build folder when the machine was
replaced, and for the same reason its power priced the partitions by their
Liberty alone. Its figures were replaced by the runs below.

Record runs
-----------

The four levels were then signed off whole, one at a time and each with
``--record`` (``signoff run signoff/LEVEL.toml -j 14 --record``), on the
layouts named above, so that ``runs/signoff.csv`` holds release 1.5's
figures ahead of its release run:

.. code-block:: text

    SIGNOFF PASS tdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sigtuna_tdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tdr_lane_ram16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sigtuna_tdr_ram16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ===========  ==========  ============  ===========
Level                  Setup, SS    Hold, FF    Power (TT)    Cell area
=====================  ===========  ==========  ============  ===========
``tdr_lane``           +19.1 ps     +9.4 ps     20.329 mW     4,561 um2
``sigtuna_tdr``        +75.9 ps     +11.9 ps    99.968 mW     2,979 um2
``tdr_lane_ram16``     +25.7 ps     +8.7 ps     20.352 mW     4,559 um2
``sigtuna_tdr_ram16``  +14.3 ps     +8.7 ps     113.650 mW    3,093 um2
=====================  ===========  ==========  ============  ===========

The tops' power equals that of their first layouts (99.968 and 113.650 mW).
The derivative top's setup slack at SS is +14.3 ps in sign-off, against
+63.5 ps in release 1.4 (run r15) and +9.5 ps in the flow's own final
timing of its first layout. From sign-off's SS timing table, its worst
paths run from the ``seed2_ready`` input port into the seed queue's read and
count registers (``u_seed_fifo2.read_q[0]``, +14.3 ps; ``count_q[0]``, +19.4
ps), and the next is the enable of ``u_ram_aggr1``'s low-half clock gate
(+25.5 ps); the paths' cells were not read further.

An attempt at the release run with ``SIGNOFF_ARGS="--release --record"``,
made before these record runs, was refused by sign-off at each level
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``); its layouts, built from a clean checkout of commit
928b12b, have the same final DEF sums as above.

Weaknesses
==========

- The partitions meet their 20.5 mW goal by 0.17 mW (``tdr_lane``) and 0.15
  mW (``tdr_lane_ram16``), under 1%.
- The aggressor delay's saving holds for self runs, such as the workload;
  in an aggressor run the delay shifts on every word as before.
- The partition's setup slack at SS fell from +38.6 ps (release 1.4) to
  +19.1 ps in sign-off; the worst path is the deskew flush into the read
  pointer, as before.
- At the clock-tree stage the SRAM clock pins arrive up to 38.7 ps
  (released top) and 41.3 ps (derivative) after the latest register, where
  release 1.4's buffers put them at most 14.4 and 25.2 ps after; the gate is
  slower than the buffer it replaced. The gates were not fed from one level
  higher.
- Some small moves (other buffers, the derivative's combinational logic)
  were not traced cell by cell.
