include = "signoff/xts_lane.limits.toml"
design = "designs/xts_lane.json"
# the divided clocks come from on-block dividers restarted by div_sync, so their phase to clk_core is fixed
related_clocks = [["clk_core", "clk_pkt"]]

# SRAMs of the top, which the lane's bench simulates around it
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xts_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xts_lane.shift.sdc"]

# Port budgets from the top's floorplan, the lane's pins facing the spine
[[timing.port]]
name = "in_ready"
output_ns = [0.0, 0.940]
load_ff = 5

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_ready"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.620]
load_ff = 5

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_pkt_n"
input_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.470]
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis, so scan_out is tied low in the RTL"

[files]
synth = "build/flow/lane/1_synth.v"
odb = "build/flow/lane/6_final.odb"
gds = "build/flow/lane/6_final.gds"

# the lane's own unit bench, with output stalls and known answers
[[extra_bench]]
top = "lane_unit_tb"
files = ["tb/aes_model_pkg.sv", "tb/lane_unit_tb.sv"]
plusargs = ["+seed=1"]
