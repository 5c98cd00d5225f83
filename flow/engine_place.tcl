# Engine repair, detailed placement and timing repair on the placed netlist

source flow/load.tcl
source flow/save.tcl

# Slew, capacitance and fanout repair keeps 15% of each limit in hand.
# With less, the layout tool also buffers nets that meet a limit within its
# own allowance for routing; at 15% it repairs them as misses, mostly by
# sizing. In a trial on release 2.1's global placement the margin alone
# placed 1,026 slew cells where release 2.1 placed 1,287 (run
# engine-area-4). Global route repairs the routed nets again.
estimate_parasitics -placement
repair_design -slew_margin 15
detailed_placement

# Setup is repaired to 0 ps on ideal clocks, and no further. The tree stage
# repairs to its margin on the real arrivals, and a repair that aimed past 0
# here put 800 buffers into the top for one endpoint 12 ps short. Buffering
# is held back while sizing can close the misses: release 2.1's repair
# inserted 586 buffers for five endpoints that sizing had left 16.2 ps
# short, and ended at +47.8 ps. Release 2.2's sizing left 15 endpoints up
# to 17.9 ps short, and the repair still inserted 492 buffers (run
# engine-area-4).
estimate_parasitics -placement
repair_timing -setup -setup_margin -1 -skip_buffering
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
