# Lane pins at the east end of the north edge, the end that faces the
# crossbar once the lane is placed R0 in the engine's south-west corner.

# ports by name pattern, bits in order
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

# Exchange ports alternate bit by bit, so that bit k of xo_data and bit k of
# the partner's xi_data face each other across the spine.
set order {}
foreach in_bit [port_bits $block xi_data*] out_bit [port_bits $block xo_data*] {
  lappend order $in_bit $out_bit
}
foreach pattern {xo_valid xo_row* ld_valid ld_row* tw_we tw_addr* cmd_valid cmd_round* lane_id* \
                 clk rst_n bist_en bist_we bist_re bist_addr* bist_data bist_clear bist_fail* \
                 test_mode scan_en scan_in* scan_out*} {
  lappend order {*}[port_bits $block $pattern]
}

set all_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend all_ports [$bterm getName]
  }
}
foreach name $all_ports {
  if {$name ni $order} {
    error "port $name has no place in the pin order"
  }
}
if {[llength $order] != [llength $all_ports]} {
  error "pin order lists [llength $order] ports for [llength $all_ports]"
}

# two M5 tracks a pin, from 2 um inside the north-east corner going west
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {2 * $track_pitch}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set x_start [expr {[$die xMax] / double($dbu) - 2.0}]
set track [expr {int(($x_start - $track_offset) / $track_pitch)}]
foreach name $order {
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set track [expr {$track - 2}]
}
set pins_west [expr {$track_offset + ($track + 2) * $track_pitch}]
puts [format "pins: %d on M5 from x %.3f to %.3f um" [llength $order] $pins_west $x_start]
