The top's second pass
=====================

The second pass takes the top from synthesis to global routing again, on
the RTL of 5d08528 and the flow of the commits after it. It aims at what
signoff-top-1 found open (``top-signoff.rst``): the detailed router's
violations at pin access in the spine, hold lost between the hold repair and
the routed database, and clock pins over the slew limit. Its detailed
routing did not run in the session of this record.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - RTL of 5d08528: the seven arrays whose entries have their own clock
       gates are registers of their own
     - the rtl check's reader could not map them (``rtl-freeze.rst``)
   * - A site kept free beside every cell up to global routing
       (``PLACE_PADDING_SITES=1``)
     - 2,661 of sign-off's 8,508 routing violations were end-of-line
       keep-out on M2, at pin access in the spine
   * - The skew trim ends the clock stage, which times SS alone, instead of
       starting the global-route stage
     - route-5's trim ran after the hold repair and moved 1,267 clk_core
       registers later; route-6 then missed hold by up to 33 ps
   * - Hold repaired with 25 ps to spare (15 before), setup with 10 ps at
       the tree and at global route
     - route-6 lost up to 45 ps of hold and about 10 ps of setup between
       those stages and its routed database
   * - Far clock sinks and the SRAMs' clock pins get leaf buffers of their
       own (``flow/clock_leaves.tcl``), at the start of the SS hold session
     - 92 clock pins over 60 ps at TT in signoff-top-1

The clock pins over the limit were traced in an analysis session at TT on
route-6's final database and parasitics (scratch, not kept), which counted
the same 92 pins as sign-off. All but one sit on the tree builder's leaves:
27 on one tap's registers around the slot table's SRAM, 55 on gated nets
(the slot manager's identity gates, a coverage gate and the ready records'
record gate) whose outlying registers lie 51 to 154 um from their leaf
buffer, and 9 on two leaves that SRAM clock pins (25 fF each) joined after
the tree was built. The tree builder clusters sinks only on nets of more
than 200, so its options for clustering change nothing on these nets of 12
to 185 sinks. The last pin is a divider's, on the root net. Applied to
route-6's tree with the M5 clock estimate, the new step left 3 pins over
60 ps, the dividers', and moved no clock's latest register.

place-11
--------

Placement with the padding (``build/flow/top/4_place.log``)::

   place: rows 33.4% used before placement, density 0.60
   place: clk_core WNS -63.2 ps TNS -54241.5 ps
   place: clk_pkt WNS -54.4 ps TNS -6177.4 ps
   place: cells 163162 (RVT 141094, LVT 22068, SLVT 0, SLVT share 0.0%), macros 14
   place: rows 35.8% used

An analysis session on ``4_place.odb`` found no two cells in a row closer
than a site. Setup at placement is as place-10's (-63.2 and -50.1 ps).

cts-11
------

The clock stage at SS alone, then the trim (``5_1_cts.log``)::

   clock: after balance, clk_core branches 550 to 593 ps, lanes' registers up to 539 ps
   clock: after balance, clk_pkt branches 663 to 744 ps, lanes' registers up to 656 ps
   clock: after balance, clk_dma branches 669 to 720 ps
   skew_trim: 489 buffers added
   cts-after-trim: SS clk_pkt insertion 743.8 ps skew 90.0 ps over 27328 registers
   cts-after-trim: SS clk_core insertion 593.1 ps skew 45.9 ps over 5215 registers
   cts-after-trim: SS clk_dma insertion 699.4 ps skew 64.9 ps over 636 registers

clk_pkt's latest register is 30 ps past its 714 ps limit. A scratch run of
the same placement and clock stages without the padding
(``build/flow-dev/top-nopad``, not kept) gave::

   cts: SS clk_pkt insertion 705.8 ps skew 143.9 ps over 27328 registers
   cts: SS clk_core insertion 592.8 ps skew 60.4 ps over 5215 registers
   cts: SS clk_dma insertion 690.6 ps skew 61.3 ps over 636 registers

In both, one branch of gates sets clk_pkt's pace before balancing (772 ps
with the padding, 732 ps without, against at most 686 and 714 ps for the
others). In cts-11 that branch's buffer (``clk_gates_buf_62``) drives,
through a repeater that the tree builder added, a clone of the job
control's T0 gate 111 um away and the slot manager's l2 gate with 445
registers below it. The padding spreads those registers and lengthens the
trees below the gates; the next clock stage has to give such gates and
their clones a branch of their own near them.

Trial cts-12 (scratch, ``build/flow-dev/top-gates``, not adopted) gave
every clock gate more than 40 um from its group's buffer, through the tree
builder's repeaters, a buffer of its own beside it fed from the tap. It
moved 125 of the 257 gates, and the taps, now loaded with those buffers
across the spine, took clk_pkt's branches to 448 to 1,004 ps before
balancing (``clock: targets clk_pkt 985``) and clk_pkt's latest register to
1,010.9 ps. A far gate needs a group of its own near it, under a buffer of
the tap's own tree, not a load on the tap's net.

Repair and hold after the tree
------------------------------

