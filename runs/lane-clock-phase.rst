The lanes' two clock pins
=========================

A lane was closed alone with its clk_core and clk_pkt pins ideal and in
phase. At the top, clk_pkt passes the divider, its inverter and the bypass
mux before its tree, so every lane's clk_pkt pin arrives after its clk_core
pin. The top's timing reads the lane as a Liberty view and cannot see the
paths inside it that run between the two clocks; flat timing can.

Measured on route-6
-------------------

Flat timing sessions of route-6's routed top, with the routed lane's
netlist and parasitics in all eight copies, one corner and mode a session
(scratch scripts under ``build/analysis/phase``, not kept). The check
against the existing report: at FF in the functional mode, clk_core to
clk_pkt hold gave 1,933 endpoints and -108.9 ps, as in
``top-reports-route6.txt``.

Arrival at each lane's clock pins in the functional mode, late edge with
the derate, in ps:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS clk_core
     - SS clk_pkt
     - FF clk_core
     - FF clk_pkt
     - FF lag
   * - 0
     - 351.0
     - 516.0
     - 240.3
     - 334.2
     - 93.9
   * - 1
     - 337.7
     - 514.2
     - 227.1
     - 330.2
     - 103.1
   * - 2
     - 331.4
     - 463.7
     - 221.6
     - 291.6
     - 70.1
   * - 3
     - 317.2
     - 442.4
     - 212.7
     - 273.9
     - 61.2
   * - 4
     - 348.9
     - 495.2
     - 238.7
     - 314.9
     - 76.2
   * - 5
     - 336.4
     - 514.1
     - 225.9
     - 329.6
     - 103.7
   * - 6
     - 333.7
     - 458.1
     - 224.1
     - 286.5
     - 62.4
   * - 7
     - 321.2
     - 443.5
     - 216.5
     - 274.9
     - 58.4

clk_pkt never leads: its early edge stays 18 to 57 ps after clk_core's late
edge at FF. A hold check sees the late clk_pkt edge against the early
clk_core edge, 87 to 133 ps at FF and 164 to 220 ps at SS; in scan shift the
three bypass delay buffers add 13 to 21 ps, so the largest is 241 ps (lane
5, SS). At FF on lane 5 the divider's clock-to-output, the inverter and the
mux take 72 ps before the 207 ps of trunk and lane buffer, against 172 ps of
trunk on clk_core's side.

Inside each lane, 145 endpoints are captured by clk_pkt from clk_core: 144
scan hops and the functional input of ``u_input.in_ready``. All of them
miss hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - Function
     - -159.2 ps, 1,156 endpoints
     - -125.6 ps, 1,158
     - -108.9 ps, 1,160 (functional inputs -49.1 ps)
   * - Scan shift
     - -179.7 ps, 1,160
     - -143.2 ps, 1,160
     - -122.3 ps, 1,160

The other direction holds (clk_pkt to clk_core, +39.0 ps at FF in function,
+52.4 ps in shift) and every setup between the clocks has at least 200 ps.
Timed alone, the lane tolerates 16.4 ps of clk_pkt lag at FF and 47.8 ps at
SS before this hold misses, and 14.2 ps and 54.6 ps of lead before the
other direction does.

The scan-shift sessions held SE at 0 on the lane's 305 clock gates rather
than holding scan_en and test_mode at 1, since OpenSTA stops a clock gate's
clock arc when SE is held at 1 and the lane alone then times 140 hold
endpoints instead of 5,187.

Fix
---

Delaying the lanes' clk_core pins until they meet clk_pkt would take the
lanes' clk_core registers from about 540 to about 670 to 770 ps, past the
595 ps limit, so the lane takes the lag itself (commit 4afd298):

- The lane's functional constraints add 245 ps to the hold uncertainty from
  clk_core to clk_pkt and to the setup uncertainty from clk_pkt to
  clk_core, outside a written timing view, whose port arcs would carry it.
  The lane's flow repairs both corners in one session, so one figure, the
  largest lag measured, serves both, and FF is over-budgeted by about 100 ps.
- Its shift constraints name a clock on each pin and budget the lag in the
  same way (255 ps of hold uncertainty from clk_core to clk_pkt, 358 ps of
  setup uncertainty back), so that the lane's sign-off times it in both
  modes. A source latency on the clk_pkt port, tried first, is refused by
  sign-off's sdc check (``clk_pkt: set a source latency on the clock, not
  on a pin or port``).
