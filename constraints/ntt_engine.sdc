# Engine top, by mode (NTT_MODE = func, the default, shift or mbist), in ps and fF

set ntt_mode func
if {[info exists ::env(NTT_MODE)]} {
    set ntt_mode $::env(NTT_MODE)
}
if {$ntt_mode ni {func shift mbist}} {
    error "ntt_engine.sdc: NTT_MODE is $ntt_mode, not func, shift or mbist"
}

# core clock
# The tester runs clk and rp_clk at 100 MHz in scan shift.
if {$ntt_mode eq "shift"} {
    set clk_period 10000
    set rp_period 10000
} else {
    set clk_period 937.5
    set rp_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock
create_clock -name rp_clk -period $rp_period [get_ports rp_clk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every pin of the clock trees, channel repeaters and lane pins included,
# keeps its edges within 60 ps at every corner.
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays and checks take 10%.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# The lanes' views carry the lane's own OCV in every arc and check, so the
# top does not derate them a second time.
set lane_cells [get_cells u_lane*]
set_timing_derate -early -cell_delay 1.0 $lane_cells
set_timing_derate -late -cell_delay 1.0 $lane_cells

# test mode
if {$ntt_mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
# Shift holds scan_en and test_mode high, function and memory BIST hold both low.
set_case_analysis $test_level [get_ports {scan_en test_mode}]

# drivers and loads
# Timing views are written without drivers (NTT_VIEWS=1), because the view
# writer would add the clock driver's delay to every arc.
set with_drivers [expr {!([info exists ::env(NTT_VIEWS)] && $::env(NTT_VIEWS))}]

# clock and reset pins
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rp_clk tck rst_n rp_rst_n trst_n}]
}

# column input, west edge
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {in_valid in_data*}]
}
set_load 5 [get_ports in_ready]

# column output, east edge
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports out_ready]
}
set_load 10 [get_ports {out_valid out_data*}]

# register port, TAP and scan, north edge
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {tms tdi}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in* scan_en test_mode}]
}
set_load 10 [get_ports {rp_ack rp_err rp_rdata*}]
set_load 10 [get_ports tdo]
set_load 10 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers, so the
# flow must source this file again once the clock tree is built.
source /opt/signoff/sdc.tcl

# column input
set clk_mean [at_mean_arrival clk]
set column_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$clk_mean -max 420 $column_inputs
set_input_delay {*}$clk_mean -min 0 $column_inputs
set_output_delay {*}$clk_mean -max 420 [get_ports in_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports in_ready]

# column output
set column_outputs [get_ports {out_valid out_data*}]
set_input_delay {*}$clk_mean -max 470 [get_ports out_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports out_ready]
set_output_delay {*}$clk_mean -max 470 $column_outputs
set_output_delay {*}$clk_mean -min 0 $column_outputs

# register port
set rp_mean [at_mean_arrival rp_clk]
set request_inputs [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set response_outputs [get_ports {rp_ack rp_err rp_rdata*}]
set_input_delay {*}$rp_mean -max 2000 $request_inputs
set_input_delay {*}$rp_mean -min 0 $request_inputs
set_output_delay {*}$rp_mean -max 2000 $response_outputs
set_output_delay {*}$rp_mean -min 0 $response_outputs

# TAP
# tdo leaves on the falling edge of tck and is taken on the rising one, so
# its path inside the engine gets half the cycle less the 8 ns outside.
set tck_mean [at_mean_arrival tck]
set_input_delay {*}$tck_mean -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tck_mean -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_mean -max 8000 [get_ports tdo]
set_output_delay {*}$tck_mean -min 0 [get_ports tdo]

# The TAP's rising-edge registers take trst_n at their reset pins, so that
# the TAP follows TMS from the first rising edge after the release. The host
# must release it at least 2 ns before that edge, and at any time after the
# edge before. Removal counts from the edge itself, not from the mean
# arrival, because a host may release trst_n right after an edge.
set_input_delay -clock tck -max 18000 [get_ports trst_n]
set_input_delay -clock tck -min 0 [get_ports trst_n]

# scan
# Chains must start and end on clk registers, since the scan ports are timed
# on clk. The chip's scan routing gets 40% of the clk period on each side
# (4 ns in shift), which leaves 6 ns for the run down the channel to the
# first or from the last register. At speed the same share only asks that
# the chain ends sit near the north pins.
set scan_outside [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_mean -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_mean -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out*]

# A lane takes scan_in only with scan_en high, which func and mbist hold low.
# Its timing views carry no such condition, so the paths from the top's clk
# lockup latches into the lanes are cut in those modes. The lane's
# equivalence check, with scan_in free and scan_en held low, proves that no
# lane register reads scan_in there. The latches on rp_clk keep the crossing
# bound below.
if {$ntt_mode ne "shift"} {
    set_false_path -from [get_clocks clk] -through [get_pins u_lane*/scan_in*]
}

# clock crossings
# A crossing must settle within one core cycle, the shortest time in which a
# synchronizer can pass its qualifier. Scan chains change clock only through
# lockup latches, so the same bounds serve in shift.
set crossing_bound 937.5

# Register requests, write data and twiddle words cross to the core behind a
# synchronized request and are held until it is acknowledged.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]

# Acknowledge, read data and error cross back behind a synchronized
# acknowledge and are held until the request drops.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# The BIST start request crosses from the TAP through a synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status is synchronized into tck, and its flags are held once done is set.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# resets
# rst_n and rp_rst_n assert asynchronously and are released through a
# synchronizer in each clock they clear, so their paths to registers are
# bounded like a crossing, by one clk period. In shift the synchronizers are
# bypassed and the tester holds the resets while it shifts, so the bound is
# the 10 ns shift period there. Their paths on to rp_ack, in_ready and
# out_valid only hold them low during a reset that lasts several cycles, and
# are left untimed.
set reset_pins [get_ports {rst_n rp_rst_n}]
set_max_delay -ignore_clock_latency $clk_period -from $reset_pins -to [all_registers]
set_false_path -hold -from $reset_pins

# trst_n reaches every other register through a synchronizer, the TAP's
# falling-edge registers through a falling-edge stage and the core's half of
# the BIST crossing through its own, or through their bypass in shift. These
# paths get the same bound, counted from the latest release that the input
# delay allows. The falling-edge registers load or keep their reset values
# at the falling edges around a release, which make tap-reset checks at 40
# release phases of tck.
set trst_synchronized [get_cells {u_tap_rst.stages_q* u_tap.ir_q* u_tap.tdo_q* u_tap.req_q*
    u_tap_rst_core.stages_q* u_mbist.u_start_sync.* u_mbist.armed_q* u_mbist.ack_q*}]
set_max_delay -ignore_clock_latency [expr {18000 + $clk_period}] -from [get_ports trst_n] -to $trst_synchronized
set_false_path -hold -from [get_ports trst_n] -to $trst_synchronized
