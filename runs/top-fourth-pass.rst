Top, fourth pass
================

The top was built again on route-10's lane views (``lane-scan-order.rst``),
from place-15 and its clock stage cts-17 (``top-third-pass.rst``), with
SLVT views open to the repairs after the tree and unbuffered wires bounded
to 150 um (26a00c5). Figures at placement and after the tree rest on
estimated parasitics and on the typical-only SRAM views, so they are
estimates.

Repair after the tree (cts-17)
------------------------------

``5_2_cts.log`` (both corners loaded)::

   cts-before-repair: SS clk_core setup WNS -378.9 ps TNS -286360.9 ps
   cts-before-repair: SS clk_pkt setup WNS -227.2 ps TNS -17126.9 ps
   cts-after-design-repair: SS clk_core setup WNS -225.5 ps TNS -285561.8 ps
   [INFO RSZ-0038] Inserted 595 buffers in 431 nets.
       final |  0 | 5067 | 384 | 10 | 41 | +0.1% | -49.613 | -1020.9 | -1038.5 | 387 | g_lane\[0\].u_lane/scan_in[1]
   cts-repair: SS clk_core setup WNS -24.1 ps TNS -852.4 ps
   cts-repair: SS clk_pkt setup WNS -49.7 ps TNS -244.1 ps
   cts-repair: cells 170539 area 26187.1 um2 utilization 38.1%

The repair took about 75 minutes on 4 threads. With both corners loaded the
clk_pkt figure mixes the corners' latencies up to the divider; timed at SS
alone (``build/analysis/worst4.tcl``) the same database gives::

   w3: -24.1 clk_core u_tweak.u_sub_word.g_byte[3].u_sbox.out_byte[5]$_DFF_P_/QN -> u_tweak.u_sub_word.g_byte[2].u_sbox.out_byte[0]$_DFF_P_/D
   w3: -17.9 clk_pkt u_granule_queue.g_row[8].data_q[186]$_DFF_P_/QN -> scan_out[17]
   tally: 105 endpoints below 0
   tally: 49 clk_core u_tweak -> u_tweak
   tally: 22 clk_core u_coverage -> u_coverage

