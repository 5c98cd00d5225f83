# Stall counter ECO, step 6: global routes of the changed nets, timing at
# every corner, and repair where slack moved

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_HOOKS)

set block [ord::get_db_block]

# the engine's own routing layers and reserve
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.05
set_global_routing_layer_adjustment M6 0.0

# The router's ECO step places cells whose pins changed, and repair
# legalizes beside its buffers, so the start stays locked to the end of
# the step.
set locked [lock_start]
set routes [route_changed_nets]
puts "eco: changed nets routed, $routes"
estimate_parasitics -global_routing
write_stage_reports 7_5_grt_first

# Repairs buffer nets and size the ECO's cells, and leave every start cell
# as it is, so that nothing of the start moves. Hold waits for the
# extracted wires of the next step: here the start's routed nets are timed
# on global-route estimates, which read some of its narrow hold ends as
# misses, and a hold buffer on out_ready's fanout cost the worst setup path
# 28 ps.
set start_cells [start_cell_objects]
set_dont_touch $start_cells
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
unset_dont_touch $start_cells
legalize_new
global_route -end_incremental
unlock $locked

global_connect
check_supplies
check_macros
check_constraints

estimate_parasitics -global_routing
write_stage_reports 7_5_grt
save_stage 7_5_grt
