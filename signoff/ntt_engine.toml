# Engine top with four hardened lanes
include = ["signoff/ntt_engine.limits.toml", "signoff/ntt_engine.bumps.toml"]
design = "designs/ntt_engine.json"

[files]
synth = "build/engine/1_synth.v"
def = "build/engine/6_final.def"
gds = "build/engine/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ntt_engine.sdc"]
vars = { NTT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ntt_engine.sdc"]
vars = { NTT_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/ntt_engine.sdc"]
vars = { NTT_MODE = "mbist" }

[timing]
depth_derates = "the lanes' Liberty views carry the lane's own 5% OCV in every arc and check (the hand-off scales the arcs that the model writer leaves nominal), so the top takes the lane instances at 1.0 and does not derate them a second time"

# port budgets that the specification leaves open
# rp_err is valid with rp_ack and keeps its budget.
[[timing.port]]
name = "rp_err"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]
load_ff = 10

# The column and register ports are idle in scan shift, and keep their
# functional budgets against the shift clocks.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rp_req", "rp_we", "rp_addr*", "rp_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rp_ack", "rp_err", "rp_rdata*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

# The TAP's reset is timed against tck, since its rising-edge registers
# take it directly, and gets at least the 8 ns outside that the TAP's other
# inputs have.
[[timing.port]]
name = "trst_n"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 8.0]

# Scan ports are timed against clk in every mode, with 40% of its period
# outside the engine (4 ns of the 10 ns shift cycle).
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 10

# macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ntt_lane"
lef = "build/lane/ntt_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/ntt_lane.slow.lib", typical = "build/lane/ntt_lane.typical.lib", fast = "build/lane/ntt_lane.fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched in the layout, so synthesis and the RTL have the scan ports unconnected and the lanes' scan inputs tied low; a lane reads scan_in only with scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock or passes between a lane and the top"

# crossings
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state_q*", "u_tap.ir_shift_q*", "u_tap.dr_q*"]
modes = ["func", "mbist"]
reason = "the TAP's rising-edge registers take trst_n at their reset pins, so that the TAP follows TMS from the first rising edge of tck after the release; the SDC times trst_n against tck (released at least 2 ns before that edge), so recovery and removal are checked at these registers in every mode, and make tap-reset releases trst_n at 40 phases over the tck period"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap_rst.*"]
modes = ["func", "mbist"]
reason = "a single stage on the falling edge of tck releases the TAP's falling-edge registers (IR, tdo, BIST request); at the falling edges around a release the TAP is in Test-Logic-Reset or Run-Test/Idle, where these registers load or keep their reset values, so a release one falling edge late changes nothing, and the stage has a whole TCK period (20 ns) to settle before those registers next take it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through a synchronizer in every clock that it clears"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_rst_core.*"]
modes = ["func", "mbist"]
reason = "trst_n reaches the core's half of the BIST crossing through a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_port*req_q*", "u_tap*req_q*"]
to = ["u_regs_core*u_req_sync*", "u_mbist*u_start_sync*"]
reason = "four-phase requests, the register port's to the core and the TAP's BIST start to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_core*ack_q*", "u_mbist*ack_q*"]
to = ["u_regs_port*u_ack_sync*", "u_tap*u_ack_sync*"]
reason = "four-phase acknowledges from the core, back to the register port and to the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist*busy_q*", "u_mbist*done_q*", "u_mbist*refused_q*"]
to = ["u_tap*u_status_sync*"]
reason = "BIST status levels into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_regs_port*hold_*"]
reason = "register request words and twiddle words, held in the register port until the core acknowledges the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core*rdata_q*", "u_regs_core*stored_q*"]
reason = "register response, held in the core until the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_mbist*flags_q*"]
reason = "BIST fail flags, taken into MBSTAT only while the synchronized done is set, and held from done until the next start"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_lane"]
to = ["u_lane*.scan_in"]
modes = ["func", "mbist"]
reason = "scan chains from a top segment on rp_clk into a lane chain on clk through a lockup latch; the lane's scan flops take scan_in only with scan_en high, in shift mode, where both clocks run at 10 ns"

# power at the peak workload window
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# The IR sources come from the bump map (make engine-bumps), whose
# [power] sources.VDD and sources.VSS are committed as
# signoff/ntt_engine.bumps.toml and held to the built copy.

[[rebuilt]]
committed = "signoff/ntt_engine.bumps.toml"
built = "build/engine/ntt_engine.bumps.toml"

# Release 2.0 keeps the timing floors from which its repair margins are
# derived, as the sign-off reads them.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
