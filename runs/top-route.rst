Top detailed routing
====================

The top is routed in detail from route-5's global-route checkpoint
(``build/flow/top/5_1_grt.odb``: cts-9's tree with the skew trim, global
routing without overflow, setup at clk_core -23.1 ps and clk_pkt -42.4 ps at
SS). The stage (``flow/drt.tcl``) fills the rows, routes on M2 to M7 as
``set_routing_layers`` gives the router, and writes a violation report after
every iteration.

route-6: memory and run time
----------------------------

route-5's detailed routing ran on the C library's allocator. At 12 threads it
held 45.6 of the machine's 47 GB at 90% of the first iteration and was
stopped before it wrote anything. route-6 preloads jemalloc (Debian's
libjemalloc2) and runs on 12 threads, with the iterations bounded
(``TOP_ROUTE_END_ITER=2``), so that the stage writes its database within a
session. The router counts that bound inclusively: it ran iterations 0, 1
and 2.

.. list-table::
   :header-rows: 1

   * - Iteration 0
     - route-5 (glibc, 12 threads)
     - route-6 (jemalloc, 12 threads)
   * - 50% reached
     - 32 min, 34.2 GB
     - 25 min, 7.7 GB
   * - 80% reached
     - 65 min, 41.5 GB
     - 56 min, 20.4 GB
   * - 90% reached
     - 92 min, 45.6 GB (stopped)
     - 78 min, 18.0 GB
   * - end
     - not reached
     - 84 min, 68,571 violations, peak 42.7 GB

The memory the router prints swings with the workers in flight, and the peak
of 42.7 GB came in a dense part of the spine, so jemalloc moved the peak
less than the figures at 50% and 80% suggest. The option
``-top_routing_layer`` is no longer accepted by this router (DRT-0510); it
takes its layers from ``set_routing_layers``, and the first run of route-6
stopped there after 8 minutes.

Violations by iteration
-----------------------

From ``build/flow/top/5_route.log``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations
   * - 0
     - 84 min
     - 68,571
   * - 1
     - 129 min
     - 12,502
   * - 2
     - 99 min
     - 10,173

The report after iteration 1 (``build/flow/top/5_2_route_drc.rpt-1.rpt``)
counts by type and layer (layers M1 to M5)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    367      0    244      0
   EOL                  0    712      0    174      0    224      0     18
   Metal Spacing      174    179      0   1831      0    637      0     47
   Recheck             21    965      0    662      0     78      0      1
   Short                0    401     10    365      5    343      2     11
   eolKeepOut           0   3258      0    643      0    989      0     84

Binned over the die, every violation lies in the spine (the lanes are hard
macros), 2,609 of them touch VDD or VSS, and 303 an SRAM's data net. They
are densest in the west half of the spine, at the key and slot tables, and
along its upper rows. The counts fall as expected for this router, from
68,571 to 12,502 in one iteration, so the top is routable; what bounds the
stage is its time. Iteration 1 took longer than iteration 0 because nearly
every worker still held a marker.

After routing
-------------

The stage wrote its database after 5 hours 12 minutes in the router, then
extracted the routed top and timed it at SS alone on those parasitics
(``build/flow/top/5_route.log``)::

   drt: violations 10173
   drt: SS clk_core setup WNS -33.2 ps TNS -683.1 ps
   drt: SS clk_pkt setup WNS -34.8 ps TNS -693.1 ps
   drt: SS clk_pkt hold WNS -31.8 ps TNS -78.5 ps
   drt: SS clk_dma setup WNS 487.0 ps TNS 0.0 ps
   drt: SS clk_pkt insertion 726.8 ps skew 137.9 ps over 27328 registers
   drt: SS clk_core insertion 562.2 ps skew 49.8 ps over 5215 registers
   drt: SS clk_dma insertion 669.4 ps skew 36.8 ps over 636 registers

On routed wires clk_pkt's latest register moves from 711.5 to 726.8 ps,
past the 714 ps limit, and its skew from 87.1 to 137.9 ps, while clk_core's
falls to 562.2 ps. clk_pkt's hold misses by 31.8 ps at SS, which the timing
ECO's hold repair has to take. The stage's last command then stopped with a
Tcl error at the hold report's line (``invalid command name
"oute_hold.rpt"``) after that report was written, so make removed
``5_route.odb`` as a failed target. A copy taken as soon as the database was
written (``build/flow/top/5_route_iter2.odb``, not committed) holds it.

What was not run
----------------

The timing ECO on this database did not reach its end. The stage's error
at its last line came from the script being edited during the run
(OpenSTA's ``source`` reads a script a line at a time), and the database
copied at the end of routing became the stage's output; its final views,
GDS and the first whole sign-off run of the top are recorded in
``top-signoff.rst``.
