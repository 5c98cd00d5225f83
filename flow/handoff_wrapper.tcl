# One level's Liberty view in one mode at one corner, timed alone in a wrapper on the layout's port budgets

set design $::env(DESIGN_NAME)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

# The kit's cells are read for the drivers that the budgets name.
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${design}_wrapper
read_sdc $::env(HANDOFF_BUDGETS)

# The view's arcs and checks already carry the block's derates, so the
# design-wide ones of the budgets apply to the drivers alone.
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0 [get_cells u_block]
  set_timing_derate $side -cell_check 1.0 [get_cells u_block]
}

# every port of the netlist is a pin of the view
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_pins -quiet u_block/$name] eq ""} {
    fault "port $name has no pin in the view"
  }
}

# every pin but the clocks and the held inputs has an arc
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "[llength $cells] cells named $design in the view and the kit"
}
set arcs {}
foreach set [[lindex $cells 0] timing_arc_sets] {
  foreach end [list [$set from] [$set to]] {
    if {$end ne "NULL"} {
      dict set arcs [get_name $end] 1
    }
  }
}
set file [open $::env(HANDOFF_PORTS)]
set budgeted [read $file]
close $file
set held {}
foreach {kind name} $budgeted {
  if {$kind eq "case"} {
    lappend held $name
  }
}
set clocks [lmap clock [all_clocks] {get_property $clock name}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $held && $name ni $clocks && ![dict exists $arcs $name]} {
    fault "pin $name has no timing arc"
  }
}

source flow/handoff_port_slack.tcl
set out [open $::env(HANDOFF_REPORT).new w]
puts $out "# $design view [file tail $::env(HANDOFF_LIB)], slack in ps"
write_port_slack $::env(HANDOFF_PORTS) $out
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(HANDOFF_REPORT).rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(HANDOFF_REPORT).rpt
if {[llength $faults] > 0} {
  error "[llength $faults] faults in [file tail $::env(HANDOFF_LIB)], the first: [lindex $faults 0]"
}
file rename -force $::env(HANDOFF_REPORT).new $::env(HANDOFF_REPORT)