The repair after the tree (``5_2_cts.log``, both corners loaded) restitched
the chains and took setup at SS from -431.8 to -130.8 ps on clk_core (TNS
-420.0 to -44.1 ns) and from -321.1 to -153.7 ps on clk_pkt, whose worst
endpoint is a lane's scan input, which the flow times at the functional
period. cts-9 had ended this stage at -67.6 and -148.3 ps. The scratch run
without the padding ended it at -103.8 ps (clk_core, TNS -50.5 ns) and
-168.2 ps: the padding costs clk_core's worst path about 27 ps here, and
both runs lose to cts-9, whose trim came after this repair instead of
before it.

The SS hold session first ran the new clock-leaf step::

   clock_leaves: 164 leaf buffers moved to their registers' median place (more than 20 um away)
   clock_leaves: 127 sinks moved onto 76 buffers of their own (beyond 45 um, groups of 20 um)
   hold: SS clk_core hold WNS 25.1 ps TNS 0.0 ps
   hold: SS clk_pkt hold WNS 24.9 ps TNS 0.0 ps
   hold: cells 176752 area 26612.7 um2 utilization 38.7%

At FF the first session, with 25 ps to spare, found 25,388 endpoints
within the margin, inserted 30,277 buffers (207,029 cells) and still left
clk_dma at -38.6 ps (RSZ-0064). An analysis session on its input counted
20,350 scan hops between 15 and 25 ps of hold slack at FF, each of which
the margin gave a buffer. The fast corner went back to 15 ps (0e9fafb),
and the session, run again from the SS hold with it, ended::

   hold: FF clk_core hold WNS 14.5 ps TNS 0.0 ps
   hold: FF clk_pkt hold WNS 14.9 ps TNS 0.0 ps
   hold: FF clk_dma hold WNS 15.0 ps TNS 0.0 ps
   hold: cells 187957 area 27429.6 um2 utilization 39.9%

route-7: global route
---------------------

``5_1_grt.log``::

   Total         11506888       3669975           31.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2480286 um
   grt-before-repair: SS clk_core setup WNS -143.4 ps TNS -88115.2 ps
   grt-before-repair: SS clk_core hold WNS 5.3 ps TNS 0.0 ps
   grt-before-repair: SS clk_pkt setup WNS -158.2 ps TNS -20385.7 ps
   grt-before-repair: SS clk_pkt hold WNS 1.7 ps TNS 0.0 ps
   grt: SS clk_core setup WNS -100.3 ps TNS -25639.4 ps
   grt: SS clk_pkt setup WNS -118.5 ps TNS -626.2 ps
   grt: cells 188899 area 27559.7 um2 utilization 40.1%

The spine routes globally without overflow (M2 43.5%, M3 41.3%, M4 43.4%;
route-5 used 30.4% in all and 2,369,044 um of wire). Setup is far from
route-5's -23.1 and -42.4 ps and past the -47 ps floor for detailed
routing, and the hold kept at SS shrank from 25 ps to 1.7 ps on the global
routes. The worst path before repair ends at the key table's SRAM address
(``u_key_table.u_sram.u_ram/addr_in``), whose clock pin now has a leaf
buffer of its own and so arrives earlier. route-7 was not routed in detail:
the lane is being rebuilt with the clock budget of ``lane-clock-phase.rst``,
and the top has to be placed again on its views.

What the pass decides
---------------------

- The padding is not worth its cost as a global setting: it lengthens the
  gated trees (clk_pkt +38 ps) and the paths. Pin access in the spine needs
  a local cure (a lower density or padding where the router failed).
- The trim belongs before the hold repair, but its delay on clk_core
  registers costs setup that the repair after the tree must see; the trim
  and the setup repair must be judged together.
- The clock-leaf step must move into the clock stage, ahead of the balance
  and the setup repair, so that the SRAMs' earlier clocks are repaired
  for.
- Hold at SS needs more than 25 ps before global route, or a repair on the
  global routes.

On route-8's lane
-----------------

The top was placed again on route-8's views with the same flow (place-12)
and its clock stage run (cts-13), the last runs of this record::

   place: clk_core WNS -111.2 ps TNS -124036.6 ps
   place: clk_pkt WNS -64.5 ps TNS -954.5 ps
   cts-after-trim: SS clk_pkt insertion 743.8 ps skew 90.0 ps over 27328 registers
   cts-after-trim: SS clk_core insertion 593.1 ps skew 45.9 ps over 5215 registers
   cts-after-trim: SS clk_dma insertion 699.4 ps skew 64.9 ps over 636 registers

The clock trees are as cts-11's. Setup at placement is 48 ps worse than
place-11's, and the repair's worst endpoints are now the lanes' scan inputs
(``g_lane[3].u_lane/scan_in[0]`` at -114.8 ps): route-8's chains start on
clk_core flops, so its view times ``scan_in`` against clk_core's period
where route-4's timed it against clk_pkt's, and the flow, which leaves
scan_en free, times those shift paths at the functional period. What else
makes up the larger TNS was not analysed.
