# Worst setup and hold slack of every budgeted port, as lines of a figures file

# The paths are read out at once, because the timer reuses their objects on
# the next search.
proc write_port_slack {ports_file out} {
  set file [open $ports_file]
  set budgeted [read $file]
  close $file

  set lines {}
  foreach {kind name} $budgeted {
    if {$kind eq "case"} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "no port $name in the design"
    }
    set option [expr {$kind eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        lappend lines "$kind {$name} $side none"
      } else {
        lappend lines [format "%s {%s} %s %.3f" $kind $name $side [get_property [lindex $ends 0] slack]]
      }
    }
  }
  puts $out [join $lines \n]
}
