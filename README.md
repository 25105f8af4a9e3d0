# Raynel-XTS

Raynel-XTS is the receive-side XTS-AES-128 decrypt and verify engine of one 100 GbE port of a DPU. It takes NVMe-oF payload from the transport parser on a 256-bit AXI4-Stream, decrypts every 512-byte sector, checks the sector's T10-DIF guard, and passes only verified sectors, or an error status, to the DMA engine over a 512-bit valid/ready link. It is built in ASAP7 at 1.0625 GHz as eight copies of one hardened lane partition (`xts_lane`) and a top level (`xts_top`) that holds the shared units and six SRAMs.

The specification is `doc/specification.rst`, the port-level behaviour is `doc/interface.rst`, and the notes for the integrating team are in `doc/`. The run table and the run records are in `runs/`.

![The top of this tree's RTL at the end of its clock stage (cts-21): the spine's placed cells between the two rows of lanes, with the key and slot tables (west) and the four staging banks (east)](runs/xts_top_cts21.png)

![The top of df88412's RTL after its timing ECO's routing (eco-6, on route-15's first detailed stage): orange marks the router's 5,802 violations, spread over the spine](runs/xts_top_eco6.png)

![The lane partition, routed (route-10)](runs/xts_lane_routed.png)

## Status

The design is not signed off.

- The lane partition is signed off. A whole `signoff run signoff/xts_lane.toml` on route-10 (tree of 26a00c5) ends in SIGNOFF PASS with 26 checks, both modes at SS, TT and FF (signoff-lane-10, runs/signoff-lane-10.txt).
- The top's RTL is that of this tree. It gives a fragment entry back when its granule completes or arrives whole and one cycle after its slot leaves the open state, and a partial of a granule that has already arrived whole takes no entry (runs/fragment-buffer.rst). The layout of this RTL is being built from synthesis and has reached the end of its clock stage (cts-21). Its global route (route-16) showed that one clk_core gate group's wires are much slower on global routes than the clock stage estimated, so the clock stage runs again before detailed routing (runs/top-sixth-pass.rst).
- The last top layout that reached final views and a whole sign-off is route-6, built from c1803ea's RTL, before any change to the fragment buffer. Its `signoff run signoff/xts_top.toml` (signoff-top-1) ends in SIGNOFF FAIL, with routing, DRC, LVS, slack, clock slew, electrical limits and size open (runs/top-signoff.rst).
- The last top layout of df88412's RTL (the fragment buffer without the give-back at a decision) stopped after a whole run of its timing ECO (eco-6, runs/top-fifth-pass.rst). It is not taken further.
- The flow's stages serve the new layout as they served eco-6's, so no ECO script or metal patch of an earlier layout has been set aside.

## Targets and results

Figures that include the SRAMs rest on their typical-only views and are estimates. Each row names the run that made it; the runs are listed in runs/runs.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 44 clk_core cycles a sector | 39.2 | bench `test=workload`, signoff-lane-10 |
| Release latency | at most 7 clk_dma cycles | 7 | bench `test=latency`, signoff-lane-10 |
| Coverage, lane | 90% of lines and branches | 100% and 100% | signoff-lane-10 |
| Coverage, top | 90% of lines and branches | 99.66% and 99.65% | CI run of 70ae438 (`signoff run --only lock,design,bench,coverage,mutants`) |
| Mutants caught, lane | at least 85% | 93.3% (28 of 30) | signoff-lane-10 |
| Mutants caught, top | at least 85% | 96.7% (29 of 30, one equivalent), control 19 of 20 | CI run of 70ae438 (runs/mutants.rst) |
| clk_core setup at SS, lane | WNS 0 after routing | +26.1 ps (sign-off), +19.9 ps (flow) | route-10, signoff-lane-10 |
| Hold, lane | 0 at every corner | +11.7 ps (sign-off, worst mode and corner, with the 245 ps clk_pkt lag budgeted), +11.9 ps (flow, FF) | route-10, signoff-lane-10 |
| Insertion delay, lane | clk_core 595 ps, divided 714 ps | 200.9 ps (clk_core), 182.2 ps (clk_pkt) at SS from the lane pin | route-10 |
| Skew, lane | at most 100 ps | 25.0 ps (clk_core), 13.3 ps (clk_pkt) at SS | route-10 |
| Power, lane | see the specification | 7.50 mW on the workload (TT) | signoff-lane-10 |
| IR drop, lane | at most 1.0% | 0.28% (VSS), 0.25% (VDD) | signoff-lane-10 |
| DRC and LVS, lane | clean | 0 violations in the judged rules, LVS passes | signoff-lane-10 |
| Lane utilization | 58% final | 55.3% of the core | route-10 |
| Top outline | 2:1 | 526.7 x 263.4 um | place-10 |
| Channels between lanes | at most 12 um | 11.5 um | place-10 |
| Setup at SS, top, placement | placement target -47 ps | clk_core -82.4 ps, clk_pkt -75.4 ps, clk_dma +345.0 ps, ideal clocks | place-19 |
| Top insertion delay and skew, clock stage | clk_core 595 ps, divided 714 ps, skew 100 ps | clk_core 595.4 ps, 0.4 ps over (skew 40.6), clk_pkt 685.1 ps (81.2), clk_dma 675.8 ps (54.1) at SS, placement parasitics, estimate | cts-21 |
| Setup and hold at SS, top, clock stage | WNS 0 after routing | setup clk_core -50.2 ps, clk_pkt -20.1 ps; hold +21.1 ps at SS, +14.3 ps at FF in scan shift, +14.9 ps at FF, each alone, estimate | cts-21 |
| Setup at SS, top, global route | WNS 0 after routing | clk_core -1.6 ps, clk_pkt +9.8 ps, clk_dma +475.3 ps; hold at SS +20.1 ps; no overflow, 34.5% of the resources | route-15 (df88412), estimate |
| Top detailed routing | no violation | 5,802 router violations after the ECO's routing, no net open | eco-6 (df88412) |
| Setup and hold, top, extracted | WNS 0 after routing, hold 0 | setup at SS clk_core -14.2 ps, clk_pkt -277.3 ps (`scan_in[17]` through hold buffers); hold -79.0 ps at FF, -23.9 ps at SS | eco-6 (df88412), flow extraction, estimate |
| Slack at every corner, top, sign-off | 0 | setup -34.8 ps at SS; hold -33.3 ps at SS, -27.1 ps at TT, -32.6 ps at FF, down to -32.6 ps in shift | signoff-top-1 (route-6, c1803ea) |
| Clock slew, top | at most 60 ps at TT | 164.8 ps, 92 of 33,176 clock pins over | signoff-top-1 |
| Power, top | see the specification | 123.5 mW on the workload at TT, estimate | signoff-top-1 |
| IR drop, top | at most 1.5% | 1.06% (VDD), 1.05% (VSS), static, estimate | signoff-top-1 |
| DRC and LVS, top | clean | 12 of 15 judged rules fail; 422 shorts | signoff-top-1 |
| SLVT share | at most 25% | lane 0%; top 2.9% of 172,891 cells | route-10, cts-17 |
| Cells | about 227,000 placed | about 404,000 (8 x 25,739 in the lanes, 198,046 in the top) | route-10 lane, cts-21 top |

## What is open

Every item that a whole sign-off run would fail is listed in `signoff/pending` with its reason. The main ones:

- The top's layout of this RTL after the clock stage: global route, the two detailed routing stages with the timing ECO between them, the final views, a whole sign-off and the flat reports. The first detailed routing stage and the ECO's routing take about four hours each, so each starts at the beginning of a working session.
- The top's clock stage. At cts-21 clk_core's latest register stands 0.4 ps over its 595 ps limit on placement estimates, and on route-16's global routes clk_core's insertion reaches 873.9 ps with 340.7 ps of skew, and hold at SS misses by 218.8 ps, through one gate group (`clk_gates_buf_28`) whose wires to its six gates the estimate had short. The clock stage must bound the wire from each group buffer to its gates and be timed on global routes.
- The timing ECO's hold repair at FF bounds only the endpoints within 60 ps of their SS setup bound, so others can still lose more than that to hold buffers.
- `scan_out[16]` misses setup by about 9 ps at SS in the function mode on eco-6's extraction. The nearest register of its chain is 173 um from the port, and every register of that chain is on clk_pkt, so moving the chain's end saves only part of the wire (runs/top-fifth-pass.rst).
- The top's routing in the spine. Most of the router's violations are shorts and end-of-line keep-out on M2 to M6, many at the via stacks that join the M2 rails to the M5 stripes, and a wider stripe pitch is still to be weighed against the static drop (runs/top-third-pass.rst).
- Skew between a clk_core and a divided-clock register at a crossing reached 168 ps against 100 ps at placement (route-5), and is still to be measured on a routed top.
- The rtl check waits for a final netlist of the RTL whose arrays with their own clock gates are written as registers (runs/rtl-freeze.rst).
- The top is about four times its planned size (synthesis of df88412: 152,284 cells against a planned 38,000). The count by unit is in runs/first-synthesis.rst.
- Parts of the fragment buffer that no bench run reaches: a copy that arrives while a merged granule waits in the buffer's output register with the queue stalled, and the dispatcher's context clear in the cycle in which a context is loaded. A partial and a whole copy of one granule in the same cycle cannot occur, by a scratch proof on the aligner that is not among the project's checks.
- The top-level bench alone catches 24 of 30 lane mutants, below the release bar of 26, and none of the six it misses can be reached at the top's ports (runs/mutants.rst).
- The timeout margin under contention has no figure. With every slot held, a beat that opens a sector waits at ingress for a free slot and holds the bytes behind it, and a sector's initial tweak can queue behind other sectors' with the lanes free (runs/rtl-freeze.rst). Neither case is in the project's bench, which cannot read the design's internals.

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the four-state reset simulation, the self-tests of the routing sessions' open-net list (`tests/open_nets.sh`) and of the timing ECO's SPEF filter (`tests/spef_drop.sh`), each on good and bad inputs, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` at both levels, the lane flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed lane and on the top's synthesized netlist. It ends with a line `N passed, M failed`, and took 27 minutes on a clean clone of 39f4d06 (11 passed, 0 failed) at the lowest priority beside the top's layout runs.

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