.. list-table:: Repair after the tree, SS
   :header-rows: 1

   * - Database
     - clk_core WNS (ps)
     - clk_core TNS (ns)
     - clk_pkt WNS (ps)
     - Endpoints below 0
   * - cts-16 (route-8's views, no SLVT, no wire bound)
     - -185.5
     - -38.6
     - -87.5
     - 1,340
   * - cts-17 (route-10's views, SLVT, 150 um bound)
     - -24.1
     - -0.85
     - -24.9 (SS alone)
     - 105 (clk_core group)

The scan-port paths to the far lanes, -185.5 ps on cts-16, are no longer
among the worst: route-10's chains start on clk_pkt flops, and the bound
buffers the long port wires.

Hold repairs
------------

Hold at SS missed by 125.6 ps before its repair (``5_3_cts.log``), with
1,415 clk_pkt-group endpoints below zero on the repaired database. The
worst are the key table's SRAM write data, launched by the tweak unit on
clk_core and captured on clk_pkt. The SRAM's clock pin sees its edge at
710 ps, the launching register's at 519 ps, and the SRAM view asks 50 ps
of hold. The others are the packet inputs (``s_axis_tdata``, ``s_axis_tuser``) into ingress and the
retire FIFO::

   w3: -125.6 clk_core u_tweak.done_data[0]$_DFFE_PP_/QN -> u_key_table.u_sram.u_ram/wd_in[128]
   tally: 508 clk_pkt s_axis_tdata -> u_ingress
   tally: 289 clk_core u_retire_fifo -> u_retire_fifo
   tally: 212 clk_pkt s_axis_tuser -> u_ingress

.. list-table:: Hold repairs (each corner in a session of its own)
   :header-rows: 1

   * - Stage
     - Hold before (ps)
     - Hold after (ps)
     - Setup after (ps)
     - Cells after
   * - SS, 25 ps margin
     - -125.6 (clk_pkt)
     - +21.1 (clk_pkt), +25.2 (clk_core)
     - -24.1 (clk_core), -24.9 (clk_pkt)
     - 175,182
   * - FF, 15 ps margin
     - -33.6 (clk_dma), -33.5 (clk_pkt)
     - +11.9 (clk_pkt), +15.0 (clk_core)
     - +154.7 (clk_pkt)
     - 182,238

The two repairs added 11,699 cells, 6.4% of the top's cells.

route-11: global route
----------------------

``5_1_grt.log``, SS alone::

   Total         11507025       3636040           31.60%             0 /  0 /  0
   grt-before-repair: SS clk_core setup WNS -58.3 ps TNS -11316.5 ps
   grt-before-repair: SS clk_pkt setup WNS -61.3 ps TNS -857.6 ps
   [INFO RSZ-0051] Resized 2114 instances: 549 up, 0 up match, 0 down, 1565 VT
   grt: SS clk_core setup WNS 4.1 ps TNS 0.0 ps
   grt: SS clk_core hold WNS 22.5 ps TNS 0.0 ps
   grt: SS clk_pkt setup WNS 13.4 ps TNS 0.0 ps
   grt: SS clk_pkt hold WNS -12.6 ps TNS -20.4 ps
   grt: SS clk_dma setup WNS 463.6 ps TNS 0.0 ps
   grt: cells 182991 area 27169.4 um2 utilization 39.5%

Setup is met at SS on the global routes for the first time at the top, and
no edge overflows. The repair at global route swapped 1,565 cells to a
faster threshold and inserted 758 buffers. Hold in clk_pkt misses by up to
12.6 ps (TNS -20.4 ps); the timing ECO on the routed database takes it.
An analysis session counted 4,971 SLVT cells in the hold repairs' database
(2.9% of 172,891 cells without fillers and taps,
``build/analysis/vtcount.tcl``), against the cap of 25%.

.. list-table:: Global route, SS alone
   :header-rows: 1

   * - Run
     - Lane views
     - clk_core WNS (ps)
     - clk_pkt WNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - route-9
     - route-8
     - -163.6
     - -36.4
     - +23.0
     - 0, 31.7%
     - 185,420
   * - route-11
     - route-10
     - +4.1
     - +13.4
     - -12.6 (clk_pkt)
     - 0, 31.6%
     - 182,991

The detailed-routing stage's floor of -47 ps is met, and the first of its
two stages was started on this database (``5_route_1``, iterations 0 and
1, 12 threads).

route-11: detailed routing, first stage
---------------------------------------

The first stage (``5_route_1``, dcd4688) filled the rows and ran the
router's iterations 0 and 1 on 12 threads with jemalloc, in 3 hours 21
minutes, with a peak of 42.1 GB (``5_route_1.log``)::

   [INFO DRT-0199]   Number of violations = 61005.
   [INFO DRT-0267] cpu time = 16:34:11, elapsed time = 01:27:12, memory = 6222.50 (MB), peak = 42027.80 (MB)
   [INFO DRT-0199]   Number of violations = 9982.
   [INFO DRT-0267] cpu time = 22:01:44, elapsed time = 01:54:07, memory = 6603.87 (MB), peak = 42138.08 (MB)
   drt: violations 9982

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - Run
     - Iteration 0
     - Iteration 1
     - Iteration 2
   * - route-6 (no padding, route-4's lane)
     - 68,571 (84 min)
     - 12,502 (129 min)
     - 10,173 (99 min)
   * - route-11 (one site of padding, route-10's lane)
     - 61,005 (87 min)
     - 9,982 (114 min)
     - second stage

After iteration 1 route-11 holds fewer violations than route-6 did after
iteration 2. By type, M2 end-of-line keep-out still leads (2,790), then
M3 spacing (1,387) and the M2 rechecks (990); 1,808 violations touch VDD
or VSS. Binned over 25 um tiles (``build/analysis/drcmap.py``), they lie
in the west two thirds of the spine and densest along its upper rows, as
on route-6, and the east third (the staging banks) is nearly clean. Binned
by x modulo the 5.4 um stripe pitch (``build/analysis/drcbins.py``), the
two 0.4 um bins where the via stacks join the M2 rails to the M5 stripes
hold 3,336 violations against about 550 in each other bin, so about 2,200
come from those stacks, as on route-6.

The stage then extracted the routed top (with its violations) and timed it
at SS alone::

   drt: SS clk_core setup WNS -69.2 ps TNS -590.8 ps
   drt: SS clk_pkt setup WNS -22.9 ps TNS -42.7 ps
   drt: SS clk_pkt hold WNS -41.4 ps TNS -61.7 ps
   drt: SS clk_dma setup WNS 451.0 ps TNS 0.0 ps
   drt: SS clk_pkt insertion 702.3 ps skew 111.0 ps over 27328 registers
   drt: SS clk_core insertion 593.8 ps skew 96.8 ps over 5222 registers
   drt: SS clk_dma insertion 619.6 ps skew 53.9 ps over 636 registers

The worst setup path runs inside the coverage unit (``mark_lane[3]`` to a
bitmap register), and the worst hold path from ``scan_in[17]`` into the
fragment buffer; both are the timing ECO's. On the routed wires clk_pkt's
latest register stays under its 714 ps limit (702.3 ps, route-6 726.8 ps),
clk_core's reaches 593.8 ps against 595 ps, and clk_pkt's skew of 111.0 ps
is over the 100 ps limit; the flat clock report on the final views gives
the figures that count.

Clock-pin slew on the first stage's wires
-----------------------------------------

An analysis session read 5_route_1 with its SPEF at TT alone
(``build/analysis/clkslew.tcl``, ``clkslew_route1_TT.log``) and measured
the slew at every register clock pin against the 60 ps that sign-off
holds at TT::

   clkslew: 33205 register clock pins, worst 69.0 ps at u_clocks.dma_divider[0]$_SDFF_PP1_/CLK, 3 over 60 ps
   clkslew: 69.0 u_clocks.dma_divider[0]$_SDFF_PP1_/CLK
   clkslew: 68.8 u_clocks.dma_divider[1]$_SDFF_PP0_/CLK
   clkslew: 67.9 u_clocks.pkt_divider$_SDFF_PP1_/CLK

On route-6 sign-off found 92 pins over, up to 164.8 ps, on leaf nets
spread over up to 112 um; the far-sink leaf buffers of the third pass took
those away. The three left are the clock dividers, on the root net
``clk_root_net_1``: its BUFx16f drives them, a delay buffer and a bypass
buffer, with 8.8 ps at its output and 67 to 69 ps at the five loads, so
the wire to the spine centre sets the slew (``divnet.log``). A buffer
beside the dividers would add its delay to the clocks behind them, whose
latest registers stand 11.7 ps (clk_pkt, 702.3 of 714 ps) inside their
limit; a wider wire on that one net is the cheaper cure. The root buffer
stands at the spine's edge above the clock pin, where the clock stage
places it (``flow/top_clock.tcl``), and the dividers at the spine's centre,
76 um above it (``build/analysis/rootchain.tcl``)::

   chain: net clk_root_net_1 ndr none
   chain:   u_clocks.dma_divider\[0\]$_SDFF_PP1_/CLK DFFHQNx3_ASAP7_75t_L at 257.364 131.49 out=0
   chain:   clk_root_buf_1/Y BUFx16f_ASAP7_75t_L at 262.98 55.35 out=1

Clock root net: a rule for the ECO
----------------------------------

A buffer half-way up that net would add its own delay to every register
behind it, clk_core's among them (593.8 of 595 ps), so the ECO's
slow-corner session routes the net again under a non-default rule
(``flow/eco_clock_rule.tcl``, ``TOP_ECO_RULE``). Two rules were routed on
the lane's test database after its router steps (``build/analysis/drtstep``,
1 violation), on its longest clock net, with the incremental pass and the
5 by 5 and 3 by 3 steps:

- Twice the width and twice the spacing on M4 to M7
  (``build/analysis/widenet``, 3 threads): 279 violations after the
  incremental pass, 117 after the 5 by 5 step and 93 after the 3 by 3
  step, in 60 minutes. All 93 were ``Rect Only`` on M5 at that one net.
  The kit's technology file marks M2 to M7 as rectangles only
  (``LEF58_RECTONLY``), which a wide wire breaks where it meets a via, so
  a width rule is not usable on this kit with this router.
- Twice the spacing on M4 to M7, the same width
  (``build/analysis/spacenet``, 2 threads): 80 violations after the
  incremental pass, 0 after the 5 by 5 step and 0 after the 3 by 3 step,
  in 46 minutes::

     spacenet: step 0 (7 0 3 8 0 8 0.95 3 1) violations 80 after 38 min
     spacenet: step 1 (5 -5 3 8 8 8 0.95 0 1) violations 0 after 46 min
     spacenet: step 2 (3 -2 3 8 32 16 0.95 0 0) violations 0 after 46 min

  The ECO's slow-corner session gives this rule to ``clk_root_net_1``.

The spacing rule lowers the wire's coupling capacitance but not its
resistance, so how far it takes the dividers' slew is measured only once
the ECO has routed and extracted the net: the session prints the worst
slew at each ruled net's loads at SS (``eco: SS net clk_root_net_1 worst
load slew``). The procedure refused an empty list, a name that is no net
and a signal net (``spacenet/test.log``, ``spacenet/bad.log``).

route-11: the router's schedule on a routed database
----------------------------------------------------

The second stage first ran as a plain ``detailed_route`` on 5_route_1's
wires, bounded to iterations 0 to 4 and then, since its iteration 0 ran
slower than the first stage's (20% of the tiles in 21 minutes against 9,
50% in 43 minutes with 5,609 violations against 28 minutes), to 0 to 2
(e27b547). It was stopped 56 minutes into that iteration, before any
figure of its own, once the router's source (``FlexDR.cpp`` of
OpenROAD, read in the library's code index) and a test on the lane showed
what its iterations 1 and 2 would do:

- ``FlexDR::main`` turns the rip-up of every net (the schedule's
  iterations 0, 1 and 2) into an incremental pass as soon as any net has
  wires: ``if (hasFixed || (incremental && iter_ <= 2)) args.ripupMode =
  RipUpMode::INCR``. The schedule repairs at the violations only from
  iteration 3.
- A tile of an iteration after 0 that holds no violation is skipped
  unless it needs a recheck (``if (getDRIter() && getInitNumMarkers() == 0
  && !needRecheck_) skipRouting_ = true``), and a step at the violations
  returns at once while there are none (``searchRepair``). A freshly read
  database has no violation markers, so a session's first pass must visit
  every tile to find them; the incremental step of ``scan.log`` below did.
- At iteration 0 a worker reads the global-routing cells' boundary pins
  from its tile's start (``initDR_mergeBoundaryPin``), which a negative
  offset puts outside the array; that fits the assertion of the
  single-step test above, whose first step had offset -2. At offset 0 the
  single step ran.

On the lane's database after one iteration from its global routes
(8,756 violations, ``build/analysis/drtcont/a.odb``), three sessions ran
side by side on 7 threads each (``build/analysis/drtstep``):

.. list-table:: Router sessions on the lane's database after one iteration
   :header-rows: 1

   * - Session
     - Pass
     - Violations after
     - Minutes
   * - plain ``detailed_route`` (``plain.log``)
     - iteration 0 (incremental)
     - 5,477
     - 7.4
   * -
     - iteration 1 (incremental)
     - 5,447
     - 7.7
   * -
     - iteration 2 (incremental)
     - 5,447
     - 7.9
   * -
     - iteration 3 (7 by 7 tiles at the violations)
     - 3,209 at 60% of the tiles, then stopped
     -
   * - steps (``step.log``)
     - every net, offset 0 (``7 0 3 8 0 8 0.95 1 1``)
     - 8,909
     - 17.8
   * -
     - at the violations, 5 by 5, guides (``5 -5 3 8 8 8 0.95 0 1``)
     - 803
     - 12.8
   * -
     - at the violations, 3 by 3, guides (``3 -2 3 8 8 8 0.95 0 1``)
     - 277
     - 5.8
   * -
     - 3 by 3, marker cost 32 (``3 -2 3 8 32 16 0.95 0 0``)
     - 109
     - 3.2
   * -
     - 5 by 5, costs 32 (``5 -4 8 32 32 32 0.95 0 0``)
     - 12
     - 1.7
   * -
     - near the violations, 7 by 7, then 7 by 7 and 9 by 9
     - 7, 5, 1
     - 0.6
   * - steps (``scan.log``)
     - incremental, offset 0, after an empty step
     - 5,477
     - 7.7

The step session reached 1 violation in 46 minutes including 4 minutes of
pin access, where the router's own schedule still held 5,447 after three
iterations in the same time. Its all-net first pass was slower and worse
than the incremental one (8,909 in 17.8 minutes against 5,477 in 7.4),
so the top's stage starts with the incremental pass. The repair steps
held 11 to 13 GB on the lane against 9 GB for the incremental pass.

The top's second stage (3aa021b) runs ``detailed_route -single_step_dr``
and then ``TOP_ROUTE_STEPS``: the incremental pass and the 5 by 5 and 3 by
3 repair steps, bounded to end within a working session; the ECO's
sessions (5c07fa7, ``flow/drt_steps.tcl``) route in steps too, with the
longer list in the slow-corner session.

route-11: second routing stage in steps
---------------------------------------

The stage (3aa021b) started at the beginning of a session on 5_route_1's
wires, 12 threads, with the incremental pass and the 5 by 5 and 3 by 3
repair steps (``5_route.log``)::

   [INFO DRT-0199]   Number of violations = 9248.
   [INFO DRT-0267] cpu time = 15:01:05, elapsed time = 01:19:11, memory = 7290.92 (MB), peak = 42386.93 (MB)
   drt: step 0 (7 0 3 8 0 8 0.95 3 1) violations 9248 after 81 min
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 8651 violations.
       elapsed time = 00:22:00, memory = 30955.72 (MB).
       Completing 20% with 7328 violations.
       elapsed time = 00:35:33, memory = 13763.38 (MB).
       Completing 30% with 7212 violations.
       elapsed time = 00:43:41, memory = 26731.82 (MB).
       Completing 50% with 5424 violations.
       elapsed time = 01:12:41, memory = 9343.11 (MB).
       Completing 80% with 3586 violations.
       elapsed time = 01:55:18, memory = 27408.44 (MB).

The incremental pass took the violations from 9,982 to 9,248 in 79
minutes. The 5 by 5 step then worked through its tiles at about 14 minutes
a tenth (80% of them in 115 minutes, the count of violations down to
3,586 on the way), far slower than on the lane, where it took 1.7 times
the incremental pass; the top's violations crowd the west of the spine, where
each tile reroutes many nets in a congested field. At that pace the stage
could not end within the session, and it was stopped at 80% of the 5 by 5 step's tiles, 3 hours 20 minutes in; a step
session cannot write its database before its last step, so nothing of it
was kept. ``TOP_ROUTE_STEPS`` now holds the incremental pass and the 5 by 5
step alone, about four hours in all, for a session that starts with it.

route-12: second routing stage, stopped in post-processing
----------------------------------------------------------

The stage ran again from its start on 5_route_1's wires (d6b0c20, 12
threads, ``TOP_ROUTE_STEPS``: the incremental pass and the 5 by 5 repair
step), at the beginning of a session. The incremental pass repeated
route-11's count exactly (9,248 in 93 minutes, against 79 with nothing
beside it), and the 5 by 5 step went through all its tiles in 152 minutes
(``5_route.log``)::

   drt: step 0 (7 0 3 8 0 8 0.95 3 1) violations 9248 after 94 min
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 3586 violations.
       elapsed time = 02:00:43, memory = 24996.59 (MB).
       Completing 90% with 2293 violations.
       elapsed time = 02:23:08, memory = 21691.48 (MB).
       Completing 100% with 1689 violations.
       elapsed time = 02:32:04, memory = 5375.12 (MB).
   Error: s_axis_tdata[106] 1 pin not visited #guides = 5
   ...
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.
   Error: 5_route.run.tcl, 108 DRT-0206

