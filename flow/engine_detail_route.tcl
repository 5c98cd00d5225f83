# Engine detailed route to M7, hold on extracted wires, antenna check

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl

set reports $::env(RESULTS_DIR)/5_2_route
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold and setup are repaired again on the extracted wires, to margins set
# from the floors of +20 ps setup and +5 ps hold that sign-off must read.
# Sign-off read release 1.2's top 3.5 ps worse in setup and 0.6 ps worse in
# hold than this extraction, so the margins are 25 and 7 ps.
extract_parasitics -for_timing -ext_model_file $rules
write_stage_reports 5_2_route_first
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_after_route 7 $rules M2 M7 25 0

# out_ready's paths are repaired again to 10 ps of hold, with the hold
# checks of every other path set aside for that repair. Flat timing counts
# the port budgets from the top's register nearest the mean arrival at the
# corner that it times. At FF that was u_regs_core.rdata_q[1], 4.1 ps
# earlier than the register from which this stage times out_ready, and it
# read out_ready to u_out_if.queue_q[0][78] at +4.0 ps against the 5 ps
# floor where this stage read +8.2 ps (run release-7). 5 + 4.1 rounds up
# to 10. The exceptions only narrow this repair; they are lifted before
# the stage's reports, and no later stage or view sees them.
set other_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ne "out_ready" && [llength [get_clocks -quiet $name]] == 0} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
repair_after_route 10 $rules M2 M7 25 0
unset_path_exceptions -hold -from [all_registers]
unset_path_exceptions -hold -from $other_inputs
set_dont_use $delay_cells

detailed_route -check_only -output_drc $reports.drc.rpt
set markers [count_markers $reports.drc.rpt]
if {$markers > 0} {
  error "$markers router markers are left, see $reports.drc.rpt"
}

# antennas
# The kit's technology LEF states no antenna rules and the kit has no diode
# cell, so the check finds nothing to repair. It still runs, so that a rule
# that appears is seen.
set antennas [check_antennas -report_file $reports.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

extract_parasitics -for_timing -ext_model_file $rules
write_stage_reports 5_2_route

save_stage 5_2_route
