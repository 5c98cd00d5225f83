# Synthesis of one level, driven by the variables that flow.mk exports

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries: slow corner, first file sets the units, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $env(SYNTH_RC)

# registers keep their names and polarity for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
link_design

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# hand-placed clock gates stay, also those that are always open, and so do
# the reset wrappers' test bypass cells
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates held"
set bypasses [get_cells -hierarchical -quiet -filter "ref_name =~ AO21*"]
if {[llength $bypasses] > 0} {
  set_dont_touch $bypasses
}
puts "synth: [llength $bypasses] instantiated reset bypass cells held"

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
