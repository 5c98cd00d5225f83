# Butterfly lane, by mode (NTT_MODE = func, the default, shift or mbist), in ps and fF

set ntt_mode func
if {[info exists ::env(NTT_MODE)]} {
    set ntt_mode $::env(NTT_MODE)
}
if {$ntt_mode ni {func shift mbist}} {
    error "ntt_lane.sdc: NTT_MODE is $ntt_mode, not func, shift or mbist"
}

# lane branch of the core clock
if {$ntt_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 937.5
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every pin of the tree keeps its edges within 60 ps at every corner.
set_max_transition -clock_path 60 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays and checks take 10%.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# test mode
if {$ntt_mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
# Shift holds scan_en and test_mode high, function and memory BIST hold both low.
set_case_analysis $test_level [get_ports {scan_en test_mode}]

# ports
set lane_inputs [get_ports {rst_n lane_id* cmd_* ld_* tw_* xi_data* bist_en bist_we bist_re bist_addr* bist_data bist_clear scan_in*}]
set lane_outputs [get_ports {xo_* bist_fail* scan_out*}]

# drivers and loads
# The top drives every lane input from a buffer of its own and loads every
# output with about 50 um of spine wire and a buffer. Timing views are written
# without drivers (NTT_VIEWS=1), because the view writer would add the clock
# driver's delay to every arc.
if {!([info exists ::env(NTT_VIEWS)] && $::env(NTT_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
}
set_load 10 $lane_outputs

# port budgets
# Every lane port has a register on both sides, one at the lane's edge and
# one in the top. The top's part of the cycle holds that register's
# clock-to-output or setup, the crossbar's select and up to about 150 um of
# spine, where the lane's part is only the wire between its pins and the
# registers beside them. We give the top 60% of the period (562.5 ps at
# speed), which leaves the lane 375 ps less the 28 ps uncertainty. In shift
# the same share covers the half cycle of a lockup latch in the top.
source /opt/signoff/sdc.tcl

set outside [expr {0.6 * $clk_period}]
set clk_mean [at_mean_arrival clk]
set_input_delay {*}$clk_mean -max $outside $lane_inputs
set_input_delay {*}$clk_mean -min 0 $lane_inputs
set_output_delay {*}$clk_mean -max $outside $lane_outputs
set_output_delay {*}$clk_mean -min 0 $lane_outputs

# The reset also holds the banks' enables low, into the macro clock gates,
# which are clocked about 190 ps ahead of the registers. The top drives it
# from its reset synchronizer through buffers alone, so it takes 45% of the
# period, which leaves those gates their setup.
set_input_delay {*}$clk_mean -max [expr {0.45 * $clk_period}] [get_ports rst_n]
