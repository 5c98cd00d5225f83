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
  # Spare flops have their clock pin tied low until a metal change uses
  # them, so they are the only unclocked registers allowed.
  sta::redirect_string_begin
  set clocked [check_setup -verbose -no_clock]
  set report [sta::redirect_string_end]
  set lines {}
  if {!$clocked} {
    set lines [split [string trim $report] \n]
  }
  set listed 0
  set others {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      error "check_setup: can't read '$line'"
    }
    incr listed
    if {![string match spare_* $pin]} {
      lappend others $pin
    }
  }
  if {!$clocked && (![info exists count] || $listed != $count)} {
    error "check_setup: the unclocked registers could not be read"
  }
  if {[llength $others] > 0} {
    puts "unclocked: [join [lrange $others 0 9] {, }]"
    error "[llength $others] register clock pins are unclocked"
  }
  if {$listed > 0} {
    puts "check_setup: $listed unclocked clock pins, all of spare flops"
  }

  if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -loops -generated_clocks]} {
    error "the constraints leave paths untimed"
  }
}
