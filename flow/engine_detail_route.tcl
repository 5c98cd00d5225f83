# Engine detailed route to M7, hold on extracted wires, antenna check

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl

set reports $::env(RESULTS_DIR)/5_2_route
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold is repaired again on the extracted wires, which the lane showed to
# be about 10 ps worse at the fast corner than the global routes. Setup gets
# a 10 ps margin there too, because sign-off read the top about 5 ps worse
# than this extraction, and the output interface's ready fanout ended at
# +0.6 ps without it.
extract_parasitics -for_timing -ext_model_file $rules
write_stage_reports 5_2_route_first
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_after_route 8 $rules M2 M7 10 0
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