The 5 by 5 step took the violations from 9,248 to 1,689, but the
router's connectivity check at the end of that step stopped the session
(the log has no line for step 1, which the script prints after the step
returns), so the database was not written and the stage failed. 79 nets were reported with one pin not reached, every one of them
a net on a top-level port: 39 ``s_axis_tdata``, 18 ``s_axis_tuser``, 5
``s_axis_tkeep`` (the ingress, west edge), 14 ``dma_data``, and one each of
``dma_lba``, ``dma_tag`` and ``dma_ready`` (the DMA link, east edge). The
objects the check did not visit are short M2 and M3 pieces and vias by the
output buffers of those ports (``output1018`` on ``dma_tag[8]``, for one).

The figures: 1,689 router violations after the 5 by 5 step, in about four
hours, nothing kept.

route-12: why the port nets opened
----------------------------------

Read on 5_route_1 (``build/analysis/portnet``: the ports' pin shapes and
wires, the global-routing grid, and the first stage's violation report):

- The die is 526.716 by 263.358 um and its global-routing cells are
  0.570 um, 924 by 462. Every piece the check did not reach starts where
  the outermost column of cells ends: ``s_axis_tdata[106]``'s M4 wire from
  x = 0.570 um to its hold buffer, ``dma_tag[8]``'s M2 and M3 pieces from
  x = 526.113 um (the last column starts at 526.110) to its output buffer.
  The port's side of each net, inside that column, had been routed again
  and no longer met them.
- The broken ports' pins are on M4: the floorplan deals each edge's ports
  to M4 and M6 in turn, and all 39 broken ``s_axis_tdata`` bits are even
  ones, on M4; no M6 pin broke. The floorplan drew the west and east M4 pins 0.2 by
  0.032 um. The kit's M4 allows 24 nm and then 120 nm in its width table,
  and its spacing table asks 72 nm from any shape wider than 24 nm. On
  5_route_1, ``s_axis_tdata[106]`` enters its pin (y 93.164 to 93.196 um)
  by a VIA45 at x = 0.108 um, an M5 jog and an M4 wire two tracks below
  (y = 93.084 um), whose edge lies 68 nm from the pin's.
- The first stage's report holds 271 M4 violations within 0.25 um of the
  die's west or east edge on 220 port nets (230 spacing, 41 end-of-line
  keep-out), and all 79 open nets are among those 220. The repair step
  rips up the nets at each violation, so it took up exactly those ports'
  pin connections, and left 79 of them cut at the column's edge.
