# Raynel-XTS top level (xts_top), the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice its estimate of 19,000 cells
cells = 38000

[limits]
# 1.5% here and 1.0% in each lane share the 2.5% per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed SRAM power for IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.010, 0.056]

[[timing.clock]]
name = "clk_dma"
modes = ["func"]
period_ns = 3.7648
uncertainty_ns = [0.010, 0.113]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.113]

# ingress, west edge, against clk_pkt
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.850]
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"

# DMA link, east edge, against clk_dma
[[timing.port]]
name = "dma_ready"
modes = ["func"]
input_ns = [0.0, 1.700]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dma_*"
modes = ["func"]
output_ns = [0.0, 1.880]
load_ff = 5

# scan chain ports in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5

# clk_core cycles per released sector in the sustained workload
[[goal]]
figure = "bench_sector_cycles"
max = 44.0

# clk_dma cycles from the last granule's retirement to the first release beat
[[goal]]
figure = "bench_release_latency"
max = 7.0
