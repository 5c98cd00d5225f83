# Repair, detailed placement and timing repair on the placed netlist

source flow/load.tcl
source flow/save.tcl

estimate_parasitics -placement
repair_design
detailed_placement

# exchange output drivers
# The lane's constraints load every output with 10 fF, but the exchange
# outputs run up to about 130 um of the top's spine to the crossbar's
# registers, 25 fF in release 1.2's top, and the INVx1 and BUFx2 that drive
# them left the top a slew repair on 455 of the 1,024 nets. Their drivers
# are sized up here and kept at that size.
set block [ord::get_db_block]
set sized {}
foreach bterm [$block getBTerms] {
  if {![string match xo_data* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INVx[12]_(.*)$} $master -> kind]} {
      set larger INVx3_$kind
    } elseif {[regexp {^BUFx[23]_(.*)$} $master -> kind]} {
      set larger BUFx4_$kind
    } else {
      continue
    }
    replace_cell [$inst getName] $larger
    lappend sized [$inst getName]
  }
}
if {[llength $sized]} {
  set_dont_touch [get_cells $sized]
}
puts "exchange output drivers sized up: [llength $sized]"

# Setup is repaired to 0 ps on ideal clocks, and no further. The tree stage
# repairs to its margin on the real arrivals, and a repair that aimed past 0
# here put 800 buffers into the top for one endpoint 12 ps short.
estimate_parasitics -placement
repair_timing -setup -setup_margin -1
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
