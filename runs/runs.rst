Runs
====

One row for each run of the flow. Slack is at SS with 5% OCV and the
specification's uncertainty. Figures that include the SRAMs rest on their
typical-only views and are estimates. A record of each run that decided
something is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-1
     - working tree before 4d66d2e
     - ``xts_lane``
     - placement
     - +40.2 (clk_core)
     - 0
     - not run
     - not run
     - not run
     - 3,141
     - placement-trial.rst
   * - trial-1
     - working tree before 4d66d2e
     - ``xts_top``
     - placement
     - -808.4 (clk_pkt), -680.9 (clk_core)
     - -3.05e6
     - not run
     - not run
     - not run
     - 87,162 with lanes and SRAMs
     - first-synthesis.rst, placement-trial.rst
   * - trial-2
     - 57f64dd
     - ``xts_top``
     - placement
     - -475.3 (clk_pkt), -409.6 (clk_core)
     - -7.08e5
     - not run
     - not run
     - not run
     - 86,096 with lanes and SRAMs
     - top-pipelining.rst
   * - trial-3
     - 7bb9c80
     - ``xts_top``
     - placement
     - -350.2 (clk_core), -173.2 (clk_pkt)
     - -3.50e5
     - not run
     - not run
     - not run
     - with lanes and SRAMs, not recorded
     - top-pipelining.rst
   * - trial-4
     - 941f581
     - ``xts_top``
     - placement
     - -312.8 (clk_core), -187.6 (clk_pkt)
     - -3.87e5
     - not run
     - not run
     - not run
     - 86,042 with lanes and SRAMs
     - top-pipelining.rst
   * - route-1
     - 57f64dd
     - ``xts_lane``
     - detailed route, GDS
     - +32.2 (clk_core, SS, extracted)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 3,369
     - lane-route.rst
   * - trial-5
     - working tree before 78206ec
     - ``xts_top``
     - placement with repair
     - -61.4 (clk_core), -24.4 (clk_pkt)
     - -3.84e3
     - not run
     - not run
     - not run
     - not recorded
     - top-placement.rst
   * - trial-6
     - 78206ec
     - ``xts_top``
     - placement with repair, logic-mapping buffers removed
     - -172.4 (clk_core), -146.6 (clk_pkt)
     - -2.70e5
     - not run
     - not run
     - not run
     - not recorded
     - top-placement.rst
   * - trial-7
     - a1fbc56, lane views of route-1
     - ``xts_top``
     - placement with repair
     - -19.5 (clk_core), +2.4 (clk_pkt)
     - -1.53e3
     - not run
     - not run
     - not run
     - 86,402 with lanes and SRAMs
     - top-placement.rst
   * - trial-8
     - a1fbc56, lane views of route-2
     - ``xts_top``
     - placement with repair, trial clock trees
     - -24.3 (clk_core), -23.8 (clk_pkt)
     - -5.71e3
     - not run
     - not run
     - not run
     - not recorded
     - top-clock-tree.rst
   * - route-2
     - 8c258b0, flow of 29e4ad9
     - ``xts_lane``
     - detailed route, timing ECO, GDS
     - +36.4 (clk_core, SS, extracted)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 3,399
     - lane-route.rst
   * - cts-2
     - 8c258b0, flow of 3127cae, lane views after the ECO of route-2
     - ``xts_top``
     - clock tree with own trunks, stopped in repair
     - -417.0 (clk_core, before repair: div_sync to the dividers)
     - -1.47e5
     - -227.7 (FF, before repair)
     - not run
     - not run
     - not recorded
     - top-clock-tree.rst
   * - place-9
     - c1803ea
     - ``xts_top``
     - placement with repair
     - -42.6 (clk_core), -37.4 (clk_pkt)
     - -1.45e4
     - not run
     - not run
     - not run
     - not recorded
     - top-clock-tree.rst
   * - cts-3, cts-4
     - c1803ea, flow between 0c95ebc and 203f2e4
     - ``xts_top``
     - clock tree, stopped (cts-3 in repair, cts-4 at a second tree-builder call)
     - -255.3 (clk_core, before repair, cts-3)
     - -2.23e5
     - -226.1 (FF, before repair)
     - not run
     - not run
     - not recorded
     - top-clock-tree.rst
   * - cts-5
     - c1803ea, flow of 203f2e4
     - ``xts_top``
     - clock tree, setup repair done, hold repair not ended at the time of the record
     - -68.8 (scan_out[19], after setup repair)
     - -8.40e3
     - -204.2 (before hold repair, 21,845 endpoints)
     - not run (a scratch global route before repair was still removing overflow after 30 minutes)
     - not run
     - not recorded
     - top-clock-tree.rst
   * - cts-6
     - c1803ea, flow of 22b5310
     - ``xts_top``
     - clock tree with leaf-ordered scan chains, stopped in repair_design (ORD-2018)
     - -605.1 (clk_pkt, before repair)
     - -4.12e5
     - -200.0 (FF, before repair)
     - not run
     - not run
     - not recorded
     - top-clock-tree.rst
   * - cts-7
     - c1803ea, flow of d0434d8, lane views of route-2 (7:4)
     - ``xts_top``
     - clock tree, restitched chains, repair with both corners loaded
     - -164.2 (clk_pkt, after hold repair; -49.4 after setup repair)
     - -2.89e4
     - -106.7 (FF, both corners loaded; -8.7 with FF alone)
     - 88,497 (initial global route of its tree, no extra iterations)
     - not run
     - not recorded
     - top-clock-tree.rst, top-congestion.rst
   * - route-3
     - 282e012 (5:2 lane, tree in RVT)
     - ``xts_lane``
     - detailed route, stopped in the timing ECO
     - +15.7 (clk_core)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 3,339 (56.0% at global route)
     - top-clock-tree.rst
   * - route-4
     - 282e012 with the lane tree in LVT
     - ``xts_lane``
     - timing ECO, final views and abstract
     - +22.9 (clk_core)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 3,321 (55.7%)
     - top-clock-tree.rst
   * - place-10
     - c1803ea, flow of 4aa6e19, lane views of route-4 (5:2)
     - ``xts_top``
     - placement with repair
     - -63.2 (clk_core), -50.1 (clk_pkt)
     - -2.48e4
     - not run
     - 4,107 (trial c-r, same outline, before repair)
     - not run
     - not recorded (35.8% of the rows)
     - top-congestion.rst
   * - cts-8
     - c1803ea, flow between 4aa6e19 and 57bac6f
     - ``xts_top``
     - clock tree, stopped before balancing (clk_core's gates at 626 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - top-clock-tree.rst
   * - cts-9
     - c1803ea, flow of 57bac6f
     - ``xts_top``
     - clock tree within every insertion limit (585, 711.5, 712.6 ps at SS with SS alone loaded; 671 and 672 ps read with both corners), setup repair, hold repair at SS and then at FF, each corner alone
     - -76.5 (clk_core), -59.2 (clk_pkt), SS alone, after hold repair
     - -5.98e3
     - +12.6 (SS), +13.4 (FF), each corner alone
     - not run
     - not run
     - 27,182 (39.5% of the rows, 186,334 cells)
     - top-clock-tree.rst
   * - route-5
     - c1803ea, flow of ea6e0f2, on cts-9
     - ``xts_top``
     - skew trim and global route with repair; detailed route stopped at 90% of its first iteration (46,669 violations, 45.6 GB at 12 threads)
     - -23.1 (clk_core), -42.4 (clk_pkt), SS alone, global-route parasitics
     - -4.46e2
     - -12.9 (SS, clk_pkt)
     - 0 (after 2 extra iterations)
     - not run
     - 27,350 (39.7% of the rows, 187,442 cells)
     - top-clock-tree.rst
   * - route-6
     - c1803ea, flow of b59476b, on route-5's global route
     - ``xts_top``
     - detailed route on 12 threads with jemalloc, iterations 0 to 2 (68,571, 12,502 and 10,173 violations, 5.2 hours), extraction; the stage then stopped on a Tcl error at its last line and make removed its database (a copy was kept)
     - -33.2 (clk_core), -34.8 (clk_pkt), SS alone, extracted
     - -1.38e3
     - -31.8 (SS, clk_pkt)
     - 0 (route-5)
     - 10,173
     - 27,350 (39.7% of the rows, 187,442 cells)
     - top-route.rst
   * - signoff-top-1
     - route-6's database as the final views (flow of 0abf039 for the stream), signoff 1.6d
     - ``xts_top``
     - final views and GDS, then a whole ``signoff run`` (2 hours 45 minutes): SIGNOFF FAIL, 9 checks passed, 13 failed only on stale pending rows, 10 open
     - -34.8 (sign-off, SS, 147 endpoints)
     - not given by sign-off
     - -33.3 (SS), -27.1 (TT), -32.6 (FF, 357 endpoints); shift down to -32.6 (FF, 826)
     - 0 (route-5)
     - 8,508 router violations (sign-off's routing check), 422 shorts (lvs), 12 deck rules failing in 287 of 1,431 windows
     - 27,076 (sign-off, 178,081 placed cells; 63.4% of the core with the macros)
     - top-signoff.rst
   * - signoff-top-gc
     - route-6's final views, tb and configuration of this record's commit
     - ``xts_top``
     - ``signoff run --only gatesim,crossings``: both pass every item but their pending rows
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - top-signoff.rst
   * - eco-1 to eco-4
     - route-6's database, flow of 0abf039 and after
     - ``xts_top``
     - the ECO's SS session; eco-1 and eco-2 were stopped before routing, eco-3 was stopped by the kernel (out of memory) in routing, eco-4 was stopped at 10% of its routing iteration 0 (41.0 GB, 14 minutes)
     - -30.4 after repair (eco-1, SS, new nets unestimated)
     - -86.2 after repair (eco-1)
     - +10.8 after repair (eco-1, SS)
     - not run
     - not run
     - not run
     - top-signoff.rst
   * - cts-10
     - c1803ea, flow of this record's commit with CLOCK_LOCAL_GROUPS=4, on cts-9's placement
     - ``xts_top``
     - clock tree alone (trial, not adopted)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - top-clock-tree.rst
   * - place-11
     - 5d08528, flow of c41e511, lane views of route-4
     - ``xts_top``
     - placement with repair, a site of padding beside every cell
     - -63.2 (clk_core), -54.4 (clk_pkt)
     - -5.42e4
     - not run
     - not run
     - not run
     - 35.8% of the rows, 163,162 cells
     - top-second-pass.rst
   * - cts-11
     - 5d08528, flow of 0e9fafb, on place-11
     - ``xts_top``
     - clock tree at SS alone with the skew trim, repair, clock-leaf step and hold at SS (25 ps) and FF (15 ps; a first FF session at 25 ps was set aside)
     - -130.8 (clk_core), -101.4 (clk_pkt, a lane's scan input), SS alone, after hold repair
     - -4.38e4
     - +24.9 (SS), +14.5 (FF), each corner alone
     - not run
     - not run
     - 39.9% of the rows, 187,957 cells
     - top-second-pass.rst
   * - cts-11n
     - as cts-11 without the padding (scratch)
     - ``xts_top``
     - placement, clock tree and repair after it (trial)
     - -103.8 (clk_core), -168.2 (clk_pkt), both corners loaded, after setup repair
     - -5.05e4
     - not run
     - not run
     - not run
     - not recorded
     - top-second-pass.rst
   * - cts-12
     - as cts-11 with far clock gates on buffers of their own (scratch)
     - ``xts_top``
     - clock tree alone (trial, not adopted): clk_pkt's latest register at 1,010.9 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - top-second-pass.rst
   * - route-7
     - 5d08528, flow of 0e9fafb, on cts-11
     - ``xts_top``
     - global route with repair; not routed in detail (superseded by the lane's clock budget)
     - -100.3 (clk_core), -118.5 (clk_pkt, a lane's scan input), SS alone, global-route parasitics
     - -2.56e4
     - +5.3 (clk_core), +1.7 (clk_pkt) at SS before repair
     - 0 (31.9% of the resources)
     - not run
     - 40.1% of the rows, 188,899 cells
     - top-second-pass.rst
   * - route-8
     - dcc6d27 (lane constraints with the clk_pkt lag budget, chains clock by clock), flow of the record's commit
     - ``xts_lane``
     - placement to final views and abstract; the timing ECO's first session stopped on DRT-1231 and ran again with the wires of the patch's neighbours taken off
     - +24.0 (clk_core, SS, extracted, after the ECO)
     - 0
     - +11.5 (FF, clk_core)
     - 0
     - 0 (router, after the ECO)
     - 3,302 (55.4%)
     - lane-clock-phase.rst
   * - signoff-lane-8
     - route-8's final views, tree of e58202d, signoff 1.6d
     - ``xts_lane``
     - whole ``signoff run --record``: SIGNOFF PASS, 26 checks passed, both modes at SS, TT and FF
     - +24.5 (sign-off, SS)
     - not given by sign-off
     - +11.5 (FF)
     - not run
     - 0 (routing, DRC in 36 of 78 windows, LVS)
     - 3,281 (sign-off, 55.4%)
     - signoff-lane-8.txt, lane-clock-phase.rst
   * - place-12, cts-13
     - flow of the record's commit, lane views of route-8
     - ``xts_top``
     - placement with repair and the clock stage with the trim
     - -111.2 (clk_core, a top chain's end at scan_out[18]), -64.5 (clk_pkt) at placement
     - -1.24e5
     - not run
     - not run
     - not run
     - 35.8% of the rows, 163,087 cells
     - top-second-pass.rst
   * - cts-14
     - 8d3a15e's clock stage on place-12 (before the reset copies)
     - ``xts_top``
     - clock stage, to the skew trim; the database was lost when the script was edited during the run
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - top-third-pass.rst
   * - place-13, cts-15
     - 8d3a15e (reset copies; functional scan budget of 94 ps, later reverted)
     - ``xts_top``
     - placement with repair; the clock stage to the skew trim, whose script a make -n overwrote
     - -81.5 (clk_core), -77.5 (clk_pkt) at placement; clk_pkt's latest register 712.7 ps at SS before the trim
     - -7.70e4
     - not run
     - not run
     - not run
     - 35.8% of the rows, 162,825 cells
     - top-third-pass.rst
   * - place-14, cts-16
     - fb77618
     - ``xts_top``
     - placement with repair and the clock stage with the trim
     - -105.4 (clk_core, inside the tweak unit), -99.3 (clk_pkt) at placement
     - -9.97e4
     - not run
     - not run
     - not run
     - 35.8% of the rows, 162,852 cells
     - top-third-pass.rst
   * - route-9
     - 26a00c5's grt.tcl on cts-16's repair (fb77618) and hold repairs, lane views of route-8
     - ``xts_top``
     - global route with repair
     - -163.6 (clk_core, a lane's scan input), -36.4 (clk_pkt), SS, global routes
     - -1.48e4
     - +23.0 (SS)
     - 0 (31.7% of M2 to M7)
     - not run
     - 39.8% of the rows, 185,420 cells
     - top-third-pass.rst
   * - route-10
     - 26a00c5
     - ``xts_lane``
     - placement to final views and abstract, with the timing ECO
     - +19.9 (clk_core, SS, extracted, after the ECO)
     - 0
     - +11.9 (FF, clk_pkt)
     - 0
     - 0 (router, after the ECO)
     - 3,299 (55.3%)
     - lane-scan-order.rst
   * - signoff-lane-10
     - route-10's final views, tree of 26a00c5, signoff 1.6d
     - ``xts_lane``
     - whole ``signoff run --record``: SIGNOFF PASS, 26 checks passed, both modes at SS, TT and FF
     - +26.1 (sign-off, SS)
     - not given by sign-off
     - +11.7
     - not run
     - 0 (routing, DRC, LVS)
     - 3,278 (sign-off)
     - signoff-lane-10.txt, lane-scan-order.rst
   * - place-15
     - 26a00c5, lane views of route-10
     - ``xts_top``
     - placement with repair; the clock stage after it first stopped on an SLVT view that make had not unpacked (fixed in the Makefile of the record's commit)
     - -86.0 (clk_core), -77.5 (clk_pkt) at placement
     - -6.88e4
     - not run
     - not run
     - not run
     - not recorded
     - top-third-pass.rst
   * - cts-17
     - 149f78a, on place-15
     - ``xts_top``
     - clock stage with the trim; clk_pkt 688.6 ps, clk_core 587.6 ps, clk_dma 674.6 ps at SS (placement parasitics, estimate); then the repair with SLVT views and the 150 um wire bound, and the hold repairs at SS and FF
     - -24.1 (clk_core), -24.9 (clk_pkt) after the hold repairs, SS alone
     - -853.7 (clk_core)
     - +21.1 (SS), +11.9 (FF)
     - not run
     - not run
     - 39.3% of the rows, 182,238 cells
     - top-third-pass.rst, top-fourth-pass.rst
   * - route-11
     - dcd4688, on cts-17
     - ``xts_top``
     - global route with repair (+4.1 clk_core, +13.4 clk_pkt, SS, hold -12.6); detailed routing's first stage, iterations 0 and 1; second stage in router steps (3aa021b): incremental pass, then the 5 by 5 repair step stopped for time at 80% of its tiles (3,586 violations), nothing kept
     - -69.2 (clk_core), -22.9 (clk_pkt), +451.0 (clk_dma), SS, extracted with the router's violations
     - -591 (clk_core)
     - -41.4 (SS, clk_pkt)
     - 0 (31.6% of M2 to M7)
     - 9,982 router violations after iteration 1 (61,005 after 0); 9,248 after the second stage's incremental pass
     - 39.5% of the rows, 182,991 cells
     - top-fourth-pass.rst
   * - route-12
     - d6b0c20, on route-11's first stage
     - ``xts_top``
     - detailed routing's second stage in router steps, from its start: incremental pass (9,248 violations, 93 min), 5 by 5 repair step over all its tiles (1,689, 152 min); then the router's post-processing stopped (DRT-0206, 79 port nets with one pin not reached) and nothing was written
     - not timed
     - not timed
     - not timed
     - 0 (route-11's global routes)
     - 1,689 router violations after the 5 by 5 step, not kept
     - 182,991 cells (route-11)
     - top-fourth-pass.rst
   * - route-13
     - d5f4229, on route-11's first stage
     - ``xts_top``
     - detailed routing's second stage in router steps, with the 499 M4 port pins drawn again at 24 nm: incremental pass (9,011 violations, 98 min), 5 by 5 repair step at offset -3 (1,655, 146 min); the connectivity check at the end of that step stopped the session (DRT-0206, 12 port nets open) outside the catch around the session's end, and nothing was written
     - not timed
     - not timed
     - not timed
     - 0 (route-11's global routes)
     - 1,655 router violations after the 5 by 5 step, 12 nets open, not kept
     - 182,991 cells (route-11)
     - top-fourth-pass.rst
   * - route-14
     - a295923, on route-11's first stage
     - ``xts_top``
     - detailed routing's second stage in router steps, run again with each step under the catch; stopped by the kernel (out of memory) at 80% of its incremental pass (7,642 violations, 64 minutes), with a lane trial session of 11.6 GB running beside the router's 39 GB; nothing written
     - not timed
     - not timed
     - not timed
     - 0 (route-11's global routes)
     - not counted
     - 182,991 cells (route-11)
     - top-fourth-pass.rst
   * - eco-5
     - a8bf301, on route-11's first stage
     - ``xts_top``
     - the timing ECO in its new form on ``5_route_1``: SS repair with the skew trim and 2,065 slew buffers, FF hold repair (1,135 buffers), FF shift hold repair (2,545 buffers) and the routing of the 15,591 nets without wires, in the incremental pass alone (run with that step only, to fit the working session); connectivity clean
     - -12.2 (clk_core), -169.2 (clk_pkt, scan_in[19] through shift hold buffers), SS, extracted
     - -229.7 (clk_core), -1,183.3 (clk_pkt)
     - +15.9 (SS), -1.3 (FF, clk_core), -1.3 (FF in shift)
     - 0 (route-11's global routes)
     - 47,261 router violations after the incremental pass (route-11's first stage: 9,982)
     - 27,695 (189,242 cells)
     - top-fourth-pass.rst, top-eco5.txt, xts_top_eco5.png
   * - place-16
     - 177962d (RTL of 3ab3b3a), lane rebuilt from committed files (route-10's figures)
     - ``xts_top``
     - placement with repair; a report of the fragment buffer's endpoints found the granule bits' clock gates at -63.6 ps and the entries' valid flags at -57.3 ps
     - -79.3 (clk_core), -68.4 (clk_pkt) at placement
     - -6.80e4 (clk_core)
     - not run
     - not run
     - not run
     - 37.7% of the rows, 172,434 cells
     - fragment-buffer.rst
   * - cts-18
     - 177962d, on place-16
     - ``xts_top``
     - clock stage with the trim: clk_core 585.5 ps (skew 39.9), clk_pkt 693.2 ps (85.2), clk_dma 683.3 ps (54.0) at SS (placement parasitics, estimate); the repair's setup pass (from -294.2 ps, 2,692 endpoints) printed no iteration in 106 minutes and was stopped, since df88412 replaced its RTL
     - -415.4 (clk_core), -185.0 (clk_pkt) before repair; -294.2, -163.9 after the slew and load repair
     - -3.35e5 (clk_core)
     - not run
     - not run
     - not run
     - not recorded
     - fragment-buffer.rst
   * - place-17
     - df88412, lane rebuilt from committed files
     - ``xts_top``
     - placement with repair; the fragment buffer's endpoints at +311.1 ps (granule bits' clock gates) and +325.2 ps (entries' valid flags) or more; the worst clk_pkt path runs from the slot manager's free list to the ingress register's clock gate, as before the repair
     - -84.4 (clk_core), -77.4 (clk_pkt) at placement
     - -7.00e4 (clk_core)
     - not run
     - not run
     - not run
     - 37.6% of the rows, 171,574 cells
     - fragment-buffer.rst
   * - cts-19
     - df88412, on place-17
     - ``xts_top``
     - clock stage with the trim: clk_core 583.4 ps (skew 40.0), clk_pkt 694.5 ps (68.0), clk_dma 714.8 ps (53.0) at SS (placement parasitics, estimate); clk_dma's gated branch was at 718 ps before balancing (686 ps on cts-18), so its latest register is 0.8 ps over the 714 ps limit; the repair after the tree took setup after its slew and load repair to -302.9 ps (clk_core) and -247.4 ps (clk_pkt), and its setup pass (3,494 endpoints) was stopped for the end of the working session after its first line
     - -522.1 (clk_core), -249.2 (clk_pkt) before repair; -302.9, -247.4 after the slew and load repair
     - -3.18e5 (clk_core)
     - not run
     - not run
     - not run
     - not recorded
     - fragment-buffer.rst, xts_top_cts19.png
   * - place-18
     - 665e179 (RTL of df88412), lane rebuilt from its tree (route-10's figures)
     - ``xts_top``
     - placement with repair, the same as place-17
     - -84.4 (clk_core), -77.4 (clk_pkt) at placement
     - -7.00e4 (clk_core)
     - not run
     - not run
     - not run
     - 37.6% of the rows, 171,574 cells
     - top-fifth-pass.rst
   * - cts-20
     - 665e179, on place-18
     - ``xts_top``
     - clock stage with the group buffers moved back to their gates after the tree builder: clk_core 589.2 ps (skew 40.0), clk_pkt 696.4 ps (86.2), clk_dma 663.2 ps (47.8) at SS (placement parasitics, estimate), every clock inside its limit; the repair after the tree (1 h 42 min), then hold at SS, at FF in scan shift (11,564 buffers) and at FF
     - -71.0 (clk_core), -102.4 (clk_pkt, scan_in[7] to lane 3) after the repair, both corners loaded (-492.4 and -282.5 before it)
     - -1.14e4 (clk_core)
     - +20.8 (SS), +11.3 (FF in scan shift), +14.9 (FF)
     - not run
     - not run
     - 41.8% of the rows, 197,165 cells
     - top-fifth-pass.rst
   * - route-15
     - 4819a0a, on cts-20
     - ``xts_top``
     - global route with repair (58 minutes), the repair keeping the hold buffers; no overflow, 34.5% of the resources
     - -1.6 (clk_core), +9.8 (clk_pkt), +475.3 (clk_dma), SS; -156.0 and -78.6 before the repair
     - -1.6 (clk_core)
     - +20.1 (SS, clk_pkt)
     - 0 (34.5% of M2 to M7)
     - not run
     - 42.0% of the rows, 198,150 cells
     - top-fifth-pass.rst
   * - route-15, first detailed stage
     - 4819a0a, on cts-20
     - ``xts_top``
     - detailed routing, iterations 0 and 1 (4 h 9 min, 12 threads, peak 43.7 GB); clk_pkt skew 130.1 ps at SS
     - -46.3 (clk_core, ``scan_out[16]``), -18.4 (clk_pkt), extracted
     - -144.7 (clk_core)
     - -9.1 (SS, clk_pkt)
     - 0
     - 11,686 router violations (``xts_top_route15.png``)
     - 42.0% of the rows, 198,150 cells
     - top-fifth-pass.rst
   * - eco-6, SS and FF sessions
     - b421d30, on route-15's first detailed stage
     - ``xts_top``
     - timing ECO before its routing session: 571 trim buffers, 1,055 slew and load buffers and setup repair at SS, 1,259 hold buffers at FF under the setup guard; 8,276 nets without wires
     - -25.7 (clk_core, ``scan_out[16]``) at the SS session's end; -4.9 at SS after the FF session with the unwired nets at pin loads only
     - -25.7 (clk_core)
     - +10.0 (FF), +7.4 (SS, unwired nets at pin loads)
     - not run
     - not run
     - 42.4% of the rows, 201,056 cells
     - top-fifth-pass.rst
   * - eco-6, routing session
     - 4877022, on eco-6's SS and FF sessions
     - ``xts_top``
     - hold at FF in scan shift under the guard (115 buffers), then routing of 8,580 nets without wires: incremental pass (102 min) and 5 by 5 step, 4 h 2 min in all, 12 threads
     - -14.2 (clk_core), -277.3 (clk_pkt, ``scan_in[17]``), -9.3 (``scan_out[16]``); scratch sessions on the session's extraction
     - -65.7 (clk_core), -281.3 (clk_pkt)
     - -79.0 (FF, clk_pkt, staging bank 3's SRAM), -23.9 (SS)
     - 0
     - 5,802 router violations (``xts_top_eco6.png``)
     - 42.5% of the rows, 201,171 cells
     - top-fifth-pass.rst
   * - place-19
     - e17ac92 (flow of f93589d), lane rebuilt from an empty build folder (route-10's figures)
     - ``xts_top``
     - placement with repair of the RTL with both fragment-buffer mends
     - -82.4 (clk_core), -75.4 (clk_pkt), +345.0 (clk_dma) at placement
     - -4.82e4 (clk_core)
     - not run
     - not run
     - not run
     - 37.8% of the rows, 172,944 cells
     - top-sixth-pass.rst
   * - cts-21
     - e17ac92 (flow of f93589d), on place-19
     - ``xts_top``
     - clock stage: clk_core 595.4 ps (skew 40.6), 0.4 ps over its limit, clk_pkt 685.1 ps (81.2), clk_dma 675.8 ps (54.1) at SS (placement parasitics, estimate); the repair after the tree (2 h 2 min), then hold at SS, at FF in scan shift (11,317 buffers) and at FF
     - -50.2 (clk_core), -20.1 (clk_pkt), SS alone after the hold repair; -58.7 and -73.3 at the repair's end, both corners loaded
     - -2.21e3 (clk_core)
     - +21.1 (SS), +14.3 (FF in scan shift), +14.9 (FF)
     - not run
     - not run
     - 42.0% of the rows, 198,046 cells
     - top-sixth-pass.rst
   * - route-16
     - e17ac92 (flow of f93589d), on cts-21
     - ``xts_top``
     - global route without overflow (34.8%), then repair, stopped in its setup repair at the end of the working session; on the global routes clk_core's insertion is 873.9 ps (skew 340.7 ps) at SS, a long clock wire below ``clk_gates_buf_28``
     - -140.6 (clk_core), -366.7 (clk_pkt, reset to lane 3) before repair; -118.3 at the start of the setup repair
     - -2.37e4 (clk_core) before repair
     - -218.8 (SS, clk_core) before repair
     - 0 (34.8% of M2 to M7)
     - not run
     - not recorded
     - top-sixth-pass.rst
