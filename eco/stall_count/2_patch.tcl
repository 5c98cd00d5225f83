# Stall counter ECO, step 2: the gate edits on release 1.1's routed engine

source flow/load_corners.tcl
source flow/save.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}

# Fill goes back once the new cells are placed.
remove_fillers

# the start's cells, which later steps keep in size and place
set listing [open $::env(RESULTS_DIR)/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $listing [$inst getName]
}
close $listing

# Only the ECO's own nets are made here; any other net must exist.
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match stall_count_* $name]} {
      error "eco: no net $name in the start database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# a net whose pins change loses its wires, so that the router takes it again
proc eco_touch {net} {
  if {$net eq "NULL" || [dict exists $::touched [$net getName]]} {
    return
  }
  dict set ::touched [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# New flops are the scan twins of what synthesis gave. Their SE joins the
# scan enable tree in the scan step, at the flops that they follow.
proc eco_cell {name master_name} {
  if {[regsub {^DFF([HL])QN(x[0-9])} $master_name {SDF\1\2} twin]} {
    set master_name $twin
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
}

proc eco_connect {name pin net_name} {
  set net [eco_net $net_name]
  odb::dbITerm_connect [[$::block findInst $name] findITerm $pin] $net
  eco_touch $net
}

proc eco_move {name pin net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $net_name]
  odb::dbITerm_connect $iterm $net
  eco_touch $net
}

proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
  odb::dbInst_destroy $inst
}

# the clock of each new flop in the new netlist, a port or a clock gate,
# for the clock step
proc eco_clock {name source} {
  lappend ::new_clocks [list $name $source]
}

set new_cells {}
set new_clocks {}
source $::env(ECO_EDITS)

set listing [open $::env(RESULTS_DIR)/7_1_patch.clocks.txt w]
puts $listing [join $new_clocks \n]
close $listing

# nets that lost every pin
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}

set listing [open $::env(RESULTS_DIR)/7_1_patch.nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
puts "eco: [llength $new_cells] cells added, [dict size $touched] nets touched, $emptied emptied nets removed"

global_connect
save_stage 7_1_patch
