# Clock tree figures: insertion delay, skew, macro clock tap and clock-pin slew

# clock pins of the tree from a port: register and macro pins, and the
# inputs of the buffers, inverters and gates between them
proc clock_tree_pins {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  set cells {}
  set sinks {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend cells $pin
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks [list $pin [expr {[$master isBlock] ? "macro" : "register"}]]
      }
    }
  }
  return [list $cells $sinks]
}

# early and late arrival of the rising clock at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc clock_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 [get_pins $pin]}
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# register insertion delay and macro clock arrivals at one corner; skew is
# taken between the registers' midpoints of early and late arrival
proc clock_figures {sinks scene} {
  set sum 0.0
  set count 0
  set early_min 1e9
  set late_max -1e9
  set middle_min 1e9
  set middle_max -1e9
  set macros {}
  foreach sink $sinks {
    lassign $sink pin kind
    set times [clock_arrival $pin $scene]
    if {$times eq ""} {
      continue
    }
    lassign $times early late
    if {$kind eq "macro"} {
      dict set macros $pin $late
      continue
    }
    set middle [expr {($early + $late) / 2}]
    set sum [expr {$sum + $middle}]
    incr count
    set middle_min [expr {min($middle_min, $middle)}]
    set middle_max [expr {max($middle_max, $middle)}]
    set early_min [expr {min($early_min, $early)}]
    set late_max [expr {max($late_max, $late)}]
  }
  if {$count == 0} {
    error "clock report: no register is clocked at the $scene corner"
  }
  return [dict create count $count mean [expr {$sum / $count}] earliest $early_min latest $late_max \
    skew [expr {$middle_max - $middle_min}] macros $macros]
}

# smallest tap of the macro clock pins ahead of the register mean
proc least_macro_tap {scene} {
  lassign [clock_tree_pins clk] cells sinks
  set figures [clock_figures $sinks $scene]
  set least 1e9
  foreach late [dict values [dict get $figures macros]] {
    set least [expr {min($least, [dict get $figures mean] - $late)}]
  }
  return $least
}

# one line a figure and corner, then the slew at typical; returns the count
# of clock pins over the limit
proc write_clock_report {path {slew_limit 60.0}} {
  lassign [clock_tree_pins clk] cells sinks
  set lines {}
  foreach scene {slow fast typical} {
    set figures [clock_figures $sinks $scene]
    dict with figures {
      lappend lines [format "%-8s registers %d, insertion mean %.1f ps, skew %.1f ps" $scene $count $mean $skew]
      lappend lines [format "%-8s registers with derates, earliest %.1f ps, latest %.1f ps, spread %.1f ps" \
        $scene $earliest $latest [expr {$latest - $earliest}]]
    }
    # The timer's figure takes the macros in, which the tap puts ahead on purpose.
    with_output_to_variable skew_text {report_clock_skew -scenes $scene -digits 1}
    if {[regexp {([-0-9.]+)\s+setup skew} $skew_text -> value]} {
      lappend lines [format "%-8s setup skew with the macros %.1f ps" $scene $value]
    }
    dict for {pin late} [dict get $figures macros] {
      lappend lines [format "%-8s macro %-22s latest %.1f ps, tap %.1f ps ahead of the register mean" \
        $scene $pin $late [expr {[dict get $figures mean] - $late}]]
    }
  }

  set worst_pin ""
  set worst 0.0
  set over 0
  foreach pin [concat $cells [lmap sink $sinks {lindex $sink 0}]] {
    set slew [clock_slew $pin typical]
    if {$slew > $slew_limit} {
      incr over
      lappend lines [format "typical  clock pin %s slew %.1f ps" $pin $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  lappend lines [format "typical  clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
    [expr {[llength $cells] + [llength $sinks]}] $worst $worst_pin $over $slew_limit]
  lappend lines [format "tree cells %d" [llength $cells]]

  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  return $over
}
