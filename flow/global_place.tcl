# Global placement, timing-driven, with the scan chains stitched between a
# first pass and an incremental one

source flow/load.tcl
source flow/save.tcl

set density 0.60
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}

# A level may fix some registers beside their pins first, for good.
if {[info exists ::env(PORT_REGISTERS_TCL)]} {
  source $::env(PORT_REGISTERS_TCL)
}

global_placement -timing_driven -keep_resize_below_overflow 0 -density $density
source flow/scan_stitch.tcl
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $density

# Once the chains are stitched, repair may no longer size or move them.
if {[info exists ::port_registers]} {
  foreach inst $::port_registers {
    $inst setDoNotTouch 1
  }
}

global_connect
check_supplies
check_macros
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_gplace