- The router writes its wires back to the database before it stops on
  DRT-0206 (``FlexDRConnectivityChecker``, read in the library's code
  index), so a session that catches the error can keep them.
- The step's offset of -5 with 5 by 5 tiles puts the first column and row
  of tiles wholly outside the die; the router clamps a tile's first cell to
  the die's edge (``getGCellBox``), so those tiles get a routing box no
  wider than the edge. That fits the west side's cut at 0.570 um but not
  the east side's, and was not tested alone.

The fix (d5f4229): the floorplan draws each pin at its layer's width
(M4 and M5 24 nm, M6 32 nm), and ``flow/port_pins.tcl`` draws the pins of
an existing database again at that width, with centre and long side kept,
so that their vias at the centre still meet them; the second routing stage
and the slow-corner ECO run it first. The steps sessions catch DRT-0206 in
``drt::step_end``, keep the wires and write ``NAME_connectivity.txt``; ``flow/open_nets.sh``
lists the open nets from the session's log, and the next ECO session
destroys their wires so that its incremental pass routes them anew. The 5
by 5 steps move to offset -3.

route-13: second routing stage with the pins drawn again
--------------------------------------------------------

The stage ran again on 5_route_1 (d5f4229, 12 threads), with the 499 M4
port pins drawn again at 24 nm before routing and the 5 by 5 step at
offset -3 (``5_route.log``, kept as
``build/analysis/opennets/route13.log``)::

   drt: 499 port pins drawn again at their layer's width
   drt: step 0 (7 0 3 8 0 8 0.95 3 1) violations 9011 after 98 min
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 1655 violations.
       elapsed time = 02:25:45, memory = 7067.56 (MB).
   Error: s_axis_tdata[122] 1 pin not visited #guides = 5
   ...
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.
   Error: 5_route.run.tcl, 126 DRT-0206

