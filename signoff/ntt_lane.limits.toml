# Butterfly lane, hardened and placed four times in the engine
kind = "block"
kit = "asap7"

# twice the lane's own estimate of 22,000 instances
cells = 44000

[limits]
# 3% at 1.25 times peak is 2.4% at peak, of which the lane keeps 0.6%
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock at speed in function and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: 1.3:1 at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 24174
