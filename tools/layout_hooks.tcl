# The layout tool's own commands, under plain names for the scripts in flow/

# slew bound at the registers' clock pins, as options of clock_tree_synthesis
proc sink_slew_options {slew_ps} {
  return [list -max_sink_slew $slew_ps]
}

# hold repair to a margin, with no padding of ends that already meet it
proc repair_hold {hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps -hold_missed_only
}

# setup and hold repair on extracted wires after detailed routing, with the
# changed nets rerouted; with pad_hold 0, ends that meet the hold margin get
# no padding
proc repair_after_route {hold_margin_ps rules bottom_layer top_layer {setup_margin_ps 0} {pad_hold 1}} {
  set hold_args [expr {$pad_hold ? {} : {-hold_missed_only}}]
  repair_routed_timing -rounds 2 -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
    -extract_args [list -ext_model_file $rules] -hold_args $hold_args \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# opens and dangling wires of the routed database, as a count
proc wiring_faults {} {
  return [check_wiring]
}

# the failing endpoints with their causes, as a table
proc write_failing_paths {file} {
  report_failing_paths -format tsv -file $file
}

# extraction rules for estimated and extracted parasitics
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Repairs keep to the limits of the libraries and the constraints and to
# timing. The layout tool's cures of nets that switching neighbours could
# throw (nets into and over hardened blocks, resets) answer no check of the
# sign-off, and took about 3,000 buffers in the top. The setting is kept in
# the database.
proc repair_for_limits_only {} {
  set_signoff_parts -noise_cures 0
}

# Clock nets are routed first and kept within a stretch of their bounding
# box, so that the router takes no detour around a full layer.
proc keep_clock_nets_short {stretch slack_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set_net_routing -max_length [expr {$stretch * $span + $slack_um}] [get_nets [$net getName]]
    incr count
  }
  return $count
}

# setup repair by steps that change a few cells at a time, each timed and
# kept only where it gains more than its cells cost
proc repair_setup_few_cells {setup_margin_ps} {
  repair_timing -setup -setup_margin $setup_margin_ps -few_cells
}
