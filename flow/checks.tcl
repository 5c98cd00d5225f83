# Checks that stop a stage

# every supply pin on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# macros fixed inside the core, clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    foreach other $boxes {
      lassign $other name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        error "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [list [$inst getName] $x1 $y1 $x2 $y2]
  }
}

# No unconstrained endpoint, output without delay or unclocked register.
# Inputs without a delay are allowed, since resets are bounded by
# set_max_delay alone.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks]} {
    error "the constraints leave paths untimed"
  }
}
