Top, fifth pass
===============

The top built again from the repaired RTL (df88412) on the flow of 665e179.
Figures at placement and after the tree rest on estimated parasitics and
on the typical-only SRAM views, so they are estimates.

The lane, rebuilt from committed files
--------------------------------------

665e179 changed ``flow/report.tcl``, which every lane stage from the clock
tree on reads, so ``make`` built the lane again from its tree. Its ECO stage
(``5_eco.log``) gives the figures of route-10 to the tenth of a picosecond::

   eco: SS clk_core setup WNS 19.9 ps TNS 0.0 ps
   eco: SS clk_pkt setup WNS 50.5 ps TNS 0.0 ps
   eco: FF clk_core hold WNS 14.0 ps TNS 0.0 ps
   eco: FF clk_pkt hold WNS 11.9 ps TNS 0.0 ps
   eco: cells 25739 area 3299.3 um2 utilization 55.3%

and its final and abstract stamps were unchanged, so its views are those
that signoff-lane-10 judged.

Placement (place-18)
--------------------

place-18 is place-17 again (same RTL, same lane views, 4 threads) and gives
the same figures: 171,574 cells, 37.6% of the rows, clk_core -84.4 ps,
clk_pkt -77.4 ps and clk_dma +53.9 ps at SS with ideal clocks.

Clock stage (cts-20): group buffers back at their gates
-------------------------------------------------------

cts-19 put clk_dma's latest register 0.8 ps over its 714 ps limit. An
analysis session on cts-19's tree (SS alone) traced the latest clk_dma
register, a DMA port data flop, back through its tree::

   clkbuf_leaf_39 ...beat_clk     at 518.3  65.3   fanout 16
   clkbuf_2_2_0 ...beat_clk       at 467.6 109.3   fanout 16
   clkbuf_1_1_0 ...beat_clk       at 440.1 125.5
   clkbuf_0 ...beat_clk           at 409.4 128.8
   u_release.u_dma_port.u_icg     at 431.6 129.3   (placed at 348.8 195.8)
   clk_gates_buf_133              at 348.8 195.8   fanout 1
   clk_trunk_buf_129              at 372.1 132.6

The gate of the DMA port's 597 registers stood at (348.8, 195.8) after
placement, where the clock stage put its group buffer. The tree builder
then moved the gate about 138 um towards its registers, and the wire from
the group buffer to the gate took 78 ps. The clock stage now moves each
group buffer back to its gates' centre after the tree builder (665e179);
it moved 44 of them, by 10 to 138 um. cts-20 (``5_1_cts.log``)::

   clock: before balance, clk_dma branches 471 to 665 ps        (cts-19: 471 to 722)
   clock: before balance, clk_pkt branches 486 to 709 ps        (486 to 713)
   clock: targets clk_pkt 676 clk_dma 676 clk_core 578 ps       (687, 687, 578)
   cts-after-trim: SS clk_pkt insertion 696.4 ps skew 86.2 ps over 28352 registers
   cts-after-trim: SS clk_core insertion 589.2 ps skew 40.0 ps over 5222 registers
   cts-after-trim: SS clk_dma insertion 663.2 ps skew 47.8 ps over 636 registers

Every clock's latest register is now inside its limit (595 and 714 ps).
clk_core's is 5.8 ps inside it, against 11.6 ps on cts-19, and clk_pkt's
skew rose from 68.0 to 86.2 ps, since the divided clocks' target fell with
clk_dma's latest branch. The same stage run twice, once in a scratch folder
and once by ``make``, gave the same figures.

Repair after the tree
---------------------

After its slew and load repair, cts-19's and cts-20's repair list the
setup endpoints below zero (``report_worst_endpoints``, 665e179). On cts-19's
tree (a scratch run, stopped once cts-20 replaced the tree)::

   cts-after-design-repair: SS clk_core 2740 setup endpoints below 0
   cts-after-design-repair: -302.9 clk_core u_retire_fifo.read_pointer[1]$_SDFFE_PN0P_/QN -> u_coverage.accumulator[421]$_SDFF_PP0_/D
   cts-after-design-repair: tally 1008 clk_core u_coverage -> u_retire_fifo
   cts-after-design-repair: tally 951 clk_core u_release -> u_coverage
   cts-after-design-repair: tally 512 clk_core u_retire_fifo -> u_coverage
   cts-after-design-repair: tally 172 clk_core u_tweak -> u_tweak
   cts-after-design-repair: SS clk_pkt 662 setup endpoints below 0
   cts-after-design-repair: -247.4 clk_pkt u_slot_manager.free_head[0]$_SDFFE_PN0P_/QN -> u_ingress.u_head_gate.u_cell/ENA
   cts-after-design-repair: tally 397 clk_pkt u_slot_manager -> u_ingress

