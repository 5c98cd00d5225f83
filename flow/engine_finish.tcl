# Engine fill, final checks, netlist and the final database

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl
source flow/engine_clock.tcl

set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/6_final

# fill, without decap cells, whose M1 can meet routed wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_supplies
check_macros

set faults [wiring_faults]
if {$faults > 0} {
  error "$faults wiring faults after fill"
}
detailed_route -check_only -output_drc $reports.drc.rpt
puts "router markers after fill: [count_markers $reports.drc.rpt]"

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
check_constraints

# every clock pin within 60 ps of edge at the typical corner
set slow_pins [write_engine_clock_report $reports.clock.txt]
if {$slow_pins > 0} {
  error "clock report: $slow_pins clock pins have edges over 60 ps at the typical corner"
}
write_stage_reports 6_final

# netlist without the physical cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]
      || [string match FILLER* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(RESULTS_DIR)/6_final.v

save_stage 6_final
