# Repair, detailed placement and timing repair on the placed netlist

source flow/load.tcl
source flow/save.tcl

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect
check_supplies
check_macros
check_constraints

estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/3_2_place
report_worst_slack -max > $reports.wns.txt
report_tns >> $reports.wns.txt
report_worst_slack -min >> $reports.wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports.paths.txt
report_checks -path_delay min -group_path_count 5 > $reports.hold.txt
write_failing_paths $reports.failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
report_design_area > $reports.area.txt
puts [exec cat $reports.wns.txt]

save_stage 3_2_place
