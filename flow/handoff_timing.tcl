# Read-back of one level's netlist, parasitics and constraints in one mode, at the slow corner

set design $::env(DESIGN_NAME)
set mode $::env(NTT_MODE)

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# A loaded driver without parasitics means the SPEF and the netlist have
# parted. Drivers without a load are not extracted and are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  error "$bare loaded drivers of $design have no parasitics in $::env(HANDOFF_SPEF)"
}

# Unconstrained endpoints are counted, not judged. In shift this timer
# passes no edge through a clock gate whose test enable is held at 1, so the
# registers behind the gates go untimed here, where the sign-off times them.
with_output_to_variable untimed {check_setup -verbose -unconstrained_endpoints}
if {[string trim $untimed] eq ""} {
  set unconstrained 0
} elseif {![regexp {(\d+) unconstrained endpoints?} $untimed -> unconstrained]} {
  error "can't read the count of unconstrained endpoints from: $untimed"
}

set line [format "%s %-5s slow: %d instances, parasitics on every loaded net, setup %+.1f ps, hold %+.1f ps, %d unconstrained endpoints" \
  $design $mode [llength [get_cells *]] [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
  $unconstrained]
set file [open $::env(HANDOFF_REPORT) w]
puts $file $line
close $file
puts $line
