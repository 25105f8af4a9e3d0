Top clock tree trials
=====================

The first clock tree of the top was built on the trial-8 placement (commit
a1fbc56 with the routed lane of route-2), with ``make top-cts``: the tree
builder with BUFx12 on an M5 wire estimate, the SRAM clock pins taken off
its nets and hung on a nearby leaf of the clk_pkt register tree afterwards.
It was stopped before repair, because the tree was far outside the
specification's limits. Insertion is the latest register arrival from the
``clk_core`` pin, skew the spread of arrivals (``cts:`` lines of
``build/flow/top/5_cts.log``)::

   cts: SS clk_pkt insertion 1604.9 ps skew 660.0 ps over 27336 registers
   cts: SS clk_core insertion 615.2 ps skew 325.4 ps over 5225 registers
   cts: SS clk_dma insertion 1073.7 ps skew 62.7 ps over 636 registers

The limits are 595 ps for clk_core, 714 ps for the divided clocks, and
100 ps of skew within each clock and at every crossing register pair.

Diagnosis
---------

The clock path to a clk_pkt register of the slot manager shows where the
time goes (SS, placement parasitics)::

   clk_core (in)                                  55
   delaybuf_186..189_clk_core (4 x BUFx12)       230
   clkbuf_regs_0 .. clkbuf_leaf_102 (7 levels)   596
   u_clocks.pkt_divider/CLK -> QN                683
   INVx1, u_pkt_mux (AO22x2)                     838
   delaybuf_165..172_clk_core, delaybuf_86..94_clk_pkt (17 x BUFx12)  1413
   clkbuf_regs_1_clk_pkt .. clkbuf_leaf_69 (7 levels)                1735

Two causes stand out:

1. The dividers were clocked as ordinary clk_core registers, at the end of
   the register tree, so every divided clock started 600 ps late. The plan
   puts the dividers and bypass muxes at the root.
2. The tree builder treats the 22 clk_core and 250 clk_pkt clock-gate and
   lane pins as macro sinks, builds a tree for them, and then balances the
   register tree against that tree plus the gated subtrees below it by
   chains of delay buffers at the register tree's root (17 BUFx12, 520 ps,
   on clk_pkt). The 242 clock gates of the clk_pkt domain make this
   the deepest branch.

Trials
------

Each trial ran the tree builder alone on the trial-8 placement, without
repair. From trial a on, the dividers' clock pins and the bypass muxes' test
inputs were taken off before it and joined to the ``clk_core`` pin's net
after it (in ``flow/top_cts.tcl`` at the time, since replaced by
``flow/top_clock.tcl``). Trials e to h were scratch scripts
and are not part of the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder options
     - clk_core (SS)
     - clk_pkt (SS)
     - clk_dma (SS)
   * - cts-1
     - stock, dividers on the register tree
     - 615 ps, skew 325 ps
     - 1,605 ps, skew 660 ps
     - 1,074 ps, skew 63 ps
   * - a
     - stock, dividers on the root
     - 806 ps, skew 613 ps
     - 1,170 ps, skew 420 ps
     - 844 ps, skew 44 ps
   * - b
     - as a, macro clusters of 16 within 40 um
     - 807 ps, skew 614 ps
     - 1,165 ps, skew 465 ps
     - 843 ps, skew 44 ps
   * - c
     - as a, ``-no_insertion_delay``
     - 810 ps, skew 613 ps
     - 1,076 ps, skew 355 ps
     - 875 ps, skew 258 ps
   * - d
     - as a, ``-delay_buffer_derate 0``
     - 806 ps, skew 613 ps
     - 1,170 ps, skew 420 ps
     - 844 ps, skew 44 ps

   * - e
     - as c, a BUFx12f on the pin's net at the spine's edge, dividers and
       muxes moved beside it
     - 642 ps, skew 525 ps
     - 1,053 ps, skew 350 ps
     - 864 ps, skew 256 ps
   * - f
     - as e, stock balancing
     - 641 ps, skew 508 ps
     - 1,167 ps, skew 420 ps
     - 851 ps, skew 41 ps
   * - g
     - as e, the dividers' inverters moved too, leaf clusters of 40 within
       80 um
     - 651 ps, skew 533 ps
     - 1,086 ps, skew 398 ps
     - 977 ps, skew 269 ps
   * - h
     - as g, buffers 100 um apart
     - 617 ps, skew 499 ps
     - 1,057 ps, skew 402 ps
     - 956 ps, skew 268 ps

Moving the dividers to the root took 435 ps off clk_pkt. The clk_core skew
of 613 ps in trials a to d counts the dividers themselves, now clocked
60 ps after the pin, among the clk_core registers. In trial a the clock pin's
net, unbuffered with the dividers on it, reached them after 205 ps and gave
their outputs a 171 ps clock-to-output, and nine delay buffers (280 ps)
still stood at the root of the clk_pkt register tree. None of the tree
builder's options removed the balancing chains.

