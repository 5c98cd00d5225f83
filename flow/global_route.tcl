# Global route on M2 to M6, repair on the routes, and a second route

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl

# The lane routes no higher than M6, where its supply pins are. Clock nets
# keep to M4 and above, away from the cells' pin layers.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# M6 is the only horizontal layer over the macros, where no cell pins need
# its tracks, so it keeps none back. With 25% it overflowed by 64 edges over
# the S0B and S1B pair.
set_global_routing_layer_adjustment M6 0.0

set reports $::env(RESULTS_DIR)/5_1_grt
global_route -congestion_report_file $reports.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin 20
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_hold 9
set_dont_use $delay_cells
detailed_placement
check_placement

# again, on the repaired placement
global_route -congestion_report_file $reports.congestion.rpt -verbose

global_connect
check_supplies
check_macros
check_constraints

estimate_parasitics -global_routing
write_stage_reports 5_1_grt

save_stage 5_1_grt
