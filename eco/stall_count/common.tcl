# Procedures shared by the ECO's steps

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the first clock gate or port above a clock pin
proc gate_or_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# legalization of some cells with every other cell locked

proc legalize_only {movable} {
  set block [ord::get_db_block]
  set names {}
  foreach inst $movable {
    dict set names [$inst getName] 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# the start's cells that are still here
proc start_cells {} {
  set block [ord::get_db_block]
  set file [open $::env(RESULTS_DIR)/start_cells.txt]
  set insts {}
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  close $file
  return $insts
}

# every other cell on free sites, start cells locked
proc legalize_new {} {
  set names {}
  foreach inst [start_cells] {
    dict set names [$inst getName] 1
  }
  set movable {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend movable $inst
    }
  }
  legalize_only $movable
}

# the start's cells as timing objects, for dont_touch around repairs
proc start_cell_objects {} {
  return [get_cells [lmap inst [start_cells] {$inst getName}]]
}

# start cells locked in place while a step may move cells, and freed after
proc lock_start {} {
  set locked {}
  foreach inst [start_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
