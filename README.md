# Raynel-XTS

Raynel-XTS is the receive-side XTS-AES-128 decrypt and verify engine of one 100 GbE port of a DPU. It takes NVMe-oF payload from the transport parser on a 256-bit AXI4-Stream, decrypts every 512-byte sector, checks the sector's T10-DIF guard, and passes only verified sectors, or an error status, to the DMA engine over a 512-bit valid/ready link. It is built in ASAP7 at 1.0625 GHz as eight copies of one hardened lane partition (`xts_lane`) and a top level (`xts_top`) that holds the shared units and six SRAMs.

![Placed top level: eight lanes in two rows, the spine with the key and slot tables (west) and the four staging banks (east)](runs/xts_top_placed.png)

The design is not signed off. Both levels are synthesized and placed at full size. The lane is also clock-tree built, routed with no violations and streamed to GDS; the top is placed only and misses timing.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 44 clk_core cycles a sector | 39.2 | bench `test=workload`, `signoff run --only bench` at 57f64dd |
| Release latency | at most 7 clk_dma cycles | 7 | bench `test=latency`, same run |
| clk_core setup at SS, lane | WNS 0 after routing | +32.2 ps routed and extracted (flow's own STA) | route-1 (runs/lane-route.rst) |
| Hold at FF, lane | 0 | +12.2 ps routed and extracted (flow's own STA) | route-1 |
| Insertion delay, lane | clk_core 595 ps, divided 714 ps from the block pin | 283.3 ps (clk_core), 241.9 ps (clk_pkt) at SS from the lane pin | route-1 |
| Skew, lane | at most 100 ps | 24.7 ps (clk_core), 15.3 ps (clk_pkt) | route-1 |
| clk_core setup at SS, top | WNS 0 after routing (placement target -47 ps) | -312.8 ps at placement | trial-4 (runs/top-pipelining.rst) |
| clk_pkt setup at SS, top | as above | -187.6 ps at placement | trial-4 |
| clk_dma setup at SS, top | as above | +560.8 ps at placement | trial-4 |
| Lane utilization | 58% final | 53.3% of rows after routing | route-1 |
| Top outline | 2:1 | 464.5 x 232.3 um, 2.000:1 | trial-1 |
| Channels between lanes | at most 12 um | 11.5 um | trial-1 |
| SLVT share | at most 25% | 0% at both levels | trial-1 |
| Cells | about 227,000 placed | 371,232 (8 x 26,810 + 156,752), estimate | route-1 lane, trial-4 top (runs/first-synthesis.rst) |
| Top hold, insertion delay, skew; IR drop, DRC at both levels | see doc/specification.rst | not run | |

Figures that include the SRAMs rest on their typical-only views and are estimates.

## What is open

Every item that a whole sign-off run would fail is listed in `signoff/pending` with its reason. The main ones:

- The top is nearly four times its planned size (143,716 synthesized cells against a planned 38,000). The count by unit is in runs/first-synthesis.rst.
- The top misses timing at placement by 313 ps (clk_core) and 188 ps (clk_pkt), placed without timing-driven passes or repair (runs/top-pipelining.rst).
- The routed lane fails the electrical check on its unbuffered scan-enable net, and its crossings need entries (runs/lane-route.rst).
- Mutant survivors still owed a better test are listed in runs/mutants.rst.
- The top's clock tree, routing and GDS, the flat timing report, the clock report, the scan shift simulation and the four-state reset simulation are not built yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench (`xts_tb.sv`) and unit benches of the lane, the tweak unit and the release path |
| `model/` | the Python reference model (`model/reference`), the Murphi models of the slot protocol and the coverage pipeline, and simulation models of the SRAMs and of two kit cells |
| `doc/` | the specification, the interface, integration notes and the design review table |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | floorplan checks, the layout picture and the CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only sign-off), Verilator, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout's Python module (`$PYTHON_EXE`), Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, which is read where it lies. `make model` also needs Rumur (Debian package `rumur`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the sign-off checks `lock`, `design`, `bench` and `mutants` at both levels, the lane flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed lane and on the top's synthesized netlist, and ends with a line `N passed, M failed`. It took 27 minutes on a clean checkout of b046a9c, about half of it in the top's synthesis and the mutant runs.

| Command | What it does |
|---|---|
| `make lane-place` | synthesizes, floorplans, builds the power grid and places the lane (`build/flow/lane`) |
| `make lane-cts lane-route lane-final` | builds the lane's clock tree, routes it and writes its final database, netlist and GDS |
| `make lane-abstract` | writes the routed lane's LEF and one Liberty view per corner, each in a session of its own |
| `make top-place` | synthesizes and places the top on the routed lane's abstract (`build/flow/top`) |
| `make check-floorplan` | holds both placed databases to the floorplan and scan targets |
| `make model` | runs both Murphi models (outside CI, about two and a half minutes) |
| `python3 -m model.reference.selftest` | checks the reference model against FIPS-197, IEEE Std 1619 and the T10-DIF check value |

A stage is redone when the content of one of its inputs changes. `build/` may be a link to a folder elsewhere.