- The incremental pass found 9,011 violations against route-12's 9,248:
  237 fewer, about the 230 M4 spacing violations at the wide pins.
- The 5 by 5 step took them to 1,655 in 146 minutes, and then the router's
  connectivity check stopped the session again, on 12 port nets against
  79: six ``s_axis_tdata`` and five ``s_axis_tuser``, all even bits, and
  ``dma_data[280]``; 11 of the 12 were open on route-12 too. The check runs
  at the end of every step, not only in the post-processing: the stage's
  catch stood around ``drt::step_end`` alone, the error came from
  ``drt::step_dr``, and the wires were lost again. Peak memory 42.4 GB.
- Where the pieces are cut: ``s_axis_tuser[36]``'s M4 wire now starts at
  x = 1.140 um, the end of the step's first column of tiles (offset -3:
  cells 0 and 1), and the other west nets' unreached pieces lie 3 to 5.5 um
  in, by their input and hold buffers. The first column of tiles routes
  those ports' pin connections again and leaves them short of the wire
  beyond; the cause inside the router is not known. The pins' width was
  one cause of the rip-ups (the 237 violations fewer), not the only one.

The fix (a295923): each ``drt::step_dr`` runs under the same catch
(``route_step``), a step that leaves nets open ends the list, and the
session writes its database, whose open nets the slow-corner ECO routes
again. That the router's database after a stopped step holds the other
nets' wires is read in its source (it writes them before it stops), not
yet seen on a run. The figures: 1,655 router violations after the 5 by 5
step, 12 nets open, nothing kept; no timing.

