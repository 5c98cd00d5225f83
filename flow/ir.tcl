# Static IR drop of one level's supply nets, for each analysis of a list of sources and instance powers

set results $::env(IR_RESULTS)

foreach lib $::env(IR_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]

# wire resistance
# The kit gives M8 and M9 none, so they take M7's 0.4 ohm a square (at
# their 40 nm minimum width), a little above the extraction rules' figures.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set volts $::env(IR_VOLTS)
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Every instance gets a power, zero where the table has none, so that the
# solver estimates none of its own.
proc load_powers {block path} {
  set table [open $path]
  gets $table
  set watts [dict create]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name power
    if {![string is double -strict $power] || $power < 0} {
      error "unreadable power line in $path: $line"
    }
    dict set watts $name $power
  }
  close $table
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0
    if {[dict exists $watts $name]} {
      set power [dict get $watts $name]
      incr found
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  if {$found != [dict size $watts]} {
    error "[expr {[dict size $watts] - $found}] instances of $path are not in the layout"
  }
}

# worst pin of a voltage file: drop in volts, instance, x and y
proc worst_pin {path supply} {
  set file [open $path]
  gets $file
  set worst {-1 {} 0 0}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($supply - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
  }
  close $file
  return $worst
}

set output [open $results w]
puts $output "label\tnet\tsources\tdrop_v\tinstance\tx_um\ty_um"
set loaded ""
set worst [dict create]
set jobs [open $::env(IR_JOBS)]
while {[gets $jobs line] >= 0} {
  lassign [split $line \t] label net sources powers count
  if {$powers ne $loaded} {
    load_powers $block $powers
    set loaded $powers
  }
  set voltages [file rootname $results].$label.$net.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  set supply [expr {[[$block findNet $net] getSigType] eq "POWER" ? $volts : 0}]
  lassign [worst_pin $voltages $supply] drop inst x y
  if {$drop < 0} {
    error "$voltages holds no pin"
  }
  puts $output [join [list $label $net $count [format %.6f $drop] $inst $x $y] \t]
  flush $output

  # Keep each net's worst voltage file for the drop maps. The drops are
  # compared as written, so that the first of equal results is kept.
  set kept [file rootname $results].worst.$net.csv
  set written [format %.6f $drop]
  if {![dict exists $worst $net] || $written > [dict get $worst $net]} {
    dict set worst $net $written
    file rename -force $voltages $kept
  } else {
    file delete $voltages
  }
}
close $jobs
close $output
