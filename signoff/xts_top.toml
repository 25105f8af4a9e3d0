include = "signoff/xts_top.limits.toml"
design = "design.json"
# the divided clocks come from on-block dividers restarted by div_sync, so their phase to clk_core is fixed
related_clocks = [["clk_core", "clk_pkt"], ["clk_core", "clk_dma"], ["clk_pkt", "clk_dma"]]
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/xts_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xts_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "xts_lane"
lef = "build/flow/lane/xts_lane.lef"
gds = "build/flow/lane/6_final.gds"
lib = { slow = "build/flow/lane/xts_lane_SS.lib", typical = "build/flow/lane/xts_lane_TT.lib", fast = "build/flow/lane/xts_lane_FF.lib" }

# Budgets of the ports that the specification leaves to the implementation
[[timing.port]]
name = "div_sync"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 5

[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# The functional ports keep their budgets in shift, against clk_core
[[timing.port]]
name = "s_axis_tready"
modes = ["shift"]
output_ns = [0.0, 0.850]
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dma_ready"
modes = ["shift"]
input_ns = [0.0, 1.700]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dma_*"
modes = ["shift"]
output_ns = [0.0, 1.880]
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained after synthesis, so its four scan outputs are tied low in the RTL"

[files]
synth = "build/flow/top/1_synth.v"
odb = "build/flow/top/6_final.odb"
gds = "build/flow/top/6_final.gds"

# The reset pins are asserted asynchronously (Raynel-XTS specification, Resets). Their AND enters one
# two-stage synchronizer in clk_core (u_resets.u_sync), whose output is staged to each domain on a clk_core edge
# that no divided clock shares.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dma_n", "rst_pkt_n"]
to = ["u_resets.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-stage synchronizer in clk_core and staged to clk_pkt and clk_dma"
