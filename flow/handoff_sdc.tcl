# Constraints of one level in one mode, as the timer holds them on the routed layout

source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The port budgets are placed after the tree's mean arrival, on extracted
# wires, and the timer writes them out as numbers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/checks.tcl
check_constraints

write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).$::env(NTT_MODE).sdc
