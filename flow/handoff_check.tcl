# Read-back of one level's abstract, Liberty views and netlist with supplies

source flow/checks.tcl

set design $::env(DESIGN_NAME)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

# kit and the macros inside the level
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# netlist with supplies
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
check_supplies
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set instances [llength [$block getInsts]]

# abstract
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) has no macro $design"
}
if {![$master isBlock]} {
  fault "$design is not a block in its abstract"
}

set file [open $::env(HANDOFF_OUTLINE)]
lassign [read $file] x1 y1 x2 y2
close $file
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {abs($width - ($x2 - $x1)) > 0.001 || abs($height - ($y2 - $y1)) > 0.001} {
  fault "abstract is $width x $height um, the layout [expr {$x2 - $x1}] x [expr {$y2 - $y1}] um"
}

# Shapes may reach past the outline where the layout's own metal does;
# they are counted and named, and the GDS shows the same.
proc shape_layers {boxes counts_name outside_name} {
  upvar $counts_name counts $outside_name outside
  set layers {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    lappend layers $layer
    dict incr counts $layer
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$::master getWidth] || [$box yMax] > [$::master getHeight]} {
      dict incr outside $layer
    }
  }
  return [lsort -unique $layers]
}

set signal_layers {}
set supply {}
set outside {}
set pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set counts {}
  set layers [shape_layers $boxes counts outside]
  if {[llength $layers] == 0} {
    fault "pin $name has no shapes"
  }
  if {$type in {POWER GROUND}} {
    dict set supply $name [list $type $counts]
    if {$layers ne [lsort $::env(HANDOFF_SUPPLY_LAYERS)]} {
      fault "supply pin $name is on [join $layers {, }], not [join $::env(HANDOFF_SUPPLY_LAYERS) {, }]"
    }
    continue
  }
  dict set pins $name [$mterm getIoType]
  lappend signal_layers {*}$layers
}

foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    fault "no supply pin $name"
  } elseif {[lindex [dict get $supply $name] 0] ne $type} {
    fault "supply pin $name is [lindex [dict get $supply $name] 0], not $type"
  }
  if {![dict exists $ports $name]} {
    fault "the netlist with supplies has no port $name"
  }
}

dict for {name direction} $ports {
  if {$name in {VDD VSS}} {
    continue
  }
  if {![dict exists $pins $name]} {
    fault "port $name of the netlist has no pin in the abstract"
  } elseif {[dict get $pins $name] ne $direction} {
    fault "pin $name is [dict get $pins $name] in the abstract, $direction in the netlist"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    fault "pin $name of the abstract is no port of the netlist"
  }
}

set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer $::env(HANDOFF_OBS_LAYERS) {
  if {![dict exists $obstructed $layer]} {
    fault "no obstruction on $layer"
  }
}

# Liberty, each mode and corner in its own library, with the constraints' clocks
set file [open $::env(HANDOFF_SDC)]
set matches [regexp -all -inline -line {^create_clock .*\[get_ports \{?([^\s\}\]]+)} [read $file]]
close $file
set clock_ports [lsort -unique [lmap {line name} $matches {set name}]]
if {[llength $clock_ports] == 0} {
  error "$::env(HANDOFF_SDC) creates no clock on a port"
}
set conditions {slow {0.63 100} fast {0.77 0} typical {0.70 25}}
set views {}
foreach lib $::env(HANDOFF_LIBS) {
  if {![regexp {\.(\w+)\.(\w+)\.lib$} $lib -> mode corner]} {
    error "$lib names no mode and corner"
  }
  set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  set view_name "$mode $corner"
  lappend views $view_name
  read_liberty $lib
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fault "$lib has no cell $design in library $library"
    continue
  }

  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> temperature]} {
    fault "$lib names no voltage or temperature"
  } elseif {![dict exists $conditions $corner] || abs($voltage - [lindex [dict get $conditions $corner] 0]) > 1e-3
      || abs($temperature - [lindex [dict get $conditions $corner] 1]) > 1e-3} {
    fault "$lib is at $voltage V, $temperature C"
  }

  set lib_pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    set name [get_name $pin]
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    dict set lib_pins $name [sta::liberty_port_direction $pin]
  }
  dict for {name direction} $ports {
    if {$name in {VDD VSS}} {
      continue
    }
    if {![dict exists $lib_pins $name]} {
      fault "port $name of the netlist has no pin in $view_name"
    } elseif {[string tolower $direction] ne [dict get $lib_pins $name]} {
      fault "pin $name is [dict get $lib_pins $name] in $view_name, [string tolower $direction] in the netlist"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $ports $name]} {
      fault "pin $name in $view_name is no port of the netlist"
    }
  }

  # every clock pin gives the tree's insertion delay, early and late
  set clocks {}
  set starts [lmap span [regexp -all -indices -inline {\n    pin\("[^"]+"\)} $text] {lindex $span 0}]
  lappend starts [string length $text]
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set body [string range $text $start $end]
    if {![regexp {pin\("([^"]+)"\)} $body -> name] || ![regexp {\n      clock : true;} $body]} {
      continue
    }
    lappend clocks $name
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $type;" $body]} {
        fault "clock pin $name has no $type in $view_name"
      }
    }
  }
  foreach name $clock_ports {
    if {$name ni $clocks} {
      fault "$name is no clock pin in $view_name"
    }
  }
}

set lines {}
lappend lines [format "%s abstract: %.3f x %.3f um as in the database, %d signal pins on %s, obstructions on %s" $design $width $height \
  [dict size $pins] [join [lsort -unique $signal_layers] {, }] [join [lsort [dict keys $obstructed]] {, }]]
dict for {name value} $supply {
  set straps [lmap {layer count} [lindex $value 1] {string cat "$count on $layer"}]
  lappend lines "$design abstract: $name [string tolower [lindex $value 0]] pin, [join $straps {, }]"
}
if {[dict size $outside] > 0} {
  lappend lines "$design abstract: shapes past the outline, [join [lmap {layer count} $outside {string cat "$count on $layer"}] {, }]"
}
lappend lines "$design liberty: [join $views {, }], [dict size $pins] signal pins each, clock pins [join $clock_ports {, }] with insertion delay"
lappend lines "$design netlist with supplies: $instances instances, every supply pin connected"

if {[llength $faults] > 0} {
  error "[llength $faults] faults in the views of $design, the first: [lindex $faults 0]"
}
set file [open $::env(HANDOFF_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