- Each lane chain takes its clk_core flops first and then its clk_pkt
  flops (b6e8049), which leaves one hop between the clocks a chain, inside
  the lane, where a lane had 144 from clk_core to clk_pkt. The chain's last
  flop, a clk_pkt flop, drives scan_out, whose budget now counts from
  clk_pkt. The first try (4afd298) put the clk_pkt flops first: its clock
  stage could not repair scan_in to the chains' first flops (-225.2 ps at
  FF with the budget, RSZ-0064), a port path whose lag the top already
  times through the lane's view, and was stopped in routing.

On the lane's placement with these changes (``build/flow/lane/4_place.log``,
and the chains' clock order read by an analysis session on its database)
and after its clock stage (``5_cts.log``)::

   scan_stitch: chain 0 has 1255 flops, scan_in[0] to scan_out[0]
   scan_stitch: chain 1 has 1255 flops, scan_in[1] to scan_out[1]
   chain 0: 1255 flops, clock sequence clk_core clk_pkt
   chain 1: 1255 flops, clock sequence clk_core clk_pkt
   cts: SS clk_pkt hold WNS 50.2 ps TNS 0.0 ps
   cts: FF clk_core hold WNS 14.5 ps TNS 0.0 ps
   cts: FF clk_pkt hold WNS 15.0 ps TNS 0.0 ps

The clock stage's hold repair found 961 endpoints and inserted 1,151
buffers.

A trial of the functional lines on the routed lane alone moved only the
147 clk_core to clk_pkt endpoints (to -228.6 ps at FF and -197.2 ps at SS
before any repair) and left whole-lane setup at +22.3 ps at SS.

route-8: the lane on the budget
-------------------------------

The lane was rebuilt from its floorplan on these constraints. Its stages
(``build/flow/lane/*.log``)::

   cts: SS clk_pkt hold WNS 50.2 ps TNS 0.0 ps
   cts: FF clk_pkt hold WNS 15.0 ps TNS 0.0 ps
   grt: SS clk_core setup WNS 7.8 ps TNS 0.0 ps
   drt: violations 0
   drt: SS clk_core setup WNS 23.0 ps TNS 0.0 ps
   drt: FF clk_core hold WNS 12.4 ps TNS 0.0 ps
   eco: violations 0
   eco: SS clk_core setup WNS 24.0 ps TNS 0.0 ps
   eco: FF clk_core hold WNS 11.5 ps TNS 0.0 ps
   eco: SS clk_core insertion 200.5 ps skew 24.9 ps over 1709 registers
   eco: SS clk_pkt insertion 182.6 ps skew 13.5 ps over 801 registers
   eco: cells 25778 area 3302.4 um2 utilization 55.4%

The ECO's first session stopped in detailed routing::

   [ERROR DRT-1231] Pin u_rounds.tweak_a\[27\]$_DFF_P_/SI does not have access point

on a flop next to the patch whose wires had been left in place. The ECO
now takes the wires off every net of a cell within a micron of a changed
cell as well (171 cells changed, 1,898 within a micron, 3,019 nets routed
again), and the router then ended at 0 violations after five iterations
(3,922, 273, 173, 9, 0).

What the budget costs at the lane's pins
----------------------------------------

The uncertainty between the clocks applies to the lane's input ports too,
whose delays count from clk_core, wherever they reach a clk_pkt flop. The
lane's hold repair therefore lengthened the paths from ``rst_core_n``, and
route-8's timing view (``xts_lane_SS.lib``) asks more setup time there than
route-4's did:

.. list-table::
   :header-rows: 1

   * - Arc of ``rst_core_n``
     - route-4 (ps)
     - route-8 (ps)
   * - setup to clk_core
     - 148.8, 162.4
     - 171.9, 190.5
   * - setup to clk_pkt
     - 32.1, 28.2
     - 59.3, 71.0
   * - hold to clk_pkt
     - 23.2, 31.5
     - 43.4, 55.6

The top already times these port paths against the lane's real clk_pkt pin
arrival through the view, so the budget counts the lag twice on them. An
analysis session on route-7's database with route-8's views (placement
parasitics, scan_en at 0) put ``u_resets.core_rst_n`` to four lanes'
``rst_core_n`` at -86.9 to -159.8 ps at SS, behind the lanes' scan inputs
(-88.1 to -230.2 ps, which the flow times at the functional period). Keeping
the budget to the paths between the lane's own registers, for example by
counting the lane's input delays from a virtual clock, is open.
