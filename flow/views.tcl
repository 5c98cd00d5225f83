# Abstract and timing view of the block, one corner a session
# The constraints are read without drivers (NTT_VIEWS=1), since the view
# would count the clock driver's delay into every arc, and with the tree
# built, so that the arcs carry its insertion delay.

set ::clock_tree_built 1
source flow/load.tcl
source flow/view_model.tcl

# A placed database has no wires yet, so its views take parasitics estimated
# from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
write_view $::env(DESIGN_NAME)_$corner $view.$corner $view.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
}
