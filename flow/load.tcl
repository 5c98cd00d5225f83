# Kit, design and constraints of one stage

source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[info exists ::env(STAGE_NETLIST)]} {
  read_verilog $::env(STAGE_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_DB)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Placement estimates take the resistance of the routed mix of layers. The
# platform's value is about M3's, but nets of 20 um and more route mostly on
# M4 to M6, at 0.020 per um in release 1.2's routed lane and top, so the
# platform's value buffered long nets for slew that routing never saw.
set_wire_rc -signal -resistance 0.020 -capacitance 0.174
set_dont_use $::env(DONT_USE_CELLS)

source flow/checks.tcl