The worst clk_core path is a crossing: the retire FIFO's read pointer is a
clk_pkt register and the coverage accumulator a clk_core one. At placement,
with ideal clocks, the same pair is at -78.6 ps; after the tree the launch
clock arrives with the divided clocks' latency (about 690 ps at SS) and the
capture clock with clk_core's (about 580 ps). With ``-verbose`` the setup
pass printed a line every ten moves, about 50 a minute, and had taken the
worst path from -302.9 to -98.8 ps after 420 moves.

A session with both modes, as a guard for the shift-mode hold repair
-------------------------------------------------------------------

eco-5 showed that the timing ECO's hold repair at FF in scan shift
lengthened a function-mode scan path at SS by 169 ps, since no session saw
both. This OpenSTA can hold several modes in one session (``read_sdc
-mode``, ``define_scene -mode -liberty``), which would let one repair see
the shift mode's hold at FF and the function mode's setup at SS together.
Three trial sessions on the lane's routed database (route-10's extraction)
tried it, and none gave figures that can stand in for sign-off's:

- Both SDCs read before the scenes were defined, and a control session
  with the function mode alone read the same way: the lane's ``out_ready``
  input then has no input delay, and hold at SS reads -109.0 ps and setup
  -156.4 ps, where signoff-lane-10 passes. The constraints' port budgets
  count from the clock's mean arrival in the tree
  (``at_mean_arrival``), which a session without a scene cannot compute
  while it reads them.
- Modes made first (``set_mode``), the scenes defined, then both SDCs read:
  the shift scene reads hold +14.3 ps at FF, but the function scene has no
  paths at all.

Such a session is therefore not used; the ECO's guard has still to be
written, from a list of function-mode pins below a setup margin written by
the slow-corner session and kept from the shift session's hold repair.

cts-20's repair (``5_2_cts.log``, both corners loaded; the clk_pkt and clk_dma
figures there mix the corners' latencies up to the divider)::

   cts-before-repair: SS clk_core setup WNS -492.4 ps TNS -301755.0 ps
   cts-before-repair: SS clk_pkt setup WNS -282.5 ps TNS -48641.2 ps
   cts-after-design-repair: SS clk_core 2595 setup endpoints below 0
   cts-after-design-repair: -299.2 clk_core u_retire_fifo.read_pointer[1]$_SDFFE_PN0P_/QN -> u_coverage.accumulator[426]$_SDFF_PP0_/D
   cts-after-design-repair: SS clk_pkt 769 setup endpoints below 0
   cts-after-design-repair: -280.7 clk_pkt u_slot_manager.free_head[0]$_SDFFE_PN0P_/QN -> u_ingress.u_head_gate.u_cell/ENA
   cts-after-design-repair: -154.4 clk_pkt scan_in[7] -> g_lane[3].u_lane/scan_in[1]
       final |       0 |    4911 |      376 |      3 |    65 |    +0.1% | -102.567 |    -7916.4 |   -13292.0 |    772 | g_lane\[3\].u_lane/scan_in[1]
   cts-repair: SS clk_core setup WNS -71.0 ps TNS -11377.2 ps
   cts-repair: SS clk_pkt setup WNS -102.4 ps TNS -2012.0 ps
   cts-repair: cells 179672 area 27497.4 um2 utilization 40.0%