The timing ECO routes once
--------------------------

The top's ECO times one corner and mode a session (setup and hold at SS,
hold at FF, hold at FF in scan shift), since with both corners loaded a
divided clock gets the slow corner's latency at the fast corner too. Each
of the three sessions routed the nets it touched, and each routing session
pays the incremental pass over the whole top before it can repair: 98
minutes on route-13, about five hours for the three. Now only the last
session routes (``ECO_ROUTE=1`` in ``flow/top_eco.tcl``): the first two
repair, take the wires off the nets they touched and write their database,
and the last repairs and then routes every net without wires, the three
sessions' at once, in the longer step list. The sessions before it time on
the second routing stage's extraction, less the nets without wires in
their input (``flow/spef_drop.py``), so a net whose cells an earlier
session changed is timed as the repair times the nets it creates, with
pin loads and no wire, instead of on an extracted network that no longer
matches it. The incremental global route saves each touched net's guides
in the database, and the routing session reads them.

A trial on the lane's routed database (``build/analysis/ecosplit``, the
top's script with the lane's constraints, 3 threads, the functional
constraints in all three sessions):

.. list-table::
   :header-rows: 1

   * - Session
     - Cells changed
     - Nets without wires after it
     - Hold WNS after it (estimate, as the session timed it)
   * - SS, repair only
     - 52
     - 124
     - clk_core +41.2 ps, clk_pkt +50.0 ps (SS)
   * - FF, repair only (103 of its 124 input nets dropped from the SPEF, 21 not in it)
     - 17
     - 155
     - clk_core +10.2 ps, clk_pkt +11.6 ps (FF)
   * - FF, repair and routing
     - 0
     - 0
     - clk_core +10.1 ps, clk_pkt +12.4 ps (FF, extracted after routing)

