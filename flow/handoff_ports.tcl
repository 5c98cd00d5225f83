# Port paths of one level's routed netlist with parasitics, in one mode at one corner

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# clock gates held open
# Where the mode holds an enable of a clock gate at 1 (scan_en and
# test_mode in shift), OpenSTA drops the gate's rising clock arc by that
# constant, and every register behind it loses its rising edge, the
# reference register of shift mode among them. The enable is set to an
# unknown value instead. The gate passes the clock either way, and the
# layout tool's view times it the same.
set opened {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~ICG*" *] -filter "direction==input"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend opened $pin
  }
}
if {[llength $opened] > 0} {
  set_logic_dc $opened
  puts "clock gate enables held at 1, set unknown: [llength $opened]"
}

source flow/handoff_port_slack.tcl

set out [open $::env(HANDOFF_REPORT).new w]
puts $out "# $::env(DESIGN_NAME) layout, $::env(NTT_MODE) mode, $::env(HANDOFF_CORNER) corner, slack in ps"
write_port_slack $::env(HANDOFF_PORTS) $out

# clock arrival at each reference register, for the budgets of the view
set file [open $::env(HANDOFF_REFERENCES)]
set references [read $file]
close $file
foreach {name pin} $references {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $name] $text -> early late]} {
    error "no rising arrival of $name at $pin: $text"
  }
  puts $out "reference $name $early $late"
}
close $out
file rename -force $::env(HANDOFF_REPORT).new $::env(HANDOFF_REPORT)
