# Liberty of the loaded block at one corner, with the block's OCV in every arc and check

# Hold margin on the input pins, in ps, by level and corner
# The view times an input from an ideal edge at the pin, where the chip's
# driver sees the pin's real wire. On inputs with long wires that made hold
# up to 2.2 ps (lane) better through the view than in the layout, and up to
# 10.4 ps (engine, rp_wdata[14] at TT), whose register port inputs run 143 um
# down the channel to their first buffer. Each margin covers the worst input
# of its level and corner (Integration notes, section Timing views).
set ::view_hold_margin {
  ntt_lane   {slow 2.2 fast 2.2 typical 2.2}
  ntt_engine {slow 9.4 fast 9.7 typical 10.4}
}

# Margin on the late clock-to-output arcs, in ps, by level and corner
# The register port's outputs are driven from the channel's mouth, about
# 145 um below their north pins, a wire that the view's tables can't
# follow, and the layout read them up to 1.8 ps (SS), 1.2 ps (FF) and
# 0.8 ps (TT) later than the view. The margins cover that.
set ::view_output_margin {
  ntt_lane   {slow 0 fast 0 typical 0}
  ntt_engine {slow 1.8 fast 1.2 typical 0.8}
}

# arrival at every output at each load of the model's delay tables
# The writer keeps only some of the load points in each delay table, and a
# load between two far points reads up to 1.3 ps early. The arrivals let
# the missing points be put back.
proc write_output_loads {model file} {
  # Arrivals count from the launching edge, as the model's arcs do (tdo
  # leaves on the falling edge of tck, half a period in).
  set sources {}
  set edges {}
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    foreach source [get_property $clock sources] {
      dict set sources $name [get_full_name $source]
    }
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
    dict set edges $name ^ $rise
    dict set edges $name v $fall
  }
  set ports {}
  foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
  }

  # each output's external loads, one sweep step after the other
  set plan {}
  set steps 0
  foreach line [split [exec python3 scripts/handoff_derate.py loads --model $model] \n] {
    set name [lindex $line 0]
    if {![dict exists $ports $name]} {
      error "the model has an output $name that the design lacks"
    }
    dict set plan $name [lrange $line 1 end]
    set steps [expr {max($steps, [llength [lrange $line 1 end]])}]
  }

  set out [open $file w]
  for {set step 0} {$step < $steps} {incr step} {
    dict for {name loads} $plan {
      if {$step < [llength $loads]} {
        set_load -pin_load [lindex $loads $step] [dict get $ports $name]
      }
    }
    dict for {name loads} $plan {
      if {$step >= [llength $loads]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 3 [dict get $ports $name]]
      foreach {- clock edge rise_early rise_late fall_early fall_late} \
          [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        if {![dict exists $sources $clock]} {
          continue
        }
        set offset [dict get $edges $clock $edge]
        set times [lmap time [list $rise_early $rise_late $fall_early $fall_late] {
          expr {[string is double -strict $time] ? [format %.3f [expr {$time - $offset}]] : $time}
        }]
        puts $out [list $name [dict get $sources $clock] $edge [lindex $loads $step] {*}$times]
      }
    }
  }
  close $out
}

# The writer derates the checks but leaves the delay arcs nominal, so the
# arcs are scaled by the session's own derates afterwards.
proc write_view {library base lib} {
  write_timing_model -library_name $library $base.model.lib
  write_sdc -no_timestamp $base.view.sdc

  set design $::env(DESIGN_NAME)
  set corner $::env(VIEW_CORNER)
  if {![dict exists $::view_hold_margin $design $corner] || ![dict exists $::view_output_margin $design $corner]} {
    error "no hold or output margin for $design at the $corner corner"
  }

  # loads last, since they change the session's output loads
  write_output_loads $base.model.lib $base.loads
  puts [exec python3 scripts/handoff_derate.py derate --model $base.model.lib --sdc $base.view.sdc --loads $base.loads \
    --hold-margin [dict get $::view_hold_margin $design $corner] \
    --output-margin [dict get $::view_output_margin $design $corner] --out $lib]
}