The whole stage took 1 hour 42 minutes on 4 threads; its setup pass made
4,911 resizes (4,131 of them to a faster threshold) and 376 buffers, and
ended with 772 endpoints below zero. The worst is a function-mode scan
path from ``scan_in[7]`` to lane 3, which no move reached (-102.6 ps from
the pass's 30th line to its end); global routing's repair, with its wire
bound, took such paths above zero on route-11.

Hold, each corner and mode in a session of its own (``5_3_cts.log``,
``5_4_cts.log``, ``5_cts.log``; 17 minutes for the three)::

   hold-before: SS clk_pkt hold WNS -128.3 ps TNS -68669.8 ps
   hold: SS clk_pkt hold WNS 20.8 ps TNS 0.0 ps          (5,263 buffers)
   hold-shift-before: FF clk_core hold WNS -74.6 ps TNS -62663.6 ps
   hold-shift: FF clk_core hold WNS 11.3 ps TNS 0.0 ps   (11,564 buffers)
   hold-before: FF clk_pkt hold WNS 6.2 ps TNS 0.0 ps
   hold: FF clk_pkt hold WNS 15.0 ps TNS 0.0 ps          (666 buffers)
   hold: cells 197165 area 28772.6 um2 utilization 41.8%

The new session in scan shift (35e402c) is the largest of the three: in
shift, clk_core reaches every domain through the bypass muxes, and 11,564
buffers take its hold from -74.6 to +11.3 ps at FF (4 ps short of its
15 ps margin). The function mode at FF then needs 666 more, where cts-17
needed its FF session for most of its hold buffers. These buffers were
placed before global routing instead of in the timing ECO on the routed
database, where eco-5's shift session added 2,545 to a routed top and
the router had to route every net they touched again.

Global route (route-15)
-----------------------

``5_1_grt.log``, SS alone, on cts-20's hold-repaired database::

   Total         11502246       3968911           34.51%             0 /  0 /  0
   grt-before-repair: SS clk_core setup WNS -156.0 ps TNS -38012.3 ps
   grt-before-repair: SS clk_core hold WNS 32.7 ps TNS 0.0 ps
   grt-before-repair: SS clk_pkt setup WNS -78.6 ps TNS -6744.9 ps
   grt-before-repair: SS clk_pkt hold WNS 20.1 ps TNS 0.0 ps
   grt-before-repair: SS clk_dma setup WNS 475.3 ps TNS 0.0 ps

No edge overflows, with 34.5% of the resources used (route-11: 31.6%, with
17,000 cells fewer). Setup before the repair at global route is worse than
route-11's (-58.3 and -61.3 ps): 2,101 endpoints are below zero, against a
clock stage that ended at -71.0 ps. The hold buffers and the global
routes' parasitics together cost 85 ps in clk_core; the two were not
separated. The repair now keeps the hold buffers (4819a0a,
``-skip_buffer_removal``). After it (38 minutes)::

   [INFO RSZ-0045] Inserted 537 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 3783 instances: 795 up, 1 up match, 0 down, 2987 VT
   grt: SS clk_core setup WNS -1.6 ps TNS -1.6 ps
   grt: SS clk_core hold WNS 31.8 ps TNS 0.0 ps
   grt: SS clk_pkt setup WNS 9.8 ps TNS 0.0 ps
   grt: SS clk_pkt hold WNS 20.1 ps TNS 0.0 ps
   grt: SS clk_dma setup WNS 475.3 ps TNS 0.0 ps
   grt: SS clk_dma hold WNS 20.5 ps TNS 0.0 ps
   grt: cells 198150 area 28921.5 um2 utilization 42.0%

Setup at SS misses by 1.6 ps at one endpoint, and hold at SS holds with
20 ps or more, where route-11's repair here left hold at -12.6 ps. The
incremental global routes after the repairs wrote no congestion report.
The whole global-route stage took 58 minutes on 4 threads.

Detailed routing, first stage
-----------------------------

The first stage of detailed routing ran on route-15's global routes
(``make top-route-1``, iterations 0 and 1, 12 threads with jemalloc) and
took 4 hours 9 minutes, with a peak of 43.7 GB. Iteration 0 left 68,607
violations (1 h 47 min) and iteration 1 left 11,686 (2 h 19 min), against
9,982 for route-11's first stage. Timed on its extraction at SS::

   drt: SS clk_core setup WNS -46.3 ps TNS -144.7 ps
   drt: SS clk_pkt setup WNS -18.4 ps TNS -35.7 ps
   drt: SS clk_pkt hold WNS -9.1 ps TNS -9.1 ps
   drt: SS clk_pkt insertion 709.6 ps skew 130.1 ps over 28352 registers
   drt: SS clk_core insertion 592.1 ps skew 96.8 ps over 5222 registers
   drt: SS clk_dma insertion 624.4 ps skew 70.2 ps over 636 registers

The worst path runs from the last register of a scan chain
(``u_ready_records.ready_lba[7]``, a ``clk_pkt`` register clocked at
721 ps) through eight wire buffers to ``scan_out[16]``, whose
function-mode budget counts against ``clk_core``. Routing widened
clk_pkt's skew from 86.2 ps at the clock stage to 130.1 ps.

``runs/xts_top_route15.png`` shows the stage's database, drawn by
``scripts/layout_picture`` from ``5_route_1.odb`` with the router's report
(``5_route_1_drc.rpt``): its 11,686 violations, grown to 2 um and drawn in
orange, spread over the spine west of the staging banks, densest around
the key and slot tables, as on route-6 and eco-5.

Timing ECO, first two sessions (eco-6)
--------------------------------------

The ECO now repairs slew and load with 10% and 5% to spare instead of 25%
and 10%, and guards the fast-corner sessions' hold repair with the slow
corner's setup slack (b421d30, ``flow/eco_guard.tcl``). The slow-corner
session writes every endpoint within 60 ps of its setup bound, and each
fast-corner session bounds those endpoints by a path delay so that hold
repair can spend no more than half of the endpoint's SS slack in front of
it. The first two sessions ran on the first stage's database.

.. list-table:: Timing ECO sessions before routing, eco-5 (route-11) and eco-6 (route-15)
   :header-rows: 1

   * - Session
     - eco-5
     - eco-6
   * - SS: skew trim buffers
     - 505
     - 571
   * - SS: slew and load repair
     - 2,065 buffers in 1,258 nets
     - 1,055 buffers in 739 nets
   * - SS: nets to route again
     - 7,133
     - 5,620
   * - SS: setup after the session
     - +0.4 (clk_core), +1.5 (clk_pkt)
     - -25.7 (clk_core, ``scan_out[16]``), +0.3 (clk_pkt)
   * - FF: hold buffers
     - 1,135
     - 1,259 (669 endpoints)
   * - Nets without wires after FF
     - not recorded (7,142 after SS)
     - 8,276 (5,626 after SS)

The trim took clk_pkt's skew from 130.1 to 96.9 ps and clk_core's from
96.8 to 60.9 ps at SS. The FF session's lines::

   eco-FF-before: FF clk_core hold WNS -16.9 ps TNS -861.7 ps
   eco-FF-before: FF clk_pkt hold WNS -21.4 ps TNS -449.1 ps
   eco_guard: 2577 endpoints bounded to their SS setup slack times 0.5, the tightest to 0.0 ps
   [INFO RSZ-0032] Inserted 1259 hold buffers.
   eco_guard: bounds released; 0 of 2577 guarded endpoints still miss hold at this corner
   eco-FF: FF clk_core hold WNS 10.0 ps TNS 0.0 ps
   eco-FF: FF clk_pkt hold WNS 10.0 ps TNS 0.0 ps

A scratch session timed the FF session's database at SS, with the 8,276
nets that have no wires at pin loads only (optimistic for those nets)::

   ssguard: SS clk_core setup WNS -4.9 ps TNS -8.2 ps
   ssguard: SS clk_pkt setup WNS 4.1 ps TNS 0.0 ps
   ssguard: SS clk_pkt hold WNS 7.4 ps TNS 0.0 ps

Its two endpoints below zero are in the tweak unit's S-box and the coverage
unit (``full_seen[6]``, which was on the guard list at 0.0 ps). The
``scan_out[16]`` path is not among them, because its rebuffered nets have
no wires in that session. Which of the two figures its routed wires will
follow is open until the routing session's extraction.

Timing ECO, routing session (eco-6)
-----------------------------------

``make top-eco`` on 4877022 ran the third session, hold at FF in scan
shift under the guard, and then routed every net without wires (12
threads, jemalloc)::

   eco-FF-shift-before: FF clk_core hold WNS -23.2 ps TNS -229.5 ps
   eco_guard: 2577 endpoints bounded to their SS setup slack times 0.5, the tightest to 0.0 ps
   [INFO RSZ-0032] Inserted 115 hold buffers.
   eco_guard: bounds released; 1 of 2577 guarded endpoints still miss hold at this corner
   eco: FF 8580 nets without wires after the repair
   eco: step 0 (7 0 3 8 0 8 0.95 3 1) violations 41383 after 102 min, connectivity clean
   eco: step 1 (5 -3 3 8 8 8 0.95 0 1) violations 5802 after 242 min, connectivity clean
   eco-FF-shift: FF clk_core hold WNS -79.0 ps TNS -8953.6 ps
   eco-FF-shift: cells 201171 area 29213.0 um2 utilization 42.5%

The routing took 4 hours 2 minutes, the incremental pass 102 minutes of it
(eco-5: 93 minutes and 47,261 violations), and the 5 by 5 step took the
violations to 5,802 with no net open. Most are shorts on M2 to M6 (2,454),
M2 end-of-line keep-out (825) and M3 spacing (669); 1,053 of them name a
supply net. ``runs/xts_top_eco6.png`` draws them (``scripts/layout_picture``
on ``5_eco.odb`` and ``5_eco_drc.rpt``): spread over the spine, with rows
and columns along the power stripes.

Scratch sessions, one corner and mode each, timed ``5_eco.odb`` on the
session's own extraction (``5_eco.spef``)::

   eco7-SS-xts_top.func: SS clk_core setup WNS -14.2 ps TNS -65.7 ps
   eco7-SS-xts_top.func: SS clk_pkt setup WNS -277.3 ps TNS -281.3 ps
   eco7-SS-xts_top.func: SS clk_pkt hold WNS -23.9 ps TNS -640.8 ps
   eco7-SS-xts_top.func: SS clk_pkt insertion 749.9 ps skew 139.7 ps over 28352 registers
   eco7-SS-xts_top.func: SS clk_core insertion 597.4 ps skew 59.2 ps over 5222 registers
   eco7-FF-xts_top.func: FF clk_core hold WNS -19.4 ps TNS -119.5 ps
   eco7-FF-xts_top.func: FF clk_pkt hold WNS -79.0 ps TNS -8828.6 ps
   eco7-SS-xts_top.shift: SS clk_core hold WNS -23.9 ps TNS -640.8 ps

``scan_out[16]`` is at -9.3 ps (from -46.3 ps on the first stage); the
other 16 clk_core endpoints below zero are the coverage unit's order head
to the retire FIFO (-14.2 ps). Two faults made the rest:

- Hold at FF, -79.0 ps, is at the inputs of staging bank 3's SRAM, whose
  clock pin the tree delivers 144 ps after the bank's registers. The skew
  trim of the SS session put a BUFx2 (``eco_skew_trim_buf_56``) after the
  far buffer in front of that pin; it drives 35.2 fF of routed wire, with
  103 ps of slew at its output and 203 ps at the SRAM's clock pin.
- Setup at SS in clk_pkt, -277.3 ps, is the function-mode path from
  ``scan_in[17]`` to a fragment record register's scan input: eleven
  hold buffers (BUFx2), the last three each driving 11 to 13 fF of wire
  with about 100 ps of slew. The endpoint was not on the guard list, since
  it was more than 60 ps from its bound at the SS session.

Both buffers were chosen on nets that had no wires in the session that
placed them, and every such net was timed with pin loads only, so a BUFx2
in front of a long wire looked as fast as one in front of a pin. Besides,
``flow/spef_drop.py`` compared the database's spelling of a bus bit's net
(``alloc_lba\[1\]``) with the SPEF's unescaped names, so 863 of the 8,276
nets without wires kept their old extracted networks in the FF and shift
sessions (the timer's STA-1651 warnings). a3077a4 compares the names
unescaped, with a self-test case in the database's spelling, seen to fail
before the fix. It also made each ECO session estimate every net from its
placement before reading the extraction: in a lane trial the new net of an
inserted buffer then carried 10.3 fF of estimated wire instead of none, and
the routed nets kept their extracted values. On the top, a scratch run of
the SS session with that change reproduced eco-6's skew trim (571 buffers,
clk_pkt 96.9 ps, clk_core 60.9 ps) and then stopped in its repair with
EST-0104 (inconsistent parasitics state), after the clock root net's wires
were taken off: the trim and the clock rule had left nets waiting to be
estimated, which the repairs refuse. Each session now reads its parasitics
in one procedure (``eco_read_parasitics``: the nets without wires dropped
from the extraction, every net estimated from placement, the extraction
read over the estimates), and the SS session calls it again after the trim
and the clock rule. A second scratch run of the SS session with it passed
the repairs' start: 572 nets without wires after the edits, 745 slew and
36 load violations, 1,075 buffers in 735 nets, and 111 setup endpoints
below zero where eco-6 saw 73. That run was stopped in its setup repair
at the end of the working session, so its end figures are not known.
These changes are inputs of every ECO session, so the ECO runs again from
the first stage's wires.

What follows
------------

- The ECO again from route-15's first detailed stage (``make top-eco``,
  about four and a half hours), then the third routing stage (``make
  top-clean``), the final views and a whole sign-off.
- Hold repair at FF still bounds only the endpoints on the guard list; an
  endpoint more than 60 ps from its SS bound can lose more than that to
  hold buffers, as ``scan_in[17]``'s did, and no bound covers those
  endpoints.
- The ``scan_out[16]`` path, at -9.3 ps on eco-6's wires. Its chain's last
  register stands at (93.7, 185.8) um and the port at (266.8, 0.0) um on
  the south edge, 359 um apart. A scratch walk of that chain in
  ``5_5_eco.odb`` (8,547 registers) found none nearer the port than
  173 um, all of those on clk_pkt's gated branches, so moving the chain's
  end would halve the wire at best and keep the clk_pkt launch, about 115 ps later than the
  clk_core register that the port's budget refers to.
- The function-mode scan paths from the ports into the spine and the
  lanes: the shift session's hold buffers lengthened ``scan_in[17]``'s
  to -277.3 ps (above); the others were not traced.
