# Raynel-XTS

Raynel-XTS is the receive-side XTS-AES-128 decrypt and verify engine of one 100 GbE port of a DPU. It takes NVMe-oF payload from the transport parser on a 256-bit AXI4-Stream, decrypts every 512-byte sector, checks the sector's T10-DIF guard, and passes only verified sectors, or an error status, to the DMA engine over a 512-bit valid/ready link. It is built in ASAP7 at 1.0625 GHz as eight copies of one hardened lane partition (`xts_lane`) and a top level (`xts_top`) that holds the shared units and six SRAMs.

![Placed top level: eight lanes in two rows, the spine with the key and slot tables (west) and the four staging banks (east)](runs/xts_top_placed.png)

The design is not signed off. Both levels are synthesized and placed at full size; clock trees, routing and GDS are not built yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 44 clk_core cycles a sector | 39.2 | bench `test=workload`, `signoff run --only bench` at 57f64dd |
| Release latency | at most 7 clk_dma cycles | 7 | bench `test=latency`, same run |
| clk_core setup at SS, lane | WNS 0 after routing (placement target -47 ps) | +40.2 ps at placement, ideal clocks | trial-1 (runs/placement-trial.rst) |
| clk_core setup at SS, top | as above | -409.6 ps at placement | trial-2 (runs/top-pipelining.rst) |
| clk_pkt setup at SS, top | as above | -475.3 ps at placement | trial-2 |
| clk_dma setup at SS, top | as above | +487.0 ps at placement | trial-2 |
| Lane utilization | 58% final | 49.7% of rows at placement | trial-1 |
| Top outline | 2:1 | 464.5 x 232.3 um, 2.000:1 | trial-1 |
| Channels between lanes | at most 12 um | 11.5 um | trial-1 |
| SLVT share | at most 25% | 0% at both levels | trial-1 |
| Cells | about 227,000 placed | 352,059 (8 x 24,398 + 156,875), estimate | trial-1 lane, trial-2 top (runs/first-synthesis.rst) |
| Hold, insertion delay, skew, IR drop, DRC, LVS | see doc/specification.rst | not run | |

Figures that include the SRAMs rest on their typical-only views and are estimates.

## What is open

Every item that a whole sign-off run would fail is listed in `signoff/pending` with its reason. The main ones:

- The top is nearly four times its planned size (143,716 synthesized cells against a planned 38,000). The count by unit is in runs/first-synthesis.rst.
- The top misses timing at placement by 410 ps (clk_core) and 475 ps (clk_pkt). The causes left are the tweak unit's job accept and the completion path from the tweak unit into ingress (runs/top-pipelining.rst).
- Clock trees, routing, GDS, the lane abstract from a routed lane, the flat timing report, the clock report, the scan shift simulation and the four-state reset simulation are not built yet.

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the sign-off checks `lock`, `design`, `bench` and `mutants` at both levels, the lane flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed lane and on the top's synthesized netlist, and ends with a line `N passed, M failed`. It takes about an hour, mostly in the top's synthesis.

| Command | What it does |
|---|---|
| `make lane-place` | synthesizes, floorplans, builds the power grid and places the lane (`build/flow/lane`) |
| `make lane-abstract` | writes the lane's LEF and one Liberty view per corner, each in a session of its own |
| `make top-place` | the same for the top, on the lane abstract (`build/flow/top`) |
| `make check-floorplan` | holds both placed databases to the floorplan and scan targets |
| `make model` | runs both Murphi models (outside CI, about two and a half minutes) |
| `python3 -m model.reference.selftest` | checks the reference model against FIPS-197, IEEE Std 1619 and the T10-DIF check value |

A stage is redone when the content of one of its inputs changes. `build/` may be a link to a folder elsewhere.