In trial e the path to a gated clk_pkt register of the fragment buffer
reads, at SS: pin and root buffer 123 ps, divider clock-to-output 174 ps,
inverter and mux 234 ps (the inverter still far from the divider), six
levels of the clk_pkt tree 371 ps, the clock gate 31 ps and three levels
of its gated tree 147 ps, 1,081 ps in all. Without balancing (trials c, e,
g and h) the ungated registers of the same clock arrive 200 to 400 ps
earlier. Leaf clustering and buffer distance changed little: the depth
comes from building one tree over the whole spine above the gates and
another below each of them.

Own trunks
----------

Two more trials replaced the tree builder's top levels with trunks of the
project's own (a scratch script, not yet in the flow). Each clock gets an
H-tree of BUFx12f or BUFx16f along the spine's centre line to eight taps.
Lane clock pins hang on the taps, each tap's registers on a local buffer
whose net the tree builder builds, and the gated nets are built by the tree
builder too, listed by name, so that nothing is balanced by delay chains.
The clk_core trunk starts behind a chain of delay buffers that stands in
for the divider's clock-to-output and the mux.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - clk_core (SS)
     - clk_pkt (SS)
     - clk_dma (SS)
   * - t0
     - clock gates straight on the taps (up to 129 a tap)
     - 533 ps, skew 448 ps
     - 1,101 ps, skew 546 ps
     - 771 ps, skew 172 ps
   * - u4
     - clock gates on a tree of their own below each tap, dividers as
       DFFHQNx3 with an INVx4, BUFx16f in the trunks' first two levels,
       four delay buffers ahead of the clk_core trunk
     - 698 ps, skew 613 ps
     - 929 ps, skew 415 ps
     - 793 ps, skew 219 ps

   * - v4
     - as u4, the clock gates on one level of buffers under each tap,
       twelve gates a buffer
     - 663 ps, skew 578 ps
     - 892 ps, skew 377 ps
     - 793 ps, skew 219 ps

In u4 a gated clk_pkt register of the fragment buffer is clocked at
989 ps: 271 ps through the divider and mux, 173 ps of trunk, 189 ps in
three levels of the clock gates' tree below the tap, 42 ps in the gate and
140 ps in three levels of its gated tree. An ungated register of the slot
manager under the same tap is clocked about 190 ps earlier. Trial v4
replaced the clock gates' own tree by one level of buffers, twelve gates a
buffer, and took clk_pkt to 892 ps. Its skew of 377 ps counts the lanes'
clock pins, which arrive early on purpose: their own trees add 198 ps
(clk_pkt) and 240 ps (clk_core), which brings the lanes' registers level
with the top's. Sorted by arrival at SS, the v4 sinks are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Lane pins
     - Top registers, bulk
     - Latest
   * - clk_core
     - 402 to 410 ps
     - 5,153 of 5,214 between 500 and 650 ps
     - 663 ps, gated ``u_coverage.g_held`` registers
   * - clk_pkt
     - 599 to 621 ps
     - 26,591 of 27,328 between 700 and 900 ps
     - 976 ps, the 445 registers under ``u_slot_manager.l2_clk``
   * - clk_dma
     - none
     - 597 of 636 between 800 and 877 ps
     - 877 ps, ``u_release.u_dma_port.dma_data``

These arrivals come from a separate timing session on the trial's saved
database, which read the latest clk_pkt register at 976 ps where the
trial's own report gave 892 ps. The difference was not traced.

So the spread within the top's own registers is about 160 ps on clk_core
and 280 ps on clk_pkt, and every clock is still late: clk_core by about
70 ps and the divided clocks by about 160 to 260 ps. The clk_pkt insertion stays over the
714 ps limit unless the divider path (271 ps) and the gated trees (three
levels below each of the 255 gates) get shorter too. The clk_core skew of
these trials again counts the dividers.

Trunks in the flow
------------------

The top's clock stage is now ``flow/top_clock.tcl`` (``make top-cts``),
which builds the structure above and replaces the stock tree builder's
top levels:

- the pin's net gets a BUFx16f where it enters the spine, and runs to the
  spine's centre, where the three divider registers (DFFHQNx3, LVT), their
  next-state gates, the inverters (INVx4) and the bypass muxes (AO22x2,
  LVT) stand together;
- each clock has an H-tree of LVT BUFx16f and BUFx12f along the spine's
  centre line to eight taps, each on a row of its own;
- the lanes' clock pins hang on the taps; the clock gates hang six to a
  buffer under their tap; the other registers of a tap hang on one local
  buffer, and the tree builder builds only those local nets and the gated
  nets (``-clk_nets``), so that no branch is balanced by delay chains;
- the SRAMs' clock pins join the nearest leaf of their own clock's tree;
- then the stage measures, at SS, the latest register arrival of each
  branch and of the lanes' registers (a lane's pin arrival plus its own
  latest latency, 293 ps for clk_core and 240 ps for clk_pkt from the
  lane's ECO stage of route-2), and adds delay buffers (BUFx4, about 33 ps
  each): at the head of a trunk whose clock is early against the divided
  clocks, ahead of each early branch, and ahead of each clock gate whose
  gated tree is shallow. clk_core aims at the divided clocks' latest
  arrival but no later than its own 595 ps limit.

