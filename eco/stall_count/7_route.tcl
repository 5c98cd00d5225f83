# Stall counter ECO, step 7: detailed routes of the changed nets, repair on
# extracted wires, router and antenna checks

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl
source $::env(ECO_DIR)/common.tcl

set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/7_6_route
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The router keeps every sound wire of the start and routes the rest.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold and setup on extracted wires, with the engine's margins. Start
# cells keep their size and place here too, so repair adds buffers only.
extract_parasitics -for_timing -ext_model_file $rules
write_stage_reports 7_6_route_first
set start_cells [start_cell_objects]
set_dont_touch $start_cells
set locked [lock_start]
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_after_route 8 $rules M2 M7 10 0
set_dont_use $delay_cells
unset_dont_touch $start_cells
unlock $locked

detailed_route -check_only -output_drc $reports.drc.rpt
set markers [count_markers $reports.drc.rpt]
if {$markers > 0} {
  error "$markers router markers are left, see $reports.drc.rpt"
}

set antennas [check_antennas -report_file $reports.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

extract_parasitics -for_timing -ext_model_file $rules
write_stage_reports 7_6_route
save_stage 7_6_route
