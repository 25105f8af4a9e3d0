Placement trial
===============

The first placement of both levels at full size, with scan flops swapped in,
clock gates in place, 5% OCV derates and the specification's uncertainty,
at SS with ideal clocks (``make lane-place top-place``). The top was placed
on a lane abstract written from the placed lane. SRAM timing is typical
only, so the top's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Rows used
     - clk_core WNS
     - clk_pkt WNS
     - clk_dma WNS
     - SLVT
   * - ``xts_lane``
     - 24,398
     - 49.7%
     - +40.2 ps
     - +225.4 ps
     -
     - 0%
   * - ``xts_top``
     - 172,704 and 14 macros
     - 71.3% of the spine
     - -680.9 ps
     - -808.4 ps
     - +31.7 ps
     - 0%

The lane is within the placement target (a clk_core WNS no worse than
-47 ps). At the top, the worst clk_core path runs from the coverage unit's
held retirement (``u_coverage.g_held[3].slot_q``) through about 20 levels
of logic into the bitmap, and arrives at 2.2 ns before repair. The worst
clk_pkt path runs from the retire FIFO's ``slot_q`` to its read pointer.
Both are RTL structure, not placement: the placer and repair cannot recover
hundreds of picoseconds on a 941 ps period. The top's timing-driven
placement and ``repair_timing`` were switched off for this trial, because
each pass took over 20 minutes at 172,000 cells.

The fix is to pipeline those units in the RTL while that is cheap. The
next record gives the result.

Layout pictures: ``xts_top_placed.png`` and ``xts_lane_placed.png`` in this
folder, drawn by ``scripts/layout_picture`` from the placed databases
(cells grey, macros blue).
