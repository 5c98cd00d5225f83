# Butterfly lane, hardened and placed four times in the engine
include = "signoff/ntt_lane.limits.toml"
design = "designs/ntt_lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ntt_lane.sdc"]
vars = { NTT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ntt_lane.sdc"]
vars = { NTT_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/ntt_lane.sdc"]
vars = { NTT_MODE = "mbist" }

# port budgets
# Every port but the reset has a register in the lane and one in the top,
# and the top takes 60% of the clk period, as the lane's constraints derive.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["lane_id*", "cmd_*", "ld_*", "tw_*", "xi_*", "bist_en", "bist_we", "bist_re", "bist_addr*", "bist_data", "bist_clear", "scan_in*"]
input_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"

# The reset comes from the top's synchronizer through buffers alone.
[[timing.port]]
name = "rst_n"
input_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["xo_*", "bist_fail*", "scan_out*"]
output_pct = [0.0, 60.0]
load_ff = 10

# macros
[[macro]]
name = "fakeram_256x128"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are swapped in and stitched in the layout, so synthesis and the RTL have the scan ports unconnected"

# power, from the engine's workload at the peak window
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# Release 2.0 keeps the timing floors from which its repair margins are
# derived, as the sign-off reads them.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
