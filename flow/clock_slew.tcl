# Clock-path slew of one level, at one corner in one mode

set level $::env(CLOCK_SLEW_LEVEL)
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(NTT_MODE)
set report $::env(CLOCK_SLEW_REPORT)

# libraries and netlists
foreach lib $::env(CLOCK_SLEW_LIB_FILES) {
  read_liberty $lib
}
set standard_cells [lmap cell [get_lib_cells */*] {get_name $cell}]
foreach lib $::env(CLOCK_SLEW_MACRO_LIB_FILES) {
  read_liberty $lib
}
set macro_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_name $cell] ni $standard_cells} {
    dict set macro_cells [get_name $cell] 1
  }
}
foreach netlist $::env(CLOCK_SLEW_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# parasitics, the lane's once for each of its instances in the engine
read_spef $::env(CLOCK_SLEW_SPEF)
set lanes {}
if {$level eq "ntt_engine"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "ntt_lane"} {
      lappend lanes [get_full_name $cell]
    }
  }
  set lanes [lsort $lanes]
  if {[llength $lanes] != 4} {
    error "found [llength $lanes] instances of ntt_lane, not 4"
  }
  foreach lane $lanes {
    read_spef -path $lane $::env(CLOCK_SLEW_LANE_SPEF)
  }
}

# A loaded driver without parasitics would give its loads the slew of a
# free wire, so it stops the session.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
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

# Port budgets move no slew, so the constraints are read as before the
# tree, which spares the session the mean clock arrival.
set ::clock_tree_built 0
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# Limits are taken from the constraints as the timer holds them, written
# back out, so that every form of set_max_transition is read alike.
write_sdc $report.sdc
set limits {}
set sdc [open $report.sdc]
foreach line [split [read $sdc] \n] {
  if {![string match set_max_transition* $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s+(.*?)\s*\[(get_clocks|get_ports|current_design|get_cells|get_pins)\s*(.*)\]\s*$} \
      $line -> options kind objects]} {
    error "can't read the limit in: $line"
  }
  if {$kind ne "get_clocks"} {
    continue
  }
  set value ""
  set paths {}
  set edges {}
  foreach word $options {
    switch -- $word {
      -clock_path { lappend paths clock }
      -data_path { lappend paths data }
      -rise { lappend edges rise }
      -fall { lappend edges fall }
      default {
        if {![string is double -strict $word] || $value ne ""} {
          error "can't read the limit in: $line"
        }
        set value $word
      }
    }
  }
  if {$value eq ""} {
    error "can't read the limit in: $line"
  }
  if {[llength $paths] > 0 && "clock" ni $paths} {
    continue
  }
  if {[llength $edges] == 0} {
    set edges {rise fall}
  }
  foreach clock [get_clocks [string trim $objects "{}"]] {
    foreach edge $edges {
      set name [get_name $clock]
      if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
        dict set limits $name $edge $value
      }
    }
  }
}
close $sdc
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    if {![dict exists $limits [get_name $clock] $edge]} {
      error "clock [get_name $clock] has no clock-path transition limit for a $edge in $mode"
    }
  }
}

# Every pin to which the timer propagates a clock in this mode: the clock
# ports, the inputs and outputs of the tree's buffers, inverters, gates and
# muxes, and the register, latch and macro clock pins.
set network {}
set source_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set network [get_full_name $source] $source
    dict lappend source_clocks [get_full_name $source] [get_name $clock]
  }
}
foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0"] {
  if {[get_property $pin clocks] ne ""} {
    dict set network [get_full_name $pin] $pin
  }
}
if {[llength $network] == 0} {
  error "no pin carries a clock in $mode"
}

# Every register, latch and macro clock pin must be among them. Spare
# flops have their clock pins tied low, so they are on no clock network.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_[^/]*/[^/]+$} $name]} {
    continue
  }
  dict set sinks $name register
}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macro_cells [get_property $cell ref_name]]} {
    dict set sinks [get_full_name $pin] macro
  }
}

