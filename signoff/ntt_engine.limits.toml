# Additive NTT engine, top level with four lanes
kind = "block"
kit = "asap7"

# twice the top's own estimate of 16,000 instances
cells = 32000

[limits]
# 3% at 1.25 times peak is 2.4% at peak, of which the top keeps 1.8%
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "rp_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# column input, the fabric router abuts the west edge
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# column output, the hash engine is across a channel on the east edge
[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port on its own clock
[[timing.port]]
name = "rp_req"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rp_we"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rp_addr*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rp_wdata*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rp_ack"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "rp_rdata*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]
load_ff = 10

# TAP on its own clock
[[timing.port]]
name = "tms"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 8.0]
load_ff = 10

# clock and reset pins, driven from the chip's trees
[[timing.port]]
name = "clk"
modes = ["func", "shift", "mbist"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rp_clk"
modes = ["func", "shift", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
modes = ["func", "shift", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

# throughput, from the workload run's FIGURE column_cycles line
[[goal]]
figure = "bench_column_cycles"
max = 4400

# outline at RTL freeze: four lanes, two 12 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 134500
