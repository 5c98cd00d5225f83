# Kit, design and constraints of a stage that times several corners

source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# slow and fast for repair, typical for the clock slew limit
set corners {}
foreach corner {slow fast typical} {
  set name [string toupper $corner]_LIB_FILES
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend corners $corner
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_DB)

# Port budgets count from the mean arrival of the built tree.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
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

# The platform's clock wire estimate is about M2's; the tree runs on M5.
set_wire_rc -clock -layer M5

source flow/checks.tcl