# slew of every pin, the worse edge against its own limit
set counts [dict create port 0 tree 0 register 0 macro 0]
set readings {}
set unread {}
dict for {name object} $network {
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    lappend unread $name
    continue
  }
  set clocks [lmap clock [get_property $object clocks] {get_name $clock}]
  if {[dict exists $source_clocks $name]} {
    lappend clocks {*}[dict get $source_clocks $name]
  }
  set clocks [lsort -unique $clocks]
  set worst {}
  foreach edge {rise fall} slew [list $rise $fall] {
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks {dict get $limits $clock $edge}]]
    set margin [expr {$limit - $slew}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $slew $limit $edge]
    }
  }
  if {[get_property $object is_port]} {
    set role port
  } elseif {[dict exists $sinks $name]} {
    set role [dict get $sinks $name]
    dict unset sinks $name
  } else {
    set role tree
  }
  dict incr counts $role
  lappend readings [list $name $role [join $clocks ,] {*}$worst]
}
if {[llength $unread] > 0} {
  error "[llength $unread] clock pins have no slew, among them [lrange $unread 0 4]"
}
if {[dict size $sinks] > 0} {
  error "[dict size $sinks] register and macro clock pins carry no clock in $mode, among them [lrange [dict keys $sinks] 0 4]"
}

# worst first
set readings [lsort -real -index 3 $readings]
set over {}
foreach reading $readings {
  if {[lindex $reading 3] < 0} {
    lappend over $reading
  }
}
lassign [lindex $readings 0] worst_pin - - - worst_slew worst_limit

set file [open $report.rpt w]
puts $file "Clock-path slew of $level at $corner in $mode mode"
puts $file "netlists [join $::env(CLOCK_SLEW_NETLISTS) {, }], constraints $::env(CLOCK_SLEW_SDC)"
puts $file "parasitics $::env(CLOCK_SLEW_SPEF)[expr {$level eq "ntt_engine" ? ", lane $::env(CLOCK_SLEW_LANE_SPEF) for [join $lanes {, }]" : ""}]"
foreach clock [lsort [dict keys $limits]] {
  if {[llength [get_clocks -quiet $clock]] > 0} {
    puts $file [format "%-8s limit %.1f ps rise, %.1f ps fall" $clock \
      [dict get $limits $clock rise] [dict get $limits $clock fall]]
  }
}
puts $file [format "pins %d: %d ports, %d tree cell pins, %d register and latch clock pins, %d macro clock pins" \
  [llength $readings] [dict get $counts port] [dict get $counts tree] [dict get $counts register] [dict get $counts macro]]

# worst pin of each clock
set clock_pins {}
set clock_worst {}
foreach reading $readings {
  foreach clock [split [lindex $reading 2] ,] {
    dict incr clock_pins $clock
    if {![dict exists $clock_worst $clock]} {
      dict set clock_worst $clock $reading
    }
  }
}
foreach clock [lsort [dict keys $clock_worst]] {
  lassign [dict get $clock_worst $clock] name - - - slew limit edge
  puts $file [format "%-8s %d pins, worst %.2f ps %s at %s" $clock [dict get $clock_pins $clock] $slew $edge $name]
}
puts $file "\n[llength $over] pins over the limit"
foreach reading $over {
  lassign $reading name role clocks margin slew limit edge
  puts $file [format "over  %-60s %-8s %-10s %7.2f ps %s, limit %.1f ps" $name $role $clocks $slew $edge $limit]
}
puts $file "\nworst pins within the limit"
foreach reading [lrange $readings [llength $over] [expr {[llength $over] + 9}]] {
  lassign $reading name role clocks margin slew limit edge
  puts $file [format "      %-60s %-8s %-10s %7.2f ps %s, limit %.1f ps" $name $role $clocks $slew $edge $limit]
}
close $file

set line [format "%s %s %s pins %d ports %d tree %d registers %d macros %d worst %.2f limit %.1f pin %s over %d" \
  $level $corner $mode [llength $readings] [dict get $counts port] [dict get $counts tree] [dict get $counts register] \
  [dict get $counts macro] $worst_slew $worst_limit $worst_pin [llength $over]]
set file [open $report.txt w]
puts $file $line
close $file
puts $line
