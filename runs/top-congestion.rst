Top routing congestion
======================

The top's first global routes did not converge. A global route of the
cts-5 tree on M2 to M7 (layer adjustments 0.45 on M2, 0.35 on M3, 0.2
above) was still in its overflow iterations after 75 minutes (14 of 50),
and a second one stood at 22 rounds of its first extra iteration after
30 minutes. Both were stopped.

Cause
-----

Global routes with no extra iterations (``global_route
-congestion_iterations 0 -allow_congestion -verbose``) take about 40
seconds at the top and give the demand by layer. On the cts-6 tree (7:4
lanes, spine 102 um high, die 462.8 x 231.4 um)::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        808682   448409     55.45%      29993
   M3       1355066   698491     51.55%       1676
   M4       1251482   780519     62.37%      44957
   M5       1298504   464506     35.77%        913
   M6       1019415   686689     67.36%      10437
   M7       1033326    96710      9.36%        521
   Total    6766475  3175324     46.93%      88497

The overflow is horizontal (85,387 of 88,497). The spine holds all of the
top's logic in a band 102 um high, and the data flows west to east along
it: ingress and tables at the west end, the dispatcher west of centre, the
eight lanes across the whole width, coverage at the centre, and staging
and release at the east end. The lanes block M1 to M6, so horizontal
wires can only run inside the spine. Binned by place, the overflow sits at
the west end (x 20 to 140 um, around the two tables), in the two queue
columns between the staging banks (x 330 to 350 and 390 to 410 um), and
along the lanes' pin edges.

Trials
------

Each trial placed a power-grid checkpoint of the frozen RTL again (that of
place-9, or for c-r its new outline; global placement, then detailed
placement, no repair and no tree) and routed it globally as above. The overflow is the total of the final
congestion report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline
     - Placement
     - Rows used
     - Overflow
   * - c-base
     - 7:4 lanes, spine 102 um
     - density 0.81
     - 66.9%
     - 36,219
   * - c-rd
     - 7:4 lanes, spine 102 um
     - density 0.81, routability-driven
     - 66.9%
     - 35,053
   * - c-d74
     - 7:4 lanes, spine 102 um
     - density 0.74
     - 66.9%
     - 55,016
   * - c-r
     - 5:2 lanes, spine 156 um
     - density 0.60
     - 33.5%
     - 4,107

Lower layer adjustments (0.3, 0.2 and 0.1) on the cts-6 tree cut the
horizontal overflow by about a quarter, and letting clocks use M2 and M3
changed nothing. Routability-driven placement gains 3%, since the rows are
full everywhere. Neither cures a spine that is too low for its buses.

Fix
---

The outline rules fix the die's width to four lanes and three channels of
at most 12 um, and its height to half of that, so the lane's own shape is
the one free choice. The lane floorplan (``flow/lane_floorplan.tcl``) now
uses a 5:2 outline in place of 7:4, and sizes its core for 58% at the
end, with the 4% of growth that route-2 showed in place of 12%. The lane
becomes 122.256 x 51.840 um, the die 526.7 x 263.4 um, and the spine 156 um
high. Trial c-r placed the top on an abstract written from the new lane's
power-grid checkpoint, with the M1 to M6 blockage of the final abstract:
the overflow fell from 36,219 to 4,107 before any extra iteration, and
horizontal usage from 47 to 62% to 30 to 38% a layer.

Trial c-r used the old lane's timing view, so it gives congestion only.
The wider die lengthens the clock trunks and the west-to-east wires by
about 14%, which the next clock stage and timing repair show.
