# Stall counter ECO, step 3: new cells on free sites beside their logic,
# with every start cell locked

source flow/load_corners.tcl
source flow/save.tcl
source $::env(ECO_DIR)/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_insts $inst
  }
}

# port registers, placed at their port: FLOP_PATTERN:PORT pairs
set port_targets {}
foreach pair $::env(ECO_PORT_REGISTERS) {
  lassign [split $pair :] pattern port
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $new_insts {
    if {[string match $pattern [$inst getName]]} {
      dict set port_targets [$inst getName] [list $x $y]
    }
  }
}

# Targets: the mean place of the cells and pins on a new cell's signal
# nets, new cells counted at their last target, over a few rounds. A leaf
# buffer goes to the middle of its flops, and a flop's clock net is left
# out, so that its leaf does not pull it.
set targets {}
foreach inst $new_insts {
  dict set targets [$inst getName] [list 0 0]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $port_targets $name]} {
      dict set targets $name [dict get $port_targets $name]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set is_buffer [string match clkbuf_* $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && !($is_buffer && [$iterm isOutputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $targets $other_name]} {
          if {$round == 0} {
            continue
          }
          lassign [dict get $targets $other_name] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set targets $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}

foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize_only $new_insts

# how far each new cell landed from its target
set listing [open $::env(RESULTS_DIR)/7_2_place.cells.txt w]
puts $listing "# cell master x_um y_um moved_um"
set worst 0.0
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] target_x target_y
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
  set worst [expr {max($worst, $moved)}]
  puts $listing [format "%s %s %.3f %.3f %.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $moved]
}
close $listing
puts [format "eco: %d new cells placed, at most %.1f um from their targets" [llength $new_insts] $worst]

save_stage 7_2_place
