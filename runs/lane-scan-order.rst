Lane route-10: chains from clk_pkt to clk_core
==============================================

route-8's chains take each lane's clk_core flops first and its clk_pkt
flops last (``lane-clock-phase.rst``), so ``scan_in`` meets a clk_core flop
and ``scan_out`` leaves a clk_pkt flop. At the top both pins lie on the
wrong side of the lag between the lane's clocks: the top's scan budgets
count from the mean clk_core arrival, a lane's clk_pkt registers come about
100 ps after its clk_core registers, and the far lanes' scan pins lie about
400 um from the south-centre ports. After the top's repair on route-8's
views (cts-16, ``top-third-pass.rst``) the functional-mode scan paths were
the worst of the top::

   w3: -183.1 clk_core scan_in[6] -> g_lane[3].u_lane/scan_in[0]
   w3: -166.6 clk_core scan_in[0] -> g_lane[0].u_lane/scan_in[0]
   w3: -101.7 clk_pkt g_lane[3].u_lane/scan_out[0] -> scan_out[6]

and an analysis session that repaired setup again with SLVT views left
only such paths below zero (8 endpoints, down to -84.1 ps).

The change
----------

- The chains take the clk_pkt flops first, then the clk_core flops
  (``LANE_SCAN_ORDER``). The one hop between the clocks then goes from
  clk_pkt to clk_core, from the later clock to the earlier, and needs no
  hold delay; route-8's hop from clk_core to clk_pkt needed the lag.
- The lane's scan budgets count from the clock of the flop behind each pin:
  ``scan_in`` from clk_pkt, ``scan_out`` from clk_core, in both modes. The
  first try of route-8 (4afd298) had put the clk_pkt flops first with
  ``scan_in`` still counted from clk_core, and its clock stage could not
  repair the lag budget on that port path (-225.2 ps at FF); counted from
  clk_pkt, the port path carries no budget between the clocks.
- At the top a far lane's scan input then meets a clock about 100 ps later,
  and its scan output leaves about 100 ps earlier, than route-8's. A near
  lane's scan input, with little wire, needs hold delay at the top for the
  lag instead, which the top's hold repair gives.

route-10
--------

The lane was built again on 26a00c5's tree from its floorplan (the
constraints are an input of every stage). From its logs::

   place: clk_core WNS 38.7 ps TNS 0.0 ps
   cts: SS clk_core setup WNS 13.9 ps, SS clk_pkt setup WNS 4.0 ps, FF hold 14.5 and 15.0 ps
   grt: worst setup slack 4.6 ps
   drt: violations 0
   drt: SS clk_core setup WNS 21.8 ps TNS 0.0 ps
   eco: 142 cells changed, 1807 cells within a micron of them
   eco: violations 0
   eco: SS clk_core setup WNS 19.9 ps TNS 0.0 ps
   eco: FF clk_core hold WNS 14.0 ps, FF clk_pkt hold WNS 11.9 ps
   eco: SS clk_core insertion 200.9 ps skew 25.0 ps, SS clk_pkt insertion 182.2 ps skew 13.3 ps
   eco: cells 25739 area 3299.3 um2 utilization 55.3%

The view's arcs at the scan pins (``xts_lane_SS.lib``)::

   route-8   scan_in[0]  setup_rising  clk_core   36.2 ps
   route-10  scan_in[0]  setup_rising  clk_pkt   -19.7 ps   (hold_rising 51.6 ps)
   route-8   scan_out[0] rising_edge   clk_pkt   266.6 ps at the top's load
   route-10  scan_out[0] rising_edge   clk_core  257.3 to 549.2 ps over 1.4 to 92 fF

The LEF is byte for byte route-8's (the pins did not move). Scan shift
passes on the final netlist (``scripts/scan_shift lane``: 2 chains, longest
1255, each gave its pattern back after exactly its traced length), and a
whole ``signoff run signoff/xts_lane.toml -j 8 --record`` ends in
SIGNOFF PASS with 26 checks (signoff-lane-10, ``signoff-lane-10.txt``):
setup +26.1 ps, hold +11.7 ps, 7.50 mW.

What the top gains
------------------

An analysis session timed route-9, the top's global route on route-8's
views (``top-third-pass.rst``), with route-10's views in their place at SS
on the global routes (``build/analysis/r9/worst.tcl``). The worst scan path
moved from -163.6 ps (the stage's own figure on route-8's views) to::

   w3: -42.6 clk_core scan_in[6] -> g_lane[3].u_lane/scan_in[0]

and no scan output is below zero. These are figures of a database built
for the other view; the top has to be built again on route-10's.
