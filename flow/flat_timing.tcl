# Flat timing of the engine and its lanes, at one corner in one mode

set corner $::env(FLAT_CORNER)
set mode $::env(NTT_MODE)
set report $::env(FLAT_REPORT)

# libraries and netlists
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design ntt_engine

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "ntt_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  error "found [llength $lanes] instances of ntt_lane, not 4"
}

# parasitics
read_spef $::env(FLAT_ENGINE_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# A driver without parasitics would be timed as if its wire were free, so a
# loaded one stops the session. Drivers without a load (unused adder
# carries, spare tie cells) have none in the extraction and are passed over.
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

# port reference, from the top's own registers
proc top_reference {clock} {
  set_propagated_clock [all_clocks]
  set name [get_full_name [get_clocks $clock]]
  set head "($name ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[lindex [split [get_full_name $cell] /] 0] in $::lanes || [get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {get_property $out is_clock}]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals $pin [expr {($early + $late) / 2}]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no register of the top has an arrival of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lmap {pin time} $arrivals {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label nearest
  dict set ::references $name [list $label $mean [dict size $arrivals]]
  return [list -clock $name -reference_pin $nearest]
}

# The constraints count port budgets from at_mean_arrival, whose mean would
# here take in the lanes' registers too. The engine's own layout and
# sign-off see each lane as a timing view and count from the top's
# registers alone, so the helper's proc is replaced by top_reference as
# soon as the constraints source it.
proc use_top_reference {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {top_reference $clock}
  }
}
set references {}
set ::clock_tree_built 1
trace add execution source leave use_top_reference
read_sdc $::env(FLAT_SDC)
trace remove execution source leave use_top_reference
set_propagated_clock [all_clocks]
if {[dict size $references] == 0} {
  error "the constraints set no port budget from the top's registers"
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# whole design
set scene [lindex [sta::scenes] 0]
set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]

# unconstrained endpoints
with_output_to_variable untimed {check_setup -verbose -unconstrained_endpoints}
set untimed_pins [lmap line [lrange [split [string trim $untimed] \n] 1 end] {string trim $line}]
if {[string trim $untimed] eq ""} {
  set unconstrained 0
} elseif {![regexp {(\d+) unconstrained endpoints?} $untimed -> unconstrained]
    || $unconstrained != [llength $untimed_pins]} {
  error "can't read the unconstrained endpoints from: $untimed"
}

# The constraints cut clk from the lanes' scan inputs in func and mbist.
# Each scan input feeds only the scan data pin of its chain's first
# register, so where a clk lockup latch drives it that pin has no timed
# path left. In the engine's own runs the cut ends at the scan input of the
# lane's timing view, which is left untimed in the same way. Which inputs
# these are follows the stitching, so they are found from the latches.
proc clock_root {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [get_full_name $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} {
      return ""
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input && (name == A || name == CLK)"] 0]
  }
  return ""
}