Two trials of the stage ran on the trial-8 placement without repair
(``CLOCK_ONLY=1``); arrivals of the top's own registers at SS, with
placement parasitics and the M5 clock-wire estimate, from a separate
timing session on each trial's database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Balancing
     - clk_core, top registers
     - clk_pkt, top registers
     - clk_dma
     - SRAM clock pins
   * - w1
     - trunks and branches
     - 480 to 578 ps
     - 472 to 634 ps
     - 576 to 626 ps
     - 593 to 625 ps
   * - w2
     - as w1, and each clock gate
     - 525 to 583 ps
     - 541 to 645 ps
     - 576 to 626 ps
     - 593 to 625 ps

In w2 the lanes' clk_core pins arrive at 263 to 277 ps and their clk_pkt
pins at 346 to 365 ps, so with the lanes' own latencies their latest
registers stand at about 570 ps (clk_core) and 605 ps (clk_pkt). All three
insertion limits are met at this stage (clk_core 583 ps against 595 ps,
divided clocks 645 ps against 714 ps). The spread is 58 ps within clk_core's
top registers (64 ps with the lanes'), 50 ps within clk_dma's and 104 ps
within clk_pkt's, 4 ps over the 100 ps limit. Between clk_core's earliest
and clk_pkt's latest register it is 126 ps; the own clock report on the
routed levels gives the figure at the crossing register pairs themselves.
In trial w1, 1,592 delay buffers were first added because the database and
the timer spell bracketed names differently and no branch found its
registers; the stage now stops when a branch has no timed register.

First flow run: the dividers' input
-----------------------------------

The first ``make top-cts`` with ``flow/top_clock.tcl`` (on the placement of
a1fbc56's RTL, rebuilt on the lane's ECO views; the tree was identical to
w2) timed before repair, at SS with placement parasitics::

   cts-before-repair: SS clk_core setup WNS -417.0 ps TNS -146701.6 ps
   cts-before-repair: SS clk_pkt setup WNS -226.9 ps TNS -18453.0 ps
   cts-before-repair: FF clk_pkt hold WNS -227.7 ps TNS -310931.0 ps

The three worst clk_core paths run from the input ``div_sync`` to the
divider registers (-407, -407 and -252 ps). The port's budget counts from
the mean clk_core arrival at the registers (583 ps in the path), and the
dividers stand at the root, clocked 89 ps after the pin, so the input lost
about 500 ps that no repair can give back; sign-off's clocks check also
wants port registers near the mean arrival. The RTL now takes ``div_sync``
into a register first (``xts_clocks.sv``), and the dividers restart one
edge later into the state that they hold after edge 1 of a regular count, so
the divided clocks keep their stated phase (the specification, Clocks and
div_sync; the bench's ``test=div_phase`` and the other runs pass on it).
The clk_pkt setup misses are clock-gate enables: a gate's clock pin stands
one gated tree (about 130 to 250 ps) ahead of its registers. The hold
misses are mostly scan paths between clocks, which the flow times in the
functional clocks because scan_en is left free for repair.

Flow runs on the frozen RTL
---------------------------

On c1803ea the top placed at clk_core -42.6 ps, clk_pkt -37.4 ps and
clk_dma +320.4 ps (158,353 cells, 70.7% of the rows), inside the -47 ps
placement target. The clock stage then ran three more times, each stopped
before the end of its repair:

- cts-3 balanced every branch and gate to the latest arrival of its clock,
  which one branch set at 649 ps; clk_core, held to its limit, stood 70 ps
  earlier than the divided clocks, and setup before repair read clk_core
  -255 ps. That branch held a clock gate that the tree builder had cloned:
  it moved 128 of the gate's 135 registers to the copy and built no tree for
  the copy's net, which is not in its ``-clk_nets`` list (530 ps of slew,
  279 ps through the gate).
- cts-4 stopped at a second call of the tree builder for that net
  (``[ERROR CTS-0065] Normalized values in the LUT should be in the range``).
- cts-5, the run in the flow now, gives such a net one level of buffers of
  its own, sets the divided clocks' target at their lanes' registers or the
  90th percentile of their branches, whichever is later, sets clk_core's
  target half a step inside its limit, and brings each branch and gate to
  its clock's target to the nearest step.

cts-5, latest register arrival of each branch at SS (``clock:`` lines of
``5_cts.log``)::

   clock: targets clk_pkt 623 clk_dma 623 clk_core 578 ps
   clock: after balance, clk_core branches 566 to 603 ps, lanes' registers up to 571 ps
   clock: after balance, clk_pkt branches 608 to 658 ps, lanes' registers up to 606 ps
   clock: after balance, clk_dma branches 606 to 631 ps

So clk_core reaches 603 ps, 8 ps over its 595 ps limit, and the divided
clocks 658 ps, inside 714 ps. Before repair::

   cts-before-repair: SS clk_core setup WNS -221.3 ps TNS -184313.3 ps
   cts-before-repair: SS clk_pkt setup WNS -183.0 ps TNS -6092.4 ps
   cts-before-repair: FF clk_pkt hold WNS -200.0 ps TNS -294379.7 ps

Of the 2,608 failing clk_core endpoints, 1,065 run from the coverage unit
into the retirement FIFO, 512 the other way and 483 from the release engine
into the coverage unit. One such path (coverage to retirement FIFO, both
clk_core) misses by 89 ps: its launch register is clocked at 588 ps (late,
with 5% derate) and its capture register at 505 ps (early), the two
branches sharing only the trunk, so the derates on about 500 ps of separate
clock path cost about 50 ps against the ideal clocks of placement.

cts-5's setup repair took 62 minutes (08:11 to 09:13) and ended with::

   final |  0 | 4228 | 559 | 33 | 221 | +0.1% | -68.766 | -2130.8 | -8396.6 | 689 | scan_out[19]
   [INFO RSZ-0045] Inserted 559 buffers, 7 to split loads.
   [WARNING RSZ-0062] Unable to repair all setup violations.

that is WNS -68.8 ps at ``scan_out[19]`` (its functional-mode budget of
470 ps from the mean clk_core arrival), TNS -8.4 ns over 689 endpoints.
Its hold repair then found 21,845 endpoints with hold misses (WNS -204 ps,
TNS -379 ns, the worst on scan inputs such as
``u_release.u_dma_port.dma_lba[22]/SI``) and had printed no progress line
after more than 75 minutes, when this record was written; the stage had
not ended. Most of these are scan paths whose launching register is in
another branch or clock, or a lane's scan output: a lane's clock pins
stand about 240 to 300 ps ahead of the top's registers, by design, and the
lane's fast-corner clock-to-scan-output is short.

A separate timing session on cts-5's tree before repair, at FF with scan_en
free as in the flow (``build/analysis/holdtally.tcl``), counted 10,449
endpoints that miss hold, by launching and capturing clock, pin and
launching level:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Clocks
     - Pin
     - Launched in
   * - 7,058
     - clk_pkt to clk_pkt
     - SI
     - the top
   * - 816
     - clk_pkt to clk_pkt
     - D
     - the top
   * - 576
     - clk_core to clk_pkt
     - D
     - the top
   * - 467
     - clk_core to clk_core
     - D
     - a lane
   * - 393
     - clk_core to clk_pkt
     - SI
     - the top
   * - 380
     - clk_pkt to clk_dma
     - D
     - the top
   * - 759
     - the rest
     -
     -

Two thirds are scan hops inside clk_pkt. The chains are stitched by place
alone, so neighbouring flops often hang on different branches, which share
only the trunk: the branches' spread and the derates on their separate
clock paths exceed the short scan wire. Stitching each chain along the
tree's leaves (flops of one leaf net in a row) would leave most hops on a
common clock path. The 467 misses from a lane come from its early clock
pins and its short fast-corner clock-to-output.

A scratch trial (``build/analysis/restitch.tcl``) stitched the top's four
chains again on cts-5's tree before repair, ordered by branch, leaf net and
place (67 branch changes over the four chains of 8,291 flops), and timed
hold at FF the same way: 2,553 endpoints miss hold, of them 27 scan inputs,
against 10,449 and about 7,800. The step is now in the clock stage
(``flow/scan_restitch.tcl``, called by ``flow/top_clock.tcl`` before the
repair). The same procedure, run alone on
cts-5's tree, gave 2,548 endpoints, and its netlist passed the scan shift
simulation through all 20 chains (``scripts/scan_shift top``, longest chain
8,291 flops), once the simulation had a model of the dividers' DFFHQNx3,
which its flop check compares with the kit's.

cts-6 ran the stage with the restitching (flow of 22b5310; the tree is
the same as cts-5's). It stopped in its first repair step::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   Error: top_clock.tcl, 652 ORD-2018

(``repair_design``), most likely on a pin of a buffer or net that the
restitching removed in the database while the timer still held it; the
restitching must therefore run before the constraints are read again, or
remove buffers through the timer's own commands. The flow now leaves the
step off (``SCAN_RESTITCH=0`` in the Makefile) until that is mended, so
``make top-cts`` runs as in cts-5. Before repair::

   scan_restitch: 33164 flops in 4 chains, 66 buffers without a load removed
   cts-before-repair: SS clk_core setup WNS -565.8 ps TNS -385785.5 ps
   cts-before-repair: SS clk_pkt setup WNS -605.1 ps TNS -25768.8 ps
   cts-before-repair: FF clk_pkt hold WNS -200.0 ps TNS -139958.0 ps
   cts-before-repair: FF clk_dma hold WNS -133.8 ps TNS -54799.6 ps

Hold at FF fell (clk_pkt TNS from -294 to -140 ns), but setup grew worse:
of the 745 endpoints more than 100 ps short at SS only 2 are scan inputs,
and the worst (-556 ps) is again the coverage accumulator, on functional
paths. The new order keeps each leaf's flops together but takes the leaves
of a branch by a coarse x band and the branches by name, so many scan hops
run far, and each output that now also drives such a hop slows its
functional path until repair buffers the scan wire. The next pass orders
the leaves of a branch and the branches themselves by a serpentine of their
places, and is judged after the repair.

A scratch global route of cts-5's tree before repair
(``build/analysis/grt0.tcl``, the stage's layer adjustments, 4 threads)
was still in its overflow iterations (nine of 50 in 30 minutes) when this
record was written, so the spine as placed (70.7% of its rows, before the
tree's and the repairs' cells) is congested for M2 to M7.

cts-7: the chains stitched along the leaves, in a fresh session
----------------------------------------------------------------

The tree stage now ends at ``5_1_cts.odb`` and the repair
(``flow/top_cts_repair.tcl``) reads it in a session of its own, where the
restitching runs before the timer reads the design. It orders clocks from
the latest to the earliest (clk_pkt, clk_dma, clk_core), then branches,
leaves and flops each by nearest neighbour. On the same tree the chains'
hops total 104,000 um with 451 over 20 um, against 184,000 um with 1,836
in cts-6 and 99,000 um for the chains stitched at placement. cts-7 ran on
the frozen RTL with the 7:4 lane of route-2 (flow of d0434d8)::

   cts-before-repair:      SS clk_core setup WNS -422.8 ps   SS clk_pkt setup WNS -291.8 ps
   cts-after-setup-repair: SS clk_core setup WNS  -39.7 ps   SS clk_pkt setup WNS  -49.4 ps
   [INFO RSZ-0046] Found 5407 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 501 hold buffers.
   cts: SS clk_pkt setup WNS -164.2 ps   FF clk_pkt hold WNS -106.7 ps TNS -24688.4 ps

The repair session took 1 hour 52 minutes in all. With both corners
loaded the hold repair left 870 endpoints, all on crossings between
clk_core, clk_pkt and clk_dma. Timed with the fast corner alone, the same
database misses hold at 25 endpoints by at most 9 ps. With several corners
in one session, a divided clock gets the slow corner's latency up to its
divider at the fast corner as well, so the fast corner's capture clock
stands too late on every crossing. The hold repair therefore chased misses
that sign-off, which times one corner at a time, does not see, and its
buffers cost 115 ps of clk_pkt setup. Hold is now repaired in two sessions
of one corner each (``flow/top_hold.tcl``, SS then FF), and the top's
global-route stage repairs no hold.

The top's registers arrive within 87 ps of each other on clk_pkt (571 to
658 ps), 67 ps on clk_core (536 to 603 ps) and 51 ps on clk_dma. The
stage's ``cts:`` lines had given 304, 521 and 51 ps, since they counted the
lanes' clock pins and the dividers; they now leave both out.

Trees on the 5:2 outline
------------------------

The lane's new outline (runs/top-congestion.rst) makes the die 526.7 um
wide and the spine 156 um high, so every trunk is longer and each lane's
clock pin stands 78 um from its tap. Trials a to f built the tree on a
scratch placement of the new outline (the abstract of the lane's
power-grid checkpoint, the old lane's timing views), with the lane's own
latency as measured at that time. Figures are the latest branch and the
lanes' latest registers at SS after balancing, from the stage's log.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core (595)
     - clk_pkt (714)
     - clk_dma (714)
   * - a
     - none (lane tree in RVT, 274 ps)
     - 613 ps, lanes 602 ps
     - 707 ps
     - 871 ps
   * - b
     - a buffer beside each lane's clock pin
     - 606 ps, lanes 601 ps
     - 717 ps
     - 721 ps
   * - d
     - lane tree in LVT (206 ps), LVT BUFx12f in the tree builder, every
       gated net buffered by the stage
     - 578 ps, lanes 546 ps
     - 909 ps
     - 994 ps
   * - e
     - as d, but the divided clocks' gated nets left to the tree builder
     - 578 ps, lanes 547 ps
     - 670 ps
     - 712 ps
   * - f
     - as e, ICGx4 on a gate that drives more than two buffers
     - 578 ps, lanes 547 ps
     - 670 ps
     - 672 ps
   * - g
     - as f, lane latency 201 and 183 ps (route-4), delay ahead of each
       stage-built leaf
     - 614 ps, lanes 582 ps
     - 666 ps
     - 668 ps

The slowest clk_core branch of trial a ran through four levels of the tree
builder below a clock gate of 156 registers spread over 166 x 97 um, behind
a repeater on the long wire to the gate (620 ps before any delay). The
lane's own tree in RVT took 274 ps of clk_core; in LVT BUFx12f it takes
206 ps at its clock stage and 201 ps routed. Lanes hung straight on a tap
saw a 138 ps slew at their clock pin, which the lane's timing view then
carries into every register; each now has its own buffer beside the pin
(13 ps slew). Trial c (LVT tree builder buffers alone) was stopped after
its first balance, with clk_core's branches up to 592 ps.

In trials d to g the clock gates' nets were meant to be buffered by the
stage, sixteen registers to a buffer. They were not: the tree builder's
repair of long clock wires, which runs on every clock net, had already
put two repeaters on each wide clk_core gate net, so the stage found few
sinks left and skipped them. Those gates' registers then spread from 370 to
578 ps below one gate (trial f, 208 ps of clk_core skew), and the delay
ahead of stage-built leaves in trial g found nothing to balance. In trial
g the lanes' registers fell one step below clk_core's target, and the
trunk's delay buffer took the latest branch with it to 614 ps; a trunk is
now delayed only while its latest branch stays half a step inside the
limit. cts-8 buffered clk_core's gates ahead of the tree builder, whose
repeaters then took them to 626 ps before balancing, and was stopped.

The flow (cts-9) therefore gives every gated net to the tree builder, as
cts-7 did, and keeps the rest: LVT BUFx12f in the tree builder, a buffer
beside each lane's clock pin, the stage's own buffering of the gates that
the tree builder clones (ICGx4 where a gate drives more than two buffers),
the trunk's limit, and clk_core's delay rounded down. Its figures before
balancing were clk_core up to 592 ps (lanes 546 ps), clk_pkt 635 ps (lanes
637 ps) and clk_dma 675 ps. After balancing (``build/flow/top/5_1_cts.log``,
SS, placement parasitics)::

   clock: after balance, clk_core branches 549 to 585 ps, lanes' registers up to 543 ps
   clock: after balance, clk_pkt branches 624 to 671 ps, lanes' registers up to 618 ps
   clock: after balance, clk_dma branches 625 to 672 ps
   cts: SS clk_core insertion 585.2 ps skew 99.3 ps over 5215 registers
   cts: SS clk_pkt insertion 671.4 ps skew 165.2 ps over 27328 registers
   cts: SS clk_dma insertion 672.2 ps skew 50.3 ps over 636 registers

Every clock is inside its insertion limit. clk_pkt's skew is not: its
earliest registers (506 ps, six in staging bank 2) hang two levels below
a local buffer, on a net of the tree builder that also drives the deeper
levels of its tree, so that neither the branch's nor a gate's delay
reaches them alone. Trial h (on cts-9's placement) gave every such
group of registers a leaf buffer of its own with delay ahead of it: 330
groups and 353 delay buffers took clk_core's latest register to 598 ps and
clk_pkt's skew to 173 ps, since the new leaves changed the loads of the
upper levels that also drive the deeper ones. It was not kept; the hold
repair covers those registers meanwhile. Trial i gave the tree builder
``-balance_levels``, as the lane's stage does; every figure came out as
in cts-9, so it was not kept either.

cts-9's repair after the tree (``build/flow/top/5_2_cts.log``) restitched
the four chains (hops of 115,000 um, 88 buffers without a load removed)
and took about 80 minutes::

   cts-before-repair: SS clk_core setup WNS -368.8 ps TNS -316945.7 ps
   cts-before-repair: SS clk_pkt setup WNS -181.8 ps TNS -32174.1 ps
   cts-repair: SS clk_core setup WNS -67.6 ps TNS -5649.2 ps
   cts-repair: SS clk_pkt setup WNS -148.3 ps TNS -798.3 ps
   cts-repair: SS clk_dma setup WNS 333.9 ps TNS 0.0 ps
   cts-repair: cells 170027 area 25992.8 um2 utilization 37.8%

clk_pkt's worst endpoint is a lane's scan input (``g_lane[3].u_lane/scan_in[1]``),
which the flow times at the functional period because it leaves scan_en
free for the hold repair of shift paths; sign-off times it in shift mode
at 10 ns. clk_core's worst paths cross from clk_pkt (the retirement FIFO and
the release engine) into the coverage unit, where clk_pkt's registers stand
about 130 ps later than clk_core's. The hold repair at SS and at FF, each
corner alone, was running when this record was written.

cts-9 at one corner, and the skew trim
--------------------------------------

The stage's figures above come from sessions with both corners loaded.
Timed at SS alone, as sign-off times it, the same database
(``build/flow/top/5_2_cts.odb``) gives the divided clocks 40 ps more
(analysis session on 5_2_cts.odb, SS, placement parasitics, M5 clock
estimate)::

   before: SS clk_pkt insertion 711.5 ps skew 165.2 ps over 27328 registers
   before: SS clk_core insertion 585.2 ps skew 99.3 ps over 5215 registers
   before: SS clk_dma insertion 712.6 ps skew 50.3 ps over 636 registers

clk_core is unchanged; with both corners loaded, a divided clock's latency
up to its divider takes the other corner's, as the hold repair found.
clk_pkt and clk_dma still lie inside 714 ps, by 2.5 and 1.4 ps. The clock
stage balanced its trunks in a session with both corners. Trial j ran the
same stage on place-10 with SS alone loaded (``build/flow-dev/top-ss``,
scratch, not kept)::

   clock: after balance, clk_core branches 549 to 585 ps, lanes' registers up to 543 ps
   clock: after balance, clk_pkt branches 664 to 712 ps, lanes' registers up to 658 ps
   clock: after balance, clk_dma branches 666 to 713 ps
   cts: SS clk_pkt insertion 711.6 ps skew 165.3 ps over 27328 registers
   cts: SS clk_core insertion 585.2 ps skew 99.3 ps over 5215 registers

It built the same tree to within 0.1 ps: each divided clock's latest
arrival is set by its slowest branch below the divider and the mux (230 ps
from the pin at SS), and the balancing only adds delay to the earlier
branches. The stage's own lines had read that branch 40 ps early. Bringing
the divided clocks down towards clk_core, as the crossings ask, takes a
faster slowest branch, not another balance target.

The hold repair then ran one corner a session (``flow/top_hold.tcl``):
at SS it took every clock to at least +12.6 ps and the rows to 175,613
cells; at FF, from -48.9 ps (clk_pkt, TNS -17.3 ns), to at least +13.4 ps
and 186,334 cells, 39.5% of the rows. Setup at SS before routing stood at
clk_core -76.5 ps and clk_pkt -59.2 ps (``5_3_cts.log``). Of the 970
clk_core and clk_pkt endpoints below 0 at SS, 471 cross from the retirement
FIFO (clk_pkt) into the coverage unit (clk_core), 228 and 191 run from the
coverage unit to the FIFO's rows and within itself, 70 lie in the tweak
unit, and 8 end at scan_out ports, which the functional constraints time
against clk_core (analysis session on 5_cts.odb).

The skew trim (``flow/skew_trim.tcl``, at the start of the global-route
stage) gives each group of early registers on one net a buffer of its own
beside them, sized by the group, and repeats until every register lies
within its clock's window of the latest arrival before the step, never
past it. A first try with one BUFx2 for every group, measured against the
latest arrival of each round, pushed clk_core's latest register from 585.2
to 614.3 ps in four rounds, past the 595 ps limit, and was stopped. With
the windows 90 ps for the divided clocks and 40 ps for clk_core, whose
registers sit 130 ps before the divided clocks' at the crossings, and a
guard of 30 ps (``build/flow/top/5_1_grt.log``)::

   skew_trim: round 6 clk_pkt latest 711.5 ps (before the step 711.5 ps) skew 87.1 ps, 0 registers early
   skew_trim: round 6 clk_core latest 585.2 ps (before the step 585.2 ps) skew 40.0 ps, 0 registers early
   skew_trim: 179 buffers added

clk_pkt's skew falls from 165.2 to 87.1 ps and clk_core's from 99.3 to
40.0 ps, with no latest arrival moved. At the crossings clk_core's
registers now stand 545 to 585 ps and the divided clocks' 624 to 713 ps,
so a pair can still differ by up to 168 ps.

route-5: global route on the trimmed tree
-----------------------------------------

The global-route stage (``flow/grt.tcl``, SS alone, 14 threads) ran the
trim, pin access, and global routing with 50 congestion iterations allowed.
The 156 um spine routed without overflow after two extra iterations, at
30.4% of the resources (M4 41.5%, M2 39.8%, M7 5.6%) and 2,369,044 um of
wire. Timed on the global routes before repair, setup stood at clk_core
-104.6 ps (TNS -48.3 ns) and clk_pkt -89.2 ps: worse than at the tree's
estimate (-76.5 ps), since the routes are longer than the estimate and the
trim moved 1,267 clk_core registers later. Repair of slew and load (426
buffers), then of setup, over about 40 minutes
(``build/flow/top/5_1_grt.log``)::

   grt: SS clk_core setup WNS -23.1 ps TNS -402.7 ps
   grt: SS clk_pkt setup WNS -42.4 ps TNS -43.5 ps
   grt: SS clk_dma setup WNS 382.0 ps TNS 0.0 ps
   grt: cells 187442 area 27349.5 um2 utilization 39.7%

The worst endpoint is again a lane's scan input, which the flow times at
the functional period. At -42.4 ps the stage is inside the -47 ps floor
that detailed routing asks for.

route-5: detailed route, stopped
--------------------------------

The detailed-routing stage (``flow/drt.tcl``) first ran on 4 threads,
since ``flow/platform.tcl`` sets the thread count from THREADS, which make
exports as 4, and not from the command line's 12 or 14. Its first
iteration reached 10% in 23 minutes, and it was stopped. Run again with
THREADS=12, pin access and track assignment took about 17 minutes, and the
first iteration (``build/flow/top/5_route.log``)::

    Completing 50% with 30750 violations.
    elapsed time = 00:32:03, memory = 34179.06 (MB).
    Completing 80% with 40560 violations.
    elapsed time = 01:05:10, memory = 41453.32 (MB).
    Completing 90% with 46669 violations.
    elapsed time = 01:31:34, memory = 45618.78 (MB).

With 45.6 of the machine's 47 GB in use, and the iteration's last tenth
about 25 minutes away, the run was stopped before a database or a
violation report was written. The routed 7:4 lane's first iteration ended
at 8,381 violations after 11 minutes and its second took them to 4,509 at
60%, so the top's count is not yet a verdict on its routability; where its
violations lie is not known. The stage now writes a violation report after
every iteration (``-drc_report_iter_step 1``). A whole detailed route of
the top at this rate takes several hours, and its memory bounds the thread
count: 8 threads is the next setting to try.

Crossing pairs on the trimmed tree
----------------------------------

An analysis session on route-5's global-route checkpoint (SS alone,
placement parasitics with the M5 clock estimate, the lanes' registers taken
as their clock pin plus the lane's own latency, scratch script not kept)
paired each crossing endpoint with the registers in its fan-in, as the
project's clock report does. Arrivals here carry the 5% late derate, as in
that report, so they stand 5% above the stage's figures.

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Units, most pairs first
     - Pairs
     - Launch minus capture (ps)
   * - clk_pkt to clk_core
     - release to coverage, job control to tweak, packet phase and
       retirement FIFO to coverage
     - 15,380
     - 64 to 147 (269 inside the retirement FIFO)
   * - clk_core to clk_pkt
     - retirement FIFO, tweak to job control, coverage and retirement FIFO
       to slot manager
     - 1,806
     - -153 to +23
   * - clk_dma to clk_core
     - release to retirement FIFO
     - 1
     - 114
   * - clk_core to clk_dma
     - reset synchronizers
     - 1
     - -123

The divided registers that launch into clk_core stand at 707 to 731 ps
with the derate, late in their clocks' range, and the clk_core registers
that capture them at 578 to 611 ps. Each trunk ends at eight taps, and below
each tap the tree builder builds one tree over that tap's registers, about
3,400 of clk_pkt's. Those trees take about 400 to 480 ps below the mux at
SS, where the plan's clock section allows 150 to 230 ps for the divided
trees. A tree with more taps, so that each local tree is small, or a short
branch of its own for the units at the crossings, is the fix that the next
clock stage must try; both need the clock stage and every stage after it
run again.

Trial cts-10: smaller local trees
---------------------------------

Below each tap the stage hangs the tap's plain registers on one local
buffer, about 3,400 of clk_pkt's, and the tree builder builds one tree over
them. cts-10 split each tap's registers by height into four groups of
equal count, each on a local buffer of its own (``CLOCK_LOCAL_GROUPS=4``,
on cts-9's placement, ``build/flow-dev``, SS and FF, placement parasitics).
The stage's own lines, against cts-9::

   cts-9:  clock: before balance, clk_pkt branches 431 to 635 ps, lanes' registers up to 637 ps
   cts-10: clock: before balance, clk_pkt branches 417 to 639 ps, lanes' registers up to 649 ps
   cts-9:  cts: SS clk_pkt insertion 671.4 ps skew 165.2 ps over 27328 registers
   cts-10: cts: SS clk_pkt insertion 677.2 ps skew 137.3 ps over 27328 registers
   cts-9:  cts: SS clk_core insertion 585.2 ps skew 99.3 ps over 5215 registers
   cts-10: cts: SS clk_core insertion 592.4 ps skew 99.3 ps over 5215 registers

The split took 106 branches instead of 62 and 628 delay buffers instead of
338, and cut clk_pkt's skew by 28 ps at SS (103.5 against 117.3 ps at FF),
but its latest branch did not move: the branches that set each divided
clock's pace are the gated ones (clock gates six to a buffer, each with the
tree the tree builder builds below it), not the plain registers. In cts-9's
own lines (``clock: branch ...``, before the branches' delay) clk_pkt's
eight plain branches arrive at 431 to 538 ps at SS, and its 43 gated ones
up to 635 ps. The split
is not adopted (the default stays one group a tap); the next clock stage
must make the gated branches shallower, and deliver the lanes' two pins in
phase.

What is open
------------

- Crossing skew: a pair can differ by up to 153 ps with the derate (up to
  168 ps at the stage's figures), against 100 ps, because the divided
  trees below their taps are deep (above).
- Within each clock the skew trim holds every clock under 100 ps (clk_pkt
  87.1 ps, clk_core 40.0 ps) with no latest arrival moved.
- The figures above rest on placement parasitics with an M5 wire estimate;
  the routed top decides.
- On route-6's routed top, flat timing shows what this balance costs inside
  the lanes: a lane's ``clk_pkt`` pin is clocked 130 ps after its
  ``clk_core`` pin at FF, where the lane was signed off with its pins in
  phase, and scan hops from clk_core to clk_pkt registers inside the lanes
  miss hold by up to 108.9 ps (``top-signoff.rst``). The next clock stage
  must deliver each lane's two pins in phase at every corner.
