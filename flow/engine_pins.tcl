# Engine pins: the column input on the west end of the spine, the column
# output on the east end, and the register port, TAP and scan pins on the
# north edge at the channel between lanes 0 and 1

proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_bits $block $pattern]
  }
  return $names
}

set west [ports_in_order $block {clk rst_n in_valid in_ready in_data*}]
set east [ports_in_order $block {out_valid out_ready out_data*}]
set north [ports_in_order $block {rp_clk rp_rst_n rp_req rp_we rp_addr* rp_wdata* rp_ack rp_err rp_rdata* \
                                   tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}]

set placed [concat $west $east $north]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# west and east: M4 tracks across the spine, spread as far as six tracks apart
set track_pitch 0.048
set track_offset 0.012
set spine_low $lane_h
set spine_high [expr {$lane_h + $spine}]
foreach {side names x} [list west $west 0 east $east $die_w] {
  set step [expr {min(6, int(($spine - 4.0) / [llength $names] / $track_pitch))}]
  if {$step < 2} {
    error "$side edge of the spine has no room for [llength $names] pins"
  }
  set span [expr {([llength $names] - 1) * $step * $track_pitch}]
  set track [expr {int(($spine_low + ($spine - $span) / 2 - $track_offset) / $track_pitch)}]
  foreach name $names {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    incr track $step
  }
}

# north: M5 tracks in the channel, two apart, centred
set step 2
set span [expr {([llength $north] - 1) * $step * $track_pitch}]
if {$span > $channel - 0.6} {
  error "the channel has no room for [llength $north] pins"
}
set track [expr {int(($lane_w + ($channel - $span) / 2 - $track_offset) / $track_pitch) + 1}]
foreach name $north {
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_h] -force_to_die_boundary
  incr track $step
}
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
