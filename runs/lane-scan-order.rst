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
