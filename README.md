# Raynel-XTS

Raynel-XTS is the receive-side XTS-AES-128 decrypt and verify engine of one 100 GbE port of a DPU. It takes NVMe-oF payload from the transport parser on a 256-bit AXI4-Stream, decrypts every 512-byte sector, checks the sector's T10-DIF guard, and passes only verified sectors, or an error status, to the DMA engine over a 512-bit valid/ready link. It is built in ASAP7 at 1.0625 GHz as eight copies of one hardened lane partition (`xts_lane`) and a top level (`xts_top`) that holds the shared units and six SRAMs.

![The top after the fragment buffer repair and its timing ECO's routing (eco-6, on route-15's first detailed stage): orange marks the router's 5,802 violations, spread over the spine](runs/xts_top_eco6.png)

![The top after the fragment buffer repair, at the end of its detailed routing's first stage (route-15, on df88412's RTL): orange marks the router's 11,686 violations, spread over the spine west of the staging banks](runs/xts_top_route15.png)

![Routed top level (route-6): eight lanes in two rows, the spine with the key and slot tables (west) and the four staging banks (east); orange marks the detailed router's 10,173 violations](runs/xts_top_routed.png)

![The top after the fragment buffer repair, at the end of its clock stage (cts-20, on df88412's RTL, with its hold repairs): the spine's placed cells with the key and slot tables (west) and the four staging banks (east)](runs/xts_top_cts20.png)

![The top after its timing ECO's incremental routing pass (eco-5, on route-11's first routing stage): orange marks the 37,465 violations that the router's report lists of 47,261, across the west and centre of the spine](runs/xts_top_eco5.png)

The design is not signed off. The lane partition is signed off: in its 5:2 outline it is routed, repaired by a timing ECO on its routed database and streamed to GDS, and a whole `signoff run signoff/xts_lane.toml` ends in SIGNOFF PASS (signoff-lane-10 on route-10 at 26a00c5, 26 checks, both modes at SS, TT and FF, runs/signoff-lane-10.txt). route-10 budgets the 245 ps by which the top delivers a lane's clk_pkt pin after its clk_core pin (runs/lane-clock-phase.rst), and runs each scan chain from its clk_pkt flops to its clk_core flops, so that the top's scan budgets meet the favourable clock at both ends (runs/lane-scan-order.rst). The RTL changed four times after its freeze, each time for a reason in runs/rtl-freeze.rst: at 5d08528, so that the rtl check's reader can map it, at 8d3a15e, which gives each lane a copy of the clk_core reset register of its own, at 3ab3b3a, which repairs the fragment buffer (runs/fragment-buffer.rst), and at df88412, which takes the repair's new logic off two paths that missed setup at the top's placement. Three legal streams had released a sector that received every byte and its guard once with status 4: a slot free cleared an entry written in the same cycle, and partial copies of granules that had already arrived whole, or of a complete sector, held entries that other sectors needed. The buffer now keeps a bit for each granule of each open slot, so such a partial takes no entry and an entry is given back when its granule arrives whole; five sub-cases of `test=fragments` each fail on a copy of the RTL without the part of the repair that it checks, and pass with it. The lane's RTL did not change, and its sign-off stands. The top was routed once (route-6, on route-4's lane), with 10,173 router violations left in the spine, and the one whole `signoff run signoff/xts_top.toml` on its final views (signoff-top-1, runs/top-signoff.rst) ends in SIGNOFF FAIL, with routing, DRC, LVS (422 shorts), slack, clock slew, electrical limits and size open. Its third pass (runs/top-third-pass.rst) groups the clock gates by place and balances the lanes' clk_core pins, which takes clk_pkt's latest register from 743.8 to 689.1 ps at SS at placement (cts-16), and reached global route without overflow on route-8's views (route-9, setup -163.6 ps at a lane's scan input); timed with route-10's views, that database's worst scan path is -42.6 ps. Its fourth pass (runs/top-fourth-pass.rst) builds the top on route-10's views with SLVT cells open to the repairs after the tree and unbuffered wires bounded to 150 um: its global route (route-11) meets setup at SS in every clock (clk_core +4.1 ps, clk_pkt +13.4 ps) with no overflow and 2.9% SLVT cells, and its detailed routing's first stage left 9,982 router violations after two iterations. Started on those wires, the router's own schedule only repeats incremental passes for three iterations, so the second stage runs its own router steps, an incremental pass and then repair in the tiles that hold violations, which took the lane's test database from 8,756 violations to 1 in 46 minutes; on the top the incremental pass left 9,248 in 79 minutes, and its first repair step needs about two and a half hours in all (80% of its tiles in 115 minutes, down to 3,586 violations), so that stage is to start at the beginning of a session. Run again from its start (route-12), the incremental pass and the whole 5 by 5 step took the violations to 1,689 in about four hours, but the router's connectivity check then stopped on 79 nets of top-level ports with one pin not reached (DRT-0206), before writing the wires, so nothing of it was kept. Those ports had M4 pins 32 nm wide, a width the kit's M4 spacing table treats as wide metal, and every open net was among those with a violation at its pin; drawn again at 24 nm (route-13), the same stage ended its 5 by 5 step at 1,655 violations with 12 port nets open and was lost again, since the check runs at the end of each step and the catch that keeps the wires stood only around the session's end. Each step now runs under it (runs/top-fourth-pass.rst). The slow-corner ECO now routes the clock root net again under a double-spacing rule, for the dividers' clock slew (a double-width rule broke the kit's rectangles-only rule on the lane's test database). The timing ECO now repairs in three sessions (SS, FF, FF in shift) and routes once, on the first routing stage's wires. Its first run on the top (eco-5, runs/top-eco5.txt) took setup and hold to within 1.5 ps on the parasitics of the first stage, but it took up 15,591 nets, and the router's incremental pass left 47,261 violations (9,982 before); on that database's extraction setup misses by 169.2 ps at SS in clk_pkt, on a functional-mode scan path that the shift session's hold buffers lengthened, and by 12.2 ps in clk_core, and hold by 1.3 ps at FF. The next ECO has to be smaller and has to guard the shift repair with the function mode's SS slack. Every top layout named so far was built from the RTL before the fragment buffer repair, so the top is being built again from df88412, on the lane rebuilt from the same committed files (its figures equal route-10's): its placement (place-17) has clk_core at -84.4 ps and clk_pkt at -77.4 ps at SS with ideal clocks (place-15: -86.0 and -77.5), and the fragment buffer's endpoints at +311 ps or more. Its first clock stage (cts-19) put clk_dma's latest register 0.8 ps over its limit: the tree builder had moved the DMA port's clock gate about 138 um away from the buffer that feeds it. The clock stage now moves each gate group's buffer back to its gates after the tree builder, and cts-20 puts clk_core's latest register at 589.2 ps, clk_pkt's at 696.4 ps (skew 86.2 ps) and clk_dma's at 663.2 ps, all inside their limits (placement parasitics, estimate; runs/top-fifth-pass.rst). Its repair after the tree ends at -71.0 ps (clk_core) and -102.4 ps (clk_pkt, a function-mode scan path to lane 3) at SS, and hold is met at SS, at FF in scan shift and at FF, each in a session of its own; the scan shift session is new to the clock stage and adds 11,564 of the 17,493 hold buffers, which eco-5 had added on the routed database instead. Its global route (route-15) has no overflow, and after its repair, which now keeps the hold buffers, setup at SS is at -1.6 ps (clk_core, one endpoint) and +9.8 ps (clk_pkt), with hold at SS at +20.1 ps or more (estimate, global-route parasitics). The first stage of its detailed routing took 4 hours 9 minutes and left 11,686 router violations, with setup at -46.3 ps in clk_core (a scan chain's last register to `scan_out[16]`) and clk_pkt's skew at 130.1 ps at SS on its extraction. The timing ECO now repairs slew and load with 10% and 5% to spare and guards its fast-corner hold repair with the slow corner's setup slack (`flow/eco_guard.tcl`). Its first two sessions (eco-6) trimmed the skew to 96.9 ps in clk_pkt and 60.9 ps in clk_core, added 1,055 slew and load buffers where eco-5 added 2,065, and met hold at FF with 1,259 buffers, none of the 2,577 guarded endpoints left missing hold. They left 8,276 nets for the routing session, with setup at -25.7 ps at `scan_out[16]` at the end of the SS session. Its third session and its routing (4 hours 2 minutes) left 5,802 router violations with no net open, and scratch timing on its extraction found setup at -14.2 ps in clk_core and -277.3 ps in clk_pkt (a function-mode path from `scan_in[17]` through eleven BUFx2 hold buffers) at SS, and hold at -79.0 ps at FF at a staging SRAM whose clock pin a BUFx2 skew-trim buffer drives through 35 fF of wire. Both buffers were chosen on nets that had no wires and were timed with pin loads only, and the ECO's SPEF filter kept the old extraction of 863 nets whose names the database spells with escaped brackets. The filter now compares names unescaped (a3077a4), and each ECO session times the nets without wires, and those its repairs create, on placement estimates under the extraction; the SS session estimates again after its skew trim and clock rule, without which the repairs stopped with EST-0104. The ECO has to run again from the first stage's wires (runs/top-fifth-pass.rst). The ECO, the third routing stage, the final views and a whole sign-off of the top remain to run. The flow's stages serve the new run, so no script or patch of the earlier layout has been set aside.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 44 clk_core cycles a sector | 39.2 | bench `test=workload`, whole `signoff run` of the lane at 4aa6e19 and signoff-lane-10 |
| Release latency | at most 7 clk_dma cycles | 7 | bench `test=latency`, same run |
| Coverage, all runs | 90% of lines and branches | lane 100% and 100%; top 99.66% and 99.65% | same run; `signoff run --only lock,design,bench,coverage,mutants` of the top in the CI run of 70ae438 |
| Mutants caught, lane | at least 85% | 93.3% (28 of 30) | same run; signoff-lane-10 |
| Mutants caught, top | at least 85% | 96.7% (29 of 30, one proved equivalent), control 19 of 20 | same run as coverage, 70ae438 (runs/mutants.rst) |
| clk_core setup at SS, lane | WNS 0 after routing | +26.1 ps (sign-off), +19.9 ps (flow) | route-10, signoff-lane-10 |
| Hold, lane | 0 at every corner | +11.7 ps (sign-off, worst mode and corner, with the 245 ps clk_pkt lag budgeted), +11.9 ps (flow, FF) | route-10, signoff-lane-10 |
| Insertion delay, lane | clk_core 595 ps, divided 714 ps | 200.9 ps (clk_core), 182.2 ps (clk_pkt) at SS from the lane pin | route-10 |
| Skew, lane | at most 100 ps | 25.0 ps (clk_core), 13.3 ps (clk_pkt) at SS | route-10 |
| Power, lane | see doc/specification.rst | 7.50 mW on the workload (sign-off, TT) | signoff-lane-10 |
| IR drop, lane | at most 1.0% | 0.28% (VSS), 0.25% (VDD) | signoff-lane-10 |
| DRC and LVS, lane | clean | 0 violations in the judged rules; LVS passes (metal and vias traced to the cells' pins) | signoff-lane-10 |
| clk_core setup at SS, top | placement target -47 ps | -63.2 ps at placement, ideal clocks | place-10 on c1803ea, route-4 lane views |
| clk_pkt setup at SS, top | as above | -50.1 ps at placement | place-10 |
| clk_dma setup at SS, top | as above | +49.8 ps at placement | place-10 |
| Setup at SS, top, after the tree | WNS 0 after routing | clk_core -76.5 ps, clk_pkt -59.2 ps, clk_dma +423.1 ps after hold repair, SS alone | cts-9 |
| Setup at SS, top, global route | as above | clk_core -23.1 ps, clk_pkt -42.4 ps (a lane's scan input, timed at the functional period in the flow), clk_dma +382.0 ps, SS alone | route-5 |
| Top insertion delay | clk_core 595 ps, divided 714 ps | clk_core 585.2 ps, clk_pkt 711.5 ps, clk_dma 712.6 ps at SS alone (placement parasitics) | cts-9, route-5 (runs/top-clock-tree.rst) |
| Top skew | at most 100 ps | clk_core 40.0 ps, clk_pkt 87.1 ps, clk_dma 50.3 ps at SS (placement parasitics, after the skew trim); up to 168 ps between a clk_core and a divided-clock register at a crossing | route-5 |
| Top global routing | no overflow | 0 edges after 2 extra iterations, 30.4% of the resources on M2 to M7 | route-5 |
| Top insertion delay, third pass | clk_core 595 ps, divided 714 ps | clk_core 586.9 ps, clk_pkt 689.1 ps, clk_dma 677.3 ps at SS alone after the skew trim (placement parasitics, estimate) | cts-16 (runs/top-third-pass.rst) |
| Top skew, third pass | at most 100 ps | clk_core 39.9 ps, clk_pkt 89.4 ps, clk_dma 63.5 ps at SS alone (placement parasitics, estimate) | cts-16 |
| Setup at SS, top, global route, third pass | WNS 0 after routing | clk_core -163.6 ps (a lane's scan input), clk_pkt -36.4 ps, clk_dma +447.0 ps; hold at SS +23.0 ps; 0 overflow, 31.7% | route-9, route-8 lane views (estimate) |
| Setup at SS, top, global route, fourth pass | WNS 0 after routing | clk_core +4.1 ps, clk_pkt +13.4 ps, clk_dma +463.6 ps; hold at SS -12.6 ps (clk_pkt, TNS -20.4 ps); 0 overflow, 31.6% | route-11, route-10 lane views (estimate) |
| Top detailed routing, fourth pass | no violation | eco-5: 47,261 router violations after the ECO's incremental pass over 15,591 nets it took up (connectivity clean), setup at SS clk_core -12.2 ps, clk_pkt -169.2 ps, hold at FF -1.3 ps, extracted; before it, route-13: 1,655 router violations after the second stage's 5 by 5 step, not written (the router's connectivity check at the end of that step stopped on 12 open port nets; route-12: 1,689 and 79); route-11: 9,982 router violations after iterations 0 and 1 (61,005, 9,982); setup at SS clk_core -69.2 ps, clk_pkt -22.9 ps, hold -41.4 ps, extracted, before the second stage and the ECO; clk_pkt 702.3 ps (skew 111.0 ps), clk_core 593.8 ps (skew 96.8 ps) | route-11, route-13, eco-5 (runs/top-fourth-pass.rst) |
| Lane utilization | 58% final | 55.3% of the core after the timing ECO | route-10 |
| Top outline | 2:1 | 526.7 x 263.4 um, 2.000:1 | place-10 |
| Channels between lanes | at most 12 um | 11.5 um | place-10 (`floorplan:` line of the stage) |
| SLVT share | at most 25% | lane 0%; top 2.9% of 172,891 cells after the hold repairs | route-10, cts-17 (runs/top-fourth-pass.rst) |
| Cells | about 227,000 placed | about 365,000 (8 x 25,245 + 162,969), estimate | route-4 lane, place-10 top (runs/first-synthesis.rst) |
| Top after the fragment buffer repair | setup WNS 0 after routing | placement: clk_core -84.4 ps, clk_pkt -77.4 ps, clk_dma +53.9 ps at SS, ideal clocks; 171,574 cells, 37.6% of the rows; synthesis 152,284 cells (143,755 before the repair) | place-17 on df88412 (runs/fragment-buffer.rst) |
| Top after the fragment buffer repair, clock stage | clk_core 595 ps, divided 714 ps; skew 100 ps; hold 0 | clk_core 589.2 ps (skew 40.0), clk_pkt 696.4 ps (86.2), clk_dma 663.2 ps (47.8) at SS (placement parasitics, estimate); setup after its repair clk_core -71.0 ps, clk_pkt -102.4 ps; hold +20.8 ps at SS, +11.3 ps at FF in scan shift, +14.9 ps at FF, each alone; 197,165 cells, 41.8% | cts-20 (runs/top-fifth-pass.rst) |
| Setup at SS, top after the fragment buffer repair, global route | WNS 0 after routing | clk_core -1.6 ps (TNS -1.6 ps), clk_pkt +9.8 ps, clk_dma +475.3 ps; hold at SS +20.1 ps; 0 overflow, 34.5%; 198,150 cells, 42.0% | route-15 on cts-20 (runs/top-fifth-pass.rst) |
| Setup and hold, same top, first detailed routing stage and timing ECO | WNS 0 after routing | first stage: clk_core -46.3 ps, clk_pkt -18.4 ps, hold -9.1 ps at SS, 11,686 router violations; after the ECO's routing: setup at SS clk_core -14.2 ps, clk_pkt -277.3 ps (`scan_in[17]`), hold -79.0 ps at FF and -23.9 ps at SS (staging bank 3's SRAM), 5,802 router violations, no net open; the ECO is to run again | route-15's first detailed stage, eco-6 (runs/top-fifth-pass.rst) |
| Setup and hold at SS, top, detailed route | WNS 0 after routing, hold 0 | setup clk_core -33.2 ps, clk_pkt -34.8 ps, clk_dma +487.0 ps; hold clk_pkt -31.8 ps, SS alone, extracted, before the ECO | route-6 |
| Top insertion after routing | clk_core 595 ps, divided 714 ps | clk_core 562.2 ps, clk_pkt 726.8 ps (skew 137.9 ps), clk_dma 669.4 ps at SS, extracted | route-6 |
| Top detailed routing | no violation | 10,173 router violations after three iterations (68,571, 12,502, 10,173); 8,508 in sign-off's routing check, 0 of 178,590 nets open, 422 shorts in LVS | route-6, signoff-top-1 |
| Slack at every corner, top, sign-off | 0 | setup -34.8 ps at SS (147 endpoints); hold -33.3 ps at SS, -27.1 ps at TT, -32.6 ps at FF (357 endpoints); in shift hold down to -32.6 ps at FF (826 endpoints) | signoff-top-1 (before any ECO) |
| Clock slew, top | at most 60 ps at TT | 164.8 ps, 92 of 33,176 clock pins over | signoff-top-1 |
| Clock slew, top, fourth pass | at most 60 ps at TT | 69.0 ps, 3 of 33,205 register clock pins over (the clock dividers, on the root net), analysis session on the first routing stage's wires | route-11 (runs/top-fourth-pass.rst) |
| Power, top | see doc/specification.rst | 123.5 mW on the workload at TT, with each lane at its own 7.55 mW and the SRAMs at their Liberty and stated power, estimate | signoff-top-1 |
| IR drop, top | at most 1.5% | 1.06% (VDD), 1.05% (VSS), static, supplies ideal at the M9 pins, estimate | signoff-top-1 |
| Flat clock pairs, top | 0 at SS (setup) and FF (hold) | setup -34.8 ps clk_pkt to clk_pkt, and down to -177.0 ps at the scan ports in the functional mode; hold down to -108.9 ps on scan hops from clk_core to clk_pkt inside the lanes | `make reports-top` on route-6 (runs/top-reports-route6.txt) |
| Flat insertion and skew, top, SS | clk_core 595 ps, divided 714 ps, skew 100 ps | clk_core 597.5 ps, clk_pkt 783.1 ps, clk_dma 719.4 ps; skew 181.0 ps within clk_pkt, crossing pairs up to 175.0 ps | same |

Figures that include the SRAMs rest on their typical-only views and are estimates.

## What is open

Every item that a whole sign-off run would fail is listed in `signoff/pending` with its reason. The main ones:

- The top after the fragment buffer repair. It is built again from df88412 (place-18, cts-20 and route-15, runs/top-fifth-pass.rst) and has reached the first stage of detailed routing and a whole run of its timing ECO (eco-6), whose routing left 5,802 router violations and whose buffers, chosen on nets timed with pin loads only, left setup at -277.3 ps and hold at -79.0 ps. The ECO, which now times those nets on placement estimates, runs again at the beginning of a working session (about four and a half hours), then the third routing stage. Hold repair at FF bounds only the endpoints within 60 ps of their SS bound; others can still lose more than that to hold buffers. The repair adds 1,024 flops and about 830 um2 of logic to the spine (5.6% of the top's synthesized area). The runs below were built from the RTL before the repair, and what they found about the flow (the ECO's size, the routing stages, the port pins) holds for the new run.
- The top on route-10's lane. Its fourth pass meets setup at SS on the global routes (route-11, runs/top-fourth-pass.rst), and its detailed routing's first stage (`5_route_1`, iterations 0 and 1) left 9,982 router violations, fewer than route-6 after three iterations. The second stage in router steps was stopped for time after its incremental pass (9,248) and part of its first repair step (route-11); run again from its start (route-12) it reached 1,689 violations, and the router's connectivity check then stopped on 79 nets of top-level ports (DRT-0206) before the database was written. Those ports' M4 pins were drawn 32 nm wide, which the kit's M4 spacing table treats as wide metal (72 nm), so the router's wires beside them broke it and the repair step ripped up exactly those nets; with the pins drawn again at 24 nm (route-13) the same stage reached 1,655 violations with 12 port nets open, and stopped again, since the check also runs at the end of each step, outside the catch that was to keep the wires. Each step now runs under that catch. The timing ECO now starts on the first stage's wires and routes once; its first run (eco-5) trimmed clk_pkt's skew from 111.0 to 97.2 ps and clk_core's to 65.6 ps (SS, extracted), but took up 15,591 nets and left 47,261 router violations and setup at SS missing by 169.2 ps (runs/top-fourth-pass.rst). A smaller ECO, the third routing stage, the final views, a whole sign-off and the flat reports follow. Flat timing of both levels must then show the lanes' inner crossings met. The lag budget still lengthens the lane's port paths from clk_core-referenced inputs to clk_pkt flops (the reset pin's setup arc rose from 162 to 191 ps on route-8); with the reset register copied beside each lane (8d3a15e) those paths no longer limit the top (runs/top-third-pass.rst).
- The top's routing. route-6 left 10,173 router violations after three iterations of about 85, 130 and 100 minutes, all in the spine and densest at the key and slot tables; most are end-of-line keep-out and spacing on M2 to M4 (runs/top-route.rst). Binned by their x modulo the 5.4 um pitch of the M5 stripes, 3,695 of them (1,949 with a supply net) lie in the 0.8 um band where the via stacks join the M2 rails to the M5 stripes, about 2,600 above the average of the other bins (runs/top-third-pass.rst); a wider stripe pitch is to be weighed against the static drop. The cell padding of one site, kept since the second pass, addresses the spread pin-access violations and has not yet been routed in detail. The timing ECO on the routed database costs about as much as a routing iteration, so the top must reach detailed routing with timing nearly met (runs/top-signoff.rst).
- The top's clock trees. On route-6's routed wires clk_pkt's latest register reached 726.8 ps against 714 ps, and 92 clock pins saw more than 60 ps of slew at TT. Grouping the clock gates by place (cts-16) took clk_pkt's latest register at placement from 743.8 to 689.1 ps at SS, with clk_core at 586.9 ps and clk_dma at 677.3 ps (estimates on placement parasitics, runs/top-third-pass.rst); routing adds about 15 ps on clk_pkt (route-6). A clk_core and a divided-clock register at a crossing differed by up to 168 ps against 100 ps on route-5; the divided clocks' pace is set by the lanes' clk_pkt registers (679 ps at SS), so that skew remains to be measured on the routed levels.
- The top's slack at sign-off (before any ECO): setup -34.8 ps at SS, hold down to -33.3 ps at SS and -32.6 ps at FF, in both modes (signoff-top-1). The functional-mode scan paths to and from the far lanes missed by up to 185 ps on route-8's views, whose chains started on clk_core flops and carried five hold buffers at each scan input; route-10's chains run from clk_pkt to clk_core, and on route-9's global routes its views leave the worst scan path at -42.6 ps (runs/lane-scan-order.rst). The tweak unit's S-box paths (-100 ps) and the coverage unit are the rest at global route; a trial repair with SLVT views on cts-16's placement took them above zero.
- The rtl check could not read the frozen RTL: its reader left seven arrays whose entries are written through their own clock gates as memories it cannot map. Those arrays are registers of their own since 5d08528 (runs/rtl-freeze.rst), which a Yosys session with the same reader maps; the check itself waits for a final netlist of that RTL.
- The top is about four times its planned size (144,563 synthesized cells against a planned 38,000). The count by unit is in runs/first-synthesis.rst.
- Parts of the fragment buffer repair that no bench run reaches: a copy that arrives while a merged granule waits in the buffer's output register with the queue stalled, whose two blocks each stop it alone, and the dispatcher's context clear, whose old form cost only a few cycles of latency at the ports. A partial and a whole copy of one granule in the same cycle cannot occur, by a scratch proof on the aligner that is not among the project's checks. The stalled-ingress window of the free case and a give-back in the cycle of a slot free are now sub-cases of `test=fragments`, each failing on a copy of the RTL without its part of the repair (runs/fragment-buffer.rst). The same sweep put some records at 8 `clk_dma` cycles by the interface's latency formula, with a context miss and a nearby free. That is contention, for which the interface states no bound.
- The top-level bench alone catches 24 of 30 lane mutants, below the release bar of 26, and none of the six it misses can be reached at the top's ports (runs/mutants.rst).
- The timeout margin under contention has no figure. A search for one found two waits that the interface had not stated, now written into it (runs/rtl-freeze.rst). With every slot held, a piece that opens a sector waits at ingress for a free slot and holds the rest of its beat, so a beat that opens a sector ahead of the bytes that complete another kept those bytes until the oldest sector expired, and in a scratch simulation of the RTL that sector was released with status 4 although its last piece had been accepted 7,906 `clk_pkt` cycles before; the interface rule now counts a beat's bytes in order. A sector's initial tweak can also queue behind other sectors' with the lanes free (92 cycles in the same simulation, against "about 25"). The bench's workload run prints the longest wait from a sector's completing beat to its record (93 counted cycles over 51 sectors). Neither case is in the project's bench, which cannot read the design's internals.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench (`xts_tb.sv`) and unit benches of the lane, the tweak unit and the release path |
| `model/` | the Python reference model (`model/reference`), the Murphi models of the slot protocol and the coverage pipeline, and simulation models of the SRAMs and of two kit cells |
| `doc/` | the specification, the interface, integration notes and the design review table |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | floorplan and layout checks, the scan shift and four-state reset simulations, the layout picture and the CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout's Python module (`$PYTHON_EXE`), Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, which is read where it lies. `make model` also needs Rumur (Debian package `rumur`). The top's detailed routing and timing ECO preload jemalloc (Debian package `libjemalloc2`) where it is installed, which keeps the router's memory within the machine's at 12 threads; without it they run on the C library's allocator.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the four-state reset simulation, the self-tests of the routing sessions' open-net list (`tests/open_nets.sh`) and of the timing ECO's SPEF filter (`tests/spef_drop.sh`), each on good and bad inputs, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` at both levels, the lane flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed lane and on the top's synthesized netlist, and ends with a line `N passed, M failed`. It took 19 minutes on a clean checkout of 4aa6e19 (9 passed, 0 failed), with the top's synthesis (15 minutes) running in the background of the other steps, 24 minutes on dbe83e9 at the lowest priority beside the flow's runs (9 passed, 0 failed), 33 minutes on a295923 at the lowest priority, with the open-net list's self-test added (10 passed, 0 failed), 40 minutes on 8d99c33, the fragment buffer repair with four bench sub-cases, 26 minutes on 70ae438, with the fifth sub-case and the repair's second RTL change, 27 minutes on 665e179, 26 minutes on 7972170, with the sixth and seventh sub-cases of `test=fragments`, and 24 minutes on a3077a4, with the SPEF filter's case for escaped names, each at the lowest priority beside the top's layout runs (11 passed, 0 failed).

| Command | What it does |
|---|---|
| `make lane-place` | synthesizes, floorplans, builds the power grid and places the lane (`build/flow/lane`) |
| `make lane-cts lane-route lane-eco lane-final` | builds the lane's clock tree, routes it, repairs the last misses on the routed database and writes its final database, netlist and GDS |
| `make lane-abstract` | writes the routed lane's LEF and one Liberty view per corner, each in a session of its own |
| `make top-place` | synthesizes and places the top on the routed lane's abstract (`build/flow/top`) |
| `make top-clock top-cts` | the top's clock trees and skew trim (`5_1_cts.odb`), then slew, load and setup repair (`5_2_cts.odb`) and hold repair at SS, after the leaf buffers for far clock sinks, at FF in scan shift and at FF, each corner and mode alone (`5_cts.odb`) |
| `make top-grt top-route-1 top-eco top-clean top-final` | the top's global routing with repair, its detailed routing's first stage (`5_route_1.odb`, iterations 0 and 1), its timing ECO on that stage's wires (setup and hold at SS, hold at FF, and hold at FF in scan shift, a session each, of which only the last routes: every net the three took the wires off, in an incremental pass and a 5 by 5 repair step, `5_eco.odb`), a third routing stage in smaller repair steps (`5_route_clean.odb`) and the final views and GDS; `make top-route` runs the second routing stage (`5_route.odb`) for a pass without an ECO |
| `make signoff` | `signoff run` on each level's final views, then the scan shift and reset simulations and the reports |
| `make reports` | flat clock-pair timing, insertion and skew, and layout figures of both routed levels |
| `make scan-lane scan-top reset-x` | scan shift simulation through every chain of a final netlist, and the four-state reset simulation |
| `make check-floorplan` | holds both placed databases to the floorplan and scan targets |
| `make model` | runs both Murphi models (outside CI, about two and a half minutes) |
| `python3 -m model.reference.selftest` | checks the reference model against FIPS-197, IEEE Std 1619 and the T10-DIF check value |

A stage is redone when the content of one of its inputs changes. `build/` may be a link to a folder elsewhere.
