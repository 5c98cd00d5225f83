# SDF of one level at one corner, from its final netlist and SPEF, for simulation

set design $::env(SDF_DESIGN)

# libraries and netlist
# The engine reads the lane's timing view of the same corner, so its SDF
# holds the top's cells and the wires to the lanes' pins, and nothing inside
# a lane.
foreach lib $::env(SDF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $design

# constraints, for the drivers and loads at the ports
read_sdc $::env(SDF_SDC)

# parasitics
read_spef $::env(SDF_SPEF)

# A loaded driver without parasitics would get the delay of a free wire, so
# it stops the session. Drivers with no load have nothing in the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] loaded drivers have no parasitics, among them [lrange $bare 0 4]"
}

# delays
set_propagated_clock [all_clocks]
set sdf $::env(SDF_OUT)
write_sdf -digits 4 -no_timestamp $sdf.all

# The writer also times the lane instances from their view, which the
# simulator must not apply on top of the lane's own SDF, so those cells are
# dropped.
#
# A scan flop's pin has an unconditional setup and hold besides the ones
# under its conditions, and the simulator's model would apply it also where
# the pin is ignored (D with SE high, which the register port's data reaches
# at any phase in shift). The conditions together cover every state in which
# the pin is read, so the unconditional check is dropped where they exist.
proc conditional_pins {block} {
  set pins {}
  foreach line $block {
    if {[regexp {^\s*\((SETUP|HOLD) \(COND \S+ \((posedge|negedge) (\S+)\)\)} $line -> check edge pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The first stage of each synchronizer takes its input at any phase of its
# clock by design, which the constraints leave untimed, so its checks on that
# input are dropped to keep the model from driving it unknown. These are the
# raw reset into every stage of a reset synchronizer and D of a two-flop
# synchronizer's first stage.
set asynchronous {{*stages_q* RESETN} {*stage1_q* D}}
proc asynchronous_pin {instance line} {
  foreach entry $::asynchronous {
    lassign $entry pattern pin
    if {[string match $pattern $instance]
        && [regexp "^\\s*\\((SETUP|HOLD|RECOVERY|REMOVAL) (\\(COND \\S+ )?\\((posedge|negedge) $pin\\)" $line]} {
      return 1
    }
  }
  return 0
}
set synchronized 0

set drop {}
if {[info exists ::env(SDF_DROP_CELLS)]} {
  set drop $::env(SDF_DROP_CELLS)
}
set in [open $sdf.all]
set out [open $sdf w]
set kept 0
set dropped 0
set unconditional 0
set block {}
while {[gets $in line] >= 0} {
  if {$block eq "" && $line ne " (CELL"} {
    puts $out $line
    continue
  }
  lappend block $line
  if {$line ne " )"} {
    continue
  }
  if {[regexp {\(CELLTYPE "([^"]+)"\)} [lindex $block 1] -> type] && $type in $drop} {
    incr dropped
  } else {
    set pins [conditional_pins $block]
    set instance ""
    regexp {\(INSTANCE ([^)]*)\)} [lindex $block 2] -> instance
    foreach line $block {
      if {[regexp {^\s*\((SETUP|HOLD) \((posedge|negedge) (\S+)\) } $line -> check edge pin] && $pin in $pins} {
        incr unconditional
        continue
      }
      if {[asynchronous_pin $instance $line]} {
        incr synchronized
        continue
      }
      puts $out $line
    }
    incr kept
  }
  set block {}
}
close $in
close $out
file delete $sdf.all
if {$block ne ""} {
  error "$sdf: a cell entry is not closed"
}
puts "sdf: wrote $sdf for $design, $kept cells, $dropped dropped ($drop), $unconditional unconditional checks and $synchronized synchronizer checks dropped"

# wires into the lanes
# The simulator takes no INTERCONNECT that ends on a port of a module
# instance, so each top wire into a lane pin is joined to the lane's own
# wires from that port, and the joined wire runs to the lane's loads. The
# lane's SDF for use inside the engine then leaves out its input wires.
proc add_triples {first second} {
  set sum {}
  foreach a [split [string trim $first ()] :] b [split [string trim $second ()] :] {
    if {$a eq "" || $b eq ""} {
      lappend sum ""
    } else {
      lappend sum [format %.4f [expr {$a + $b}]]
    }
  }
  return "([join $sum :])"
}

if {[info exists ::env(SDF_LANE_SDF)]} {
  set wire_pattern {^(\s*)\(INTERCONNECT (\S+) (\S+) (\([^()]*\)) (\([^()]*\))\)$}
  set lane_wires [dict create]
  set in [open $::env(SDF_LANE_SDF)]
  set out [open $::env(SDF_LANE_INNER) w]
  while {[gets $in line] >= 0} {
    if {[regexp $wire_pattern $line -> indent from to rise fall] && ![string match */* $from]} {
      dict lappend lane_wires $from [list $to $rise $fall]
      continue
    }
    puts $out $line
  }
  close $in
  close $out

  set joined 0
  set unused 0
  set in [open $sdf]
  set out [open $sdf.joined w]
  while {[gets $in line] >= 0} {
    if {[regexp $wire_pattern $line -> indent from to rise fall]
        && [regexp {^(u_lane[0-9])/([^/]+)$} $to -> lane port]} {
      if {![dict exists $lane_wires $port]} {
        incr unused
        continue
      }
      foreach wire [dict get $lane_wires $port] {
        lassign $wire load lane_rise lane_fall
        puts $out "${indent}(INTERCONNECT $from $lane/$load [add_triples $rise $lane_rise] [add_triples $fall $lane_fall])"
        incr joined
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $sdf.joined $sdf
  puts "sdf: $joined wires joined into the lanes, $unused lane pins without a load, lane inputs left out of $::env(SDF_LANE_INNER)"
}