# the cell that drives a pin, past repair buffers
proc scan_driver {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

set cut_heads {}
set cut_clock $::env(FLAT_CUT_CLOCK)
foreach lane $lanes {
  if {$cut_clock eq ""} {
    break
  }
  foreach pin [get_pins $lane/scan_in*] {
    set latch [scan_driver $pin]
    if {$latch eq "" || ![string match DLL* [get_property $latch ref_name]]} {
      error "[get_full_name $pin] is not driven by a lockup latch"
    }
    set latch_clock [get_pins "[get_full_name $latch]/CLK"]
    if {[clock_root $latch_clock] ne $cut_clock} {
      continue
    }
    set ends [get_fanout -from $pin -endpoints_only -flat]
    if {[llength $ends] != 1} {
      error "[get_full_name $pin] should feed exactly one register, not [llength $ends]"
    }
    dict set cut_heads [get_full_name [lindex $ends 0]] [get_full_name $pin]
  }
}
set cut_inputs [dict size $cut_heads]
set cut_untimed 0
foreach pin $untimed_pins {
  if {[dict exists $cut_heads $pin]} {
    incr cut_untimed
  }
}

set sides {min}
if {$corner eq "slow"} {
  set sides {max min}
}

set file [open $report.rpt w]
puts $file "Flat timing at the $corner corner in $mode mode"
puts $file "engine parasitics $::env(FLAT_ENGINE_SPEF)"
puts $file "lane parasitics $::env(FLAT_LANE_SPEF), for [join $lanes {, }]"
dict for {clock reference} $references {
  lassign $reference pin mean count
  puts $file [format "%s port budgets count from %s, nearest the mean arrival of %.1f ps over the top's %d registers" \
    $clock $pin $mean $count]
}
puts $file [format "\nsetup %+.1f ps, tns %.1f ps, hold %+.1f ps, unconstrained endpoints %d, %d of them behind a cut scan input" \
  $setup $tns $hold $unconstrained $cut_untimed]
foreach pin $untimed_pins {
  if {[dict exists $cut_heads $pin]} {
    puts $file "  $pin, behind [dict get $cut_heads $pin]"
  } else {
    puts $file "  $pin"
  }
}
dict for {pin name} $cut_heads {
  if {$pin ni $untimed_pins} {
    puts $file "  $pin, behind $name, is timed"
  }
}
puts $file "\nworst paths of the design"
close $file
foreach side $sides {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 1 >> $report.rpt
}

# registers by level, and the ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set top_registers {}
set lane_cells {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_lane[0-3])/} [get_full_name $cell] -> lane]} {
    dict lappend lane_cells $lane $cell
  } else {
    lappend top_registers $cell
  }
}
set all_lane_cells [concat {*}[dict values $lane_cells]]

# path classes, each a name and one or more sets of path options
set classes [list top-lane [list [list -from $top_registers -to $all_lane_cells]] \
  lane-top [list [list -from $all_lane_cells -to $top_registers]] \
  in-top [list [list -from $top_registers -to $top_registers]]]
foreach lane $lanes {
  set others [concat {*}[dict values [dict remove $lane_cells $lane]]]
  lappend classes $lane-other [list [list -from [dict get $lane_cells $lane] -to $others]]
}
foreach lane $lanes {
  set own [dict get $lane_cells $lane]
  lappend classes in-$lane [list [list -from $own -to $own]]
}
lappend classes ports [list [list -from $inputs] [list -to $outputs]]

# least of a list of slacks, where none stands for no path
proc least {slacks} {
  set known [lsearch -all -inline -not -exact $slacks none]
  if {[llength $known] == 0} {
    return none
  }
  return [tcl::mathfunc::min {*}$known]
}

proc slack_text {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %+.1f $slack]
}

# worst of each class, with its paths
set figures {}
foreach {name selections} $classes {
  foreach side $sides {
    set slacks {}
    foreach options $selections {
      foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack] {
        lappend slacks [get_property $end slack]
      }
    }
    set worst [least $slacks]
    dict set figures $name $side $worst

    set file [open $report.rpt a]
    puts $file "\n$name [dict get {max setup min hold} $side], worst [slack_text $worst]"
    close $file
    foreach options $selections {
      report_checks {*}$options -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 1 >> $report.rpt
    }
  }
}

# summary line, the four lanes taken together
set line [format "%-4s %-5s setup %+.1f tns %.1f hold %+.1f unconstrained %d cut-scan %d cut-inputs %d" \
  $corner $mode $setup $tns $hold $unconstrained $cut_untimed $cut_inputs]
set register_classes [concat top-lane lane-top in-top [lmap lane $lanes {string cat $lane -other}] \
  [lmap lane $lanes {string cat in- $lane}]]
set groups [list registers $register_classes top-lane top-lane lane-top lane-top in-top in-top \
  lane-lane [lmap lane $lanes {string cat $lane -other}] in-lane [lmap lane $lanes {string cat in- $lane}] \
  ports ports]
foreach {label names} $groups {
  set worsts [lmap side $sides {slack_text [least [lmap name $names {dict get $figures $name $side}]]}]
  append line " $label [join $worsts /]"
}
append line [expr {$corner eq "slow" ? " (ps, setup/hold)" : " (ps, hold)"}]

set file [open $report.txt w]
puts $file $line
close $file
puts $line
