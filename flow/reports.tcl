# Timing, limits and area of a stage, at each corner

proc write_stage_reports {stage} {
  set reports $::env(RESULTS_DIR)/$stage
  set summary {}
  foreach name [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $name]
    lappend summary [format "%-8s setup %.1f ps, tns %.1f ps, hold %.1f ps" $name \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  set file [open $reports.wns.txt w]
  puts $file [join $summary \n]
  close $file

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports.paths.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports.hold.txt
  write_failing_paths $reports.failing.tsv
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
  report_design_area > $reports.area.txt
  puts [join $summary \n]
  puts [exec cat $reports.area.txt]
}

# router markers in a report of detailed_route
proc count_markers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp -all {violation type} $text]
}