The routing session routed the 155 nets in its incremental pass (759
violations, 41 minutes, most of them left by refilling the rows), and
its 5 by 5 and 3 by 3 steps took them to 67 and 0 in 78 minutes in all,
with clean connectivity. On the lane, the hold slack that the second
session estimated without the 155 nets' wires is within 0.8 ps of the
slack extracted after routing. The top's ECO has not run in this form.
``tests/spef_drop.sh`` runs the filter on good and bad inputs in CI; a copy
of the filter without its check for a file that ends inside a net section
made the test fail.

route-14, and the order of the routing stages
--------------------------------------------

route-14 ran the second routing stage again from its start (a295923, 12
threads, jemalloc). The lane trial above ran beside it on 3 threads, and
its routing session grew to 11.6 GB (9.5 GB resident, 2.1 GB in swap); the
router held 39 GB (26.2 GB resident, 12.8 GB in swap) when the kernel's
out-of-memory killer stopped it, at 80% of its incremental pass (7,642
violations, 64 minutes; route-13 had 9,011 at the pass's end). Nothing was
written. The Makefile's note stands: nothing runs beside the top's router.

With the ECO routing once, the second routing stage and the ECO's routing
session each paid the incremental pass, and the second stage's repair
steps ran on wires that the ECO then takes up in part. The ECO now starts
on the first stage's database (``TOP_ECO_INPUT``, default ``5_route_1``),
whose router ends on its own connectivity check, so there is no open-net
list to carry; its two repair sessions time on that stage's extraction,
and its routing session runs the second stage's steps (incremental pass,
5 by 5 step) on the ECO's changes too. A third routing stage
(``ROUTE_PART=3`` in ``flow/drt.tcl``, ``make top-clean``, ``5_route_clean``)
then takes the ECO's open nets up, runs an incremental pass and the 3 by 3
and larger steps with rising costs, and gives the final views their
database. Each of those two routing sessions fits a working session's
hours by the figures of route-13 (about four hours and three hours); the
second stage (``make top-route``) stays for a pass without an ECO.

eco-5: the ECO on the first stage's wires
-----------------------------------------

eco-5 ran the three sessions on ``5_route_1`` (a8bf301). The routing
session was run with its incremental pass alone
(``TOP_ECO_ROUTE_STEPS="7 0 3 8 0 8 0.95 3 1"``), since the pass and the
5 by 5 step would not have ended within the working session; the default
list runs both. Excerpts are in ``top-eco5.txt``, the picture with the
router's violations in orange is ``xts_top_eco5.png``.

