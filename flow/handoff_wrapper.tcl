# One level's Liberty view at one corner, timed alone in a wrapper against its port budgets

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

# The kit's cells are read for the drivers that the budgets name.
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${design}_wrapper
read_sdc $::env(HANDOFF_BUDGETS)

set file [open $::env(HANDOFF_PORTS)]
set budgeted [read $file]
close $file

# every port of the netlist is a pin of the view
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_pins -quiet u_block/$name] eq ""} {
    fault "port $name has no pin in the view"
  }
}

# every pin but the clocks and the held inputs has an arc
set cell [get_lib_cells ${design}_$corner/$design]
set arcs {}
foreach set [$cell timing_arc_sets] {
  foreach end [list [$set from] [$set to]] {
    if {$end ne "NULL"} {
      dict set arcs [get_name $end] 1
    }
  }
}
set held {}
foreach {kind name} $budgeted {
  if {$kind eq "case"} {
    lappend held $name
  }
}
set clocks [lmap clock [all_clocks] {get_property $clock name}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $held && $name ni $clocks && ![dict exists $arcs $name]} {
    fault "pin $name has no timing arc"
  }
}

# Each budgeted port is timed for setup and hold. The view's own setup and
# hold checks leave out the block's on-chip variation, so an input reads
# some 5 to 20 ps better here than in the block's timing. The paths are
# read out at once, because the timer reuses their objects on the next
# search.
set worst {}
foreach {kind name} $budgeted {
  if {$kind eq "case"} {
    continue
  }
  set group [regsub {\[\d+\]$} $name {}]
  foreach side {max min} {
    set option [expr {$kind eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option [get_ports $name] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      fault "$kind $name has no [dict get {max setup min hold} $side] path through the view"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![dict exists $worst $group $side] || $slack < [dict get $worst $group $side]} {
      dict set worst $group $side $slack
    }
  }
}

set lines {}
dict for {group sides} $worst {
  set figures {}
  foreach side {max min} {
    if {[dict exists $sides $side]} {
      set slack [dict get $sides $side]
      lappend figures [format "%s %+.1f" [dict get {max setup min hold} $side] $slack]
      if {$slack < 0} {
        fault "$group misses [dict get {max setup min hold} $side] by [format %.1f [expr {-$slack}]] ps at $corner"
      }
    }
  }
  lappend lines [format "%s %-7s %-10s %s" $design $corner $group [join $figures {, }]]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(HANDOFF_REPORT).rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(HANDOFF_REPORT).rpt
puts [join $lines \n]
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the $corner view of $design, the first: [lindex $faults 0]"
}
set file [open $::env(HANDOFF_REPORT) w]
puts $file [join $lines \n]
close $file
