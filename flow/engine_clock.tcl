# Engine clock figures: top registers, lane clock pins and bank clock pins

source flow/clock_report.tcl

# register mean insertion inside the lane, by corner, from the lane's own
# clock report
proc lane_insertion {} {
  set file [open $::env(LANE_CLOCK_REPORT)]
  set text [read $file]
  close $file
  set means {}
  foreach {line corner mean} [regexp -all -inline -line {^(\w+)\s+registers \d+, insertion mean ([-0-9.]+) ps} $text] {
    dict set means $corner $mean
  }
  foreach corner {slow fast typical} {
    if {![dict exists $means $corner]} {
      error "lane clock report $::env(LANE_CLOCK_REPORT) has no $corner insertion mean"
    }
  }
  return $means
}

# Top register figures at one corner, with each lane pin's arrival and the
# lane's register mean behind it, and each bank pin's arrival and tap.
proc engine_clock_figures {scene} {
  lassign [clock_tree_pins clk] cells sinks
  set figures [clock_figures $sinks $scene]
  set mean [dict get $figures mean]
  set inside [dict get [lane_insertion] $scene]
  set lanes {}
  set banks {}
  dict for {pin late} [dict get $figures macros] {
    if {[regexp {^u_lane[0-3]/} $pin]} {
      dict set lanes $pin [list $late [expr {$late + $inside - $mean}]]
    } else {
      dict set banks $pin [list $late [expr {$mean - $late}]]
    }
  }
  dict set figures lanes $lanes
  dict set figures banks $banks
  return $figures
}

# mean arrival of the top's registers on one clock net's subtree
proc subtree_mean {net_name scene} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  set nets [list [$block findNet $net_name]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set times [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" $scene]
        if {$times ne ""} {
          lassign $times early late
          set sum [expr {$sum + ($early + $late) / 2}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "no register is clocked from $net_name"
  }
  return [expr {$sum / $count}]
}

# worst clock-pin slew at one corner over the trees of every clock port
proc clock_slews {scene limit} {
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  foreach port {clk rp_clk tck} {
    lassign [clock_tree_pins $port] cells sinks
    foreach pin [concat $cells [lmap sink $sinks {lindex $sink 0}]] {
      incr count
      set slew [clock_slew $pin $scene]
      if {$slew > $limit} {
        lappend over [list $pin $slew]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
  }
  return [list $count $worst $worst_pin $over]
}

# One line a figure and corner, then the slew at typical. Returns the count
# of clock pins over the slew limit.
proc write_engine_clock_report {path {slew_limit 60.0}} {
  set lines {}
  foreach scene {slow fast typical} {
    set figures [engine_clock_figures $scene]
    dict with figures {
      lappend lines [format "%-8s registers %d, insertion mean %.1f ps, skew %.1f ps" $scene $count $mean $skew]
      lappend lines [format "%-8s registers with derates, earliest %.1f ps, latest %.1f ps, spread %.1f ps" \
        $scene $earliest $latest [expr {$latest - $earliest}]]
    }
    set split [clock_arrival clk_lane_root/A $scene]
    if {$split ne ""} {
      lappend lines [format "%-8s trunk common to lanes, banks and registers %.1f ps" $scene [lindex $split 1]]
    }
    dict for {pin values} [dict get $figures lanes] {
      lassign $values late offset
      lappend lines [format "%-8s lane %-12s pin %.1f ps, lane registers %+.1f ps from the top's mean" \
        $scene $pin $late $offset]
    }
    dict for {pin values} [dict get $figures banks] {
      lassign $values late tap
      lappend lines [format "%-8s bank %-36s latest %.1f ps, tap %.1f ps ahead of the register mean" \
        $scene $pin $late $tap]
    }
  }

  lassign [clock_slews typical $slew_limit] count worst worst_pin over
  set typical_over [llength $over]
  foreach item $over {
    lappend lines [format "typical  clock pin %s slew %.1f ps" {*}$item]
  }
  lappend lines [format "typical  clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
    $count $worst $worst_pin [llength $over] $slew_limit]
  foreach scene {slow fast} {
    lassign [clock_slews $scene $slew_limit] count worst worst_pin over
    lappend lines [format "%-8s clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
      $scene $count $worst $worst_pin [llength $over] $slew_limit]
  }
  lassign [clock_tree_pins clk] cells sinks
  lappend lines "tree cells of clk [llength $cells]"

  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  return $typical_over
}
