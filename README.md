# Raynel-XTS

Raynel-XTS is the receive-side XTS-AES-128 decrypt and verify engine of one 100 GbE port of a DPU. It takes NVMe-oF payload from the transport parser on a 256-bit AXI4-Stream, decrypts every 512-byte sector, checks the sector's T10-DIF guard, and passes only verified sectors, or an error status, to the DMA engine over a 512-bit valid/ready link. It is built in ASAP7 at 1.0625 GHz as eight copies of one hardened lane partition (`xts_lane`) and a top level (`xts_top`) that holds the shared units and six SRAMs.

![Placed top level: eight lanes in two rows, the spine with the key and slot tables (west) and the four staging banks (east)](runs/xts_top_placed.png)

The design is not signed off. The lane partition is signed off: it is routed, repaired by a timing ECO on its routed database, streamed to GDS, and a whole `signoff run signoff/xts_lane.toml` ends in SIGNOFF PASS (27 checks, both modes at SS, TT and FF, at 529a1e9). The RTL is frozen at c1803ea (runs/rtl-freeze.rst). The top is placed at full size within the placement target, and its clock trees are built by the flow's own trunks and balancing within the insertion limits of the divided clocks (clk_core 8 ps over); it is not yet routed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 44 clk_core cycles a sector | 39.2 | bench `test=workload`, whole `signoff run` of the lane at 529a1e9 |
| Release latency | at most 7 clk_dma cycles | 7 | bench `test=latency`, same run |
| Coverage, all runs | 90% of lines and branches | lane 100% and 100%; top 99.66% and 99.64% | same run; `signoff run --only bench,coverage` of the top at cea8e2f |
| clk_core setup at SS, lane | WNS 0 after routing | +35.3 ps (sign-off), +36.4 ps (flow) | route-2 (runs/lane-route.rst) |
| Hold, lane | 0 at every corner | +11.4 ps (sign-off, worst mode and corner), +14.1 ps (flow, FF) | route-2 |
| Insertion delay, lane | clk_core 595 ps, divided 714 ps | 293.1 ps (clk_core), 240.0 ps (clk_pkt) at SS from the lane pin | route-2 |
| Skew, lane | at most 100 ps | 36.7 ps (clk_core), 15.1 ps (clk_pkt) at SS | route-2 |
| Power, lane | see doc/specification.rst | 7.72 mW on the workload (sign-off, TT) | route-2 |
| IR drop, lane | at most 5% | 0.27% | route-2 |
| DRC and LVS, lane | clean | 0 violations; LVS passes (metal and vias traced to the cells' pins) | route-2 |
| clk_core setup at SS, top | placement target -47 ps | -42.6 ps at placement, ideal clocks | place-9 on c1803ea (runs/top-clock-tree.rst) |
| clk_pkt setup at SS, top | as above | -37.4 ps at placement | place-9 |
| clk_dma setup at SS, top | as above | +320.4 ps at placement | place-9 |
| Top insertion delay | clk_core 595 ps, divided 714 ps | latest branch at SS: clk_core 603 ps, clk_pkt 658 ps, clk_dma 631 ps; lanes' registers 571 and 606 ps (placement parasitics) | cts-5 on c1803ea (runs/top-clock-tree.rst) |
| Lane utilization | 58% final | 54.0% of the core after the timing ECO | route-2 |
| Top outline | 2:1 | 462.8 x 231.4 um, 2.000:1 | trial-8 |
| Channels between lanes | at most 12 um | 11.5 um | trial-8 (`scripts/layout_report`) |
| SLVT share | at most 25% | 0% at both levels | route-2, trial-8 |
| Cells | about 227,000 placed | about 374,000 (8 x 27,093 + 157,788), estimate | route-2 lane, trial-8 top (runs/first-synthesis.rst) |
| Top routing, hold, IR drop, DRC | see doc/specification.rst | not run | |

Figures that include the SRAMs rest on their typical-only views and are estimates.

## What is open

Every item that a whole sign-off run would fail is listed in `signoff/pending` with its reason. The main ones:

- The top's routing, GDS and whole sign-off run. Its clock stage (`flow/top_clock.tcl`) builds own trunks along the spine, lets the tree builder build only the leaf and gated nets, and balances branches and clock gates by measured delay. With the clocks propagated, setup before repair misses by 221 ps on clk_core, mostly between the coverage unit and the retirement FIFO, where separate branches of about 500 ps under 5% derate cost about 50 ps against the ideal clocks of placement; setup repair took that to -68.8 ps in an hour, and the hold repair that follows (21,845 endpoints, mostly scan hops between branches) had not ended after more than 75 minutes. A step that stitches the top's scan chains again along the tree's leaves (`flow/scan_restitch.tcl`, off in the flow for now) cut the endpoints that miss hold at FF from 10,449 to 2,548 in a trial on the same tree; in the flow (cts-6) it halved the hold misses before repair but, with the leaves not yet ordered by place, its long scan hops slowed functional paths to -606 ps before repair, and the repair then stopped on a pin that the restitching had removed (ORD-2018; runs/top-clock-tree.rst). A scratch global route of the tree was still removing overflow after 30 minutes, so the spine's congestion is open too (runs/top-clock-tree.rst).
- The top is about four times its planned size (144,447 synthesized cells against a planned 38,000). The count by unit is in runs/first-synthesis.rst.
- The lane fills 54.0% of its core against the planned 58%, because cell area grew less after synthesis than its floorplan allows.
- The top-level bench alone catches 24 of 30 lane mutants, below the release bar of 26 (runs/mutants.rst).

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

The project needs these installed tools: `signoff` (the sign-off command, which is the only sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout's Python module (`$PYTHON_EXE`), Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, which is read where it lies. `make model` also needs Rumur (Debian package `rumur`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the four-state reset simulation, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` at both levels, the lane flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed lane and on the top's synthesized netlist, and ends with a line `N passed, M failed`. It took 18 minutes on a clean checkout of 43356dc (9 passed, 0 failed), with the top's synthesis (14 minutes) running in the background of the other steps.

| Command | What it does |
|---|---|
| `make lane-place` | synthesizes, floorplans, builds the power grid and places the lane (`build/flow/lane`) |
| `make lane-cts lane-route lane-eco lane-final` | builds the lane's clock tree, routes it, repairs the last misses on the routed database and writes its final database, netlist and GDS |
| `make lane-abstract` | writes the routed lane's LEF and one Liberty view per corner, each in a session of its own |
| `make top-place` | synthesizes and places the top on the routed lane's abstract (`build/flow/top`) |
| `make top-cts top-grt top-route top-eco top-final` | the same stages for the top, with own clock trunks and routing in a global and a detailed stage |
| `make reports` | flat clock-pair timing, insertion and skew, and layout figures of both routed levels |
| `make scan-lane scan-top reset-x` | scan shift simulation through every chain of a final netlist, and the four-state reset simulation |
| `make check-floorplan` | holds both placed databases to the floorplan and scan targets |
| `make model` | runs both Murphi models (outside CI, about two and a half minutes) |
| `python3 -m model.reference.selftest` | checks the reference model against FIPS-197, IEEE Std 1619 and the T10-DIF check value |

A stage is redone when the content of one of its inputs changes. `build/` may be a link to a folder elsewhere.