- SS, repair only (23 minutes, 4 threads): the 499 port pins drawn again
  at 24 nm; the skew trim on the extracted parasitics added 505 buffers and
  took clk_pkt's skew from 111.0 to 96.5 ps and clk_core's from 96.8 to
  67.1 ps; the slew and load repair added 2,065 buffers on 1,258 nets (1,432
  slew and 83 load violations, with the 25% and 10% margins); setup went
  from -69.2 ps (clk_core) and -22.9 ps (clk_pkt) to +0.4 and +1.5 ps, on
  parasitics that leave out the 7,133 touched nets' wires.
- FF, repair only (7 minutes): hold at FF -49.0 ps (TNS -1.9 ns) to
  +10.0 ps with 1,135 buffers.
- FF in scan shift: hold -55.1 ps (TNS -26.9 ns, 1,123 endpoints) to
  -1.3 ps after routing, with 2,545 buffers. The router then routed the
  15,591 nets without wires in its incremental pass (93 minutes, peak 46.2
  GB of the machine's 47, which leaves no room for a larger ECO) with clean
  connectivity, and found 47,261 violations against the first stage's
  9,982. Of the 37,465 that its report lists (it stops at 10,000 of a kind),
  28,773 touch a net that the first two sessions took up.
- On 5_eco's extraction in the functional mode (``build/analysis/eco5``,
  one corner a session): at SS setup misses by 12.2 ps in clk_core (TNS
  -229.7 ps) and by 169.2 ps in clk_pkt (TNS -1.18 ns); hold holds at SS
  (+15.9 ps) and misses by 1.3 ps at FF in clk_core; skew is 97.2 ps in
  clk_pkt and 65.6 ps in clk_core at SS; 169 pins are over the slew limit
  (worst 471.7 ps against 320) and 5 over the load limit. The clock root
  net on its double-spacing rule shows 83.8 ps of slew at its loads at FF
  (69.0 ps at TT before), on wires among the pass's violations.

What this shows:

- The worst SS path is a functional-mode scan path, ``scan_in[19]`` to a
  staging flop's scan input, through eleven buffers, eight of them hold
  buffers (which repair inserted each was not traced; the shift session,
  which added 2,545, repairs at FF in shift, where setup has microseconds
  to spare). No session sees function-mode setup at SS while it repairs
  shift-mode hold at FF. The port's minimum input delay is 0 in both modes,
  against a capture clock that reaches clk_pkt's registers 461.0 ps after
  its source at FF, so the hold repair makes up that latency in buffers. That path is a crossing
  from clk_core to clk_pkt and stays timed. The next ECO has to guard the
  shift repair with the function mode's SS slack (for example a list of
  the pins below a margin, written by the SS session and held by the shift
  session), or meet the scan ports' hold at their lane-side end.
- The ECO's size, not the router, limits it: 15,591 nets taken up in a
  top whose spine is already full gives an incremental pass about five
  times the violations of the first stage. The third routing stage cannot
  start its 3 by 3 steps from 47,261 violations; a 5 by 5 step first would
  take several hours (route-13: 146 minutes from 9,011). The repairs that
  the routed parasitics call for have to shrink before they reach the
  router: slew margins nearer the limit, the trim's buffers only where a
  pair of registers is over its window, and the shift-mode hold fixed
  once, where the chains enter each lane.

What was not run, and what follows
----------------------------------

- The ECO's 5 by 5 step and the third routing stage on eco-5's database
  (47,261 violations), the final views, the whole top sign-off and the
  flat reports. Each routing session pays the incremental pass (79 to 98
  minutes) to find the violations again before it can repair any; the ECO
  now pays it once.
- The violations themselves: about 9,000 in the west of the spine, where
  the router's repair steps run slowest. A lighter spine at placement (a
  lower density there, or soft blockages over the densest rows) and a
  wider M5 and M6 stripe pitch, which would halve the via stacks behind
  about 2,200 of route-11's violations, are still to be tried; the pitch has
  to be weighed against the top's static drop (1.06% of 1.5%, estimate,
  signoff-top-1).
- The clock dividers' slew (69.0 ps at TT against 60 ps), which the
  slow-corner ECO's spacing rule on the root net addresses, and the skew at
  crossing register pairs, which the flat clock report measures on final
  views.
