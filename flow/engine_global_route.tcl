# Engine global route on M2 to M7, repair on the routes, and a second route

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl

# the nets of the buffer and inverter trees that PORTS drive
proc buffer_tree_nets {ports} {
  set block [ord::get_db_block]
  set todo {}
  foreach port $ports {
    lappend todo [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend todo [$pin getNet]
        }
      }
    }
  }
  return [dict keys $seen]
}

# Signals stop at M7, because M8 and M9 carry power alone. Over a bank only
# M5 to M7 are free, so the 256-bit buses across the reorder buffer take M6.
set_routing_layers -signal M2-M7 -clock M4-M7

# M6 is the only horizontal layer over the banks, and the buses across the
# reorder buffer need most of its 1,075 free tracks there. With the usual
# 25% held back it overflowed by 9,200 edges, so it keeps none. The rest
# keep 5%, since the top's cells fill only about 14% of the spine and the
# rows past the banks, where the wires into the bank channels crowd M2 and
# M4, hold no placed cells whose pins need tracks. At 10% the first route
# overflowed there by 94 to 173 edges. Release 2.0's placement, with fewer
# buffers placed early, left M4 one track over at 11 to 19 gcell edges in
# those rows, on the banks' read data leaving their channels. A gcell edge
# holds only 11 M4 or 14 M2 tracks, so any reserve takes a whole track
# there, and a placement that moved only the TAP's reset left 13 such edges
# one track over, each with free tracks. M2 and M4 therefore keep none.
set_global_routing_layer_adjustment M2-M7 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0

# The scan inputs run 140 um down the channel between lanes 0 and 1, whose
# two bands of rows serve the clocks, from the chip's BUFx2. Sign-off read 320.3 ps
# against the 320 ps limit at the first buffer of scan_in[15], where the
# flow read 234 ps, so these nets take three times the width.
create_ndr -name scan_port -width {M2:M7 *3} -spacing {M2:M7 *2}
foreach port [get_ports scan_in*] {
  assign_ndr -ndr scan_port -net [get_full_name [get_nets -of_objects $port]]
}

# A clock wire that crosses a bank can only run on M6 there, which the
# buses fill, and one leaf's wire went 120 um round the bank's end to an
# 88 ps edge. Clock nets are routed first, within 1.5 times their bounding
# box and 10 um.
puts "clock nets kept short: [keep_clock_nets_short 1.5 10]"

set reports $::env(RESULTS_DIR)/5_1_grt
global_route -congestion_report_file $reports.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repairs run inside incremental sessions, so that only the nets they
# change are routed again and the first route, which ends without
# overflow, stands for the rest. A whole second route of the repaired
# placement overflowed by 8 to 24 edges in the rows past the near banks.
# The layout is timed in func mode.
global_route -start_incremental

# The resets' synchronizer reset pins count as logic at a port, so a reset
# that reaches more than a single buffer gets a buffer of its own at the
# pin, here so that the first route stands.
set block [ord::get_db_block]
foreach reset {rst_n rp_rst_n trst_n} {
  set loads [[[$block findBTerm $reset] getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $reset]] \
    -buffer_name input_buffer -net_name input_net
}

# Slew repair keeps 15% of each limit in hand, as placement does. Release
# 2.1 kept 25% on every net, and this stage inserted 141 buffers for it;
# release 2.2 inserted 52, and 4 on the two trees below (run
# engine-area-4). Sign-off read the scan enable
# tree at up to 363 ps against the 320 ps limit at SS, where the flow saw
# no pin over it, so that tree and test_mode's keep 25%. Every mode holds
# scan_en and test_mode by case analysis, so the first repair passes over
# their trees, whose slews sign-off reads all the same (test_mode reached
# 342 ps at the reset bypasses). The second lifts the case analysis and
# may change only the nets of those two trees.
repair_design -slew_margin 15
set tree_nets [buffer_tree_nets {scan_en test_mode}]
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $tree_nets [$net getName]] < 0} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_touch [get_nets $held_nets]
puts "scan enable and test mode tree nets: [llength $tree_nets]"

# Setup repair takes few-cell steps, each kept only where it gains more
# than its cells cost. Its buffering step, which release 2.1 used, inserted
# 313 buffers in a trial where sizing had left one endpoint under the
# repair's aim, and left that endpoint where it was (run engine-area-4). The repair stops where further steps cost more than
# they gain, which may be short of the 25 ps margin: in release 2.2 at
# +21.6 ps, and the routed stage repairs to the margin again.
repair_setup_few_cells 25
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_hold 7
set_dont_use $delay_cells
detailed_placement
check_placement
global_route -end_incremental

# a last setup repair on the new routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_few_cells 25
detailed_placement
check_placement
global_route -end_incremental

global_connect
check_supplies
check_macros
check_constraints

estimate_parasitics -global_routing
write_stage_reports 5_1_grt

save_stage 5_1_grt
