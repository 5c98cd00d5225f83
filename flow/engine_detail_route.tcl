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
