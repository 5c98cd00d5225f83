# Standard-cell power of the engine and its lanes in each window of the workload, at the typical corner

set report $::env(POWER_REPORT)

# libraries and netlists
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(POWER_ENGINE_NETLIST)
read_verilog $::env(POWER_LANE_NETLIST)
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
read_spef $::env(POWER_ENGINE_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}

# A driver without parasitics would switch no wire, so every loaded one
# stops the session.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  error "$bare loaded drivers have no parasitics"
}

# The clocks are defined so that the tree is grouped as a clock network.
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# kind of each cell
set cells [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set kinds [open $report.cells.tsv w]
puts $kinds "instance\tmaster\tkind"
foreach cell $cells {
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind logic
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin clocks] ne ""} {
        set kind clock
      }
    }
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  puts $kinds "[get_full_name $cell]\t[get_property $cell ref_name]\t$kind"
}
close $kinds

# Every driver pin and input takes the activity that the simulation of the
# netlists gave its net, and each load follows its driver. Each window's
# table sets the same pins, so nothing is left over from the window before.
set clock [lindex $::env(POWER_CLOCK) 0]
foreach window $::env(POWER_WINDOWS) {
  set table [open $::env(POWER_ACTIVITY)$window.activity.tsv]
  set missing {}
  set count 0
  while {[gets $table line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]
        || ![string is double -strict [lindex $fields 3]]} {
      error "unreadable activity line: $line"
    }
    lassign $fields kind name activity duty
    if {$kind eq "port"} {
      set object [get_ports -quiet $name]
      set option -input_ports
    } else {
      set object [get_pins -quiet $name]
      set option -pins
    }
    if {[llength $object] != 1} {
      lappend missing $name
      continue
    }
    set_power_activity $option $object -activity $activity -duty $duty -clock $clock
    incr count
  }
  close $table
  if {[llength $missing] > 0} {
    error "[llength $missing] pins of the $window activity are not in the netlists, among them [lrange $missing 0 3]"
  }
  if {$count == 0} {
    error "the $window activity sets no pin"
  }

  report_power -digits 4 > $report.$window.txt
  report_activity_annotation >> $report.$window.txt
  report_power -format json -digits 4 > $report.$window.groups.json
  report_power -instances $cells -format json -digits 4 > $report.$window.instances.json
  puts "$window window: $count pins and ports set"
}
