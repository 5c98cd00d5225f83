# Abstract and timing view of the routed block, one corner a session
# The constraints are read without drivers (NTT_VIEWS=1), since the view
# would count the clock driver's delay into every arc, and with the tree
# built, so that the arcs carry its insertion delay.

set ::clock_tree_built 1
source flow/load.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(VIEW_CORNER)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
}
