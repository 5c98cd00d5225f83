# Abstract and timing view of a placed block, one corner a session
# The constraints are read without drivers (NTT_VIEWS=1), since the view
# would count the clock driver's delay into every arc.

source flow/load.tcl

estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
}
