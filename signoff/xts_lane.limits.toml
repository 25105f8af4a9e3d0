# Raynel-XTS lane partition (xts_lane), the specification's limits
kind = "block"
kit = "asap7"

# planned size, twice the lane estimate of 26,000 cells
cells = 52000

[limits]
# 1.0% here and 1.5% at the top share the 2.5% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.113]
