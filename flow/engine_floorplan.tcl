# Engine floorplan: four lanes around a spine that holds the crossbar, the
# reorder buffer and the control, then rows, taps and pins

source flow/load.tcl
source flow/save.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# lanes and banks by query
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ntt_lane"} {
    if {![regexp {lane([0-3])$} [$inst getName] -> index]} {
      error "lane instance [$inst getName] has no number"
    }
    dict set lanes $index $inst
  } elseif {[$master isBlock]} {
    if {![regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
      error "macro [$inst getName] is no reorder-buffer bank"
    }
    dict set banks $index $inst
  }
}
if {[dict size $lanes] != 4 || [dict size $banks] != 8} {
  error "expected four lanes and eight banks, found [dict size $lanes] and [dict size $banks]"
}

set lane_master [[dict get $lanes 0] getMaster]
set lane_w [um [$lane_master getWidth]]
set lane_h [um [$lane_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]

# The channel between west and east lanes is the specification's 12 um at
# most. 11.976 um, an odd multiple of 24 nm, keeps the pins of the mirrored
# east lanes on the M5 tracks.
set channel 11.976

# Spine: the banks stand in it, with rows above and below them. It grows
# beyond that only if the top's cells need more room at 54%.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set die_w [expr {2 * $lane_w + $channel}]
set utilization 0.54
set growth 1.10
set spine_margin 5.0
set spine_for_cells [expr {($cell_area * $growth / $utilization + 8 * $bank_w * $bank_h) / $die_w}]
set spine [expr {max($bank_h + 2 * $spine_margin, $spine_for_cells)}]
set spine [expr {ceil($spine / $row_height) * $row_height}]
set die_h [expr {2 * $lane_h + $spine}]

# rows need whole sites, so the east edge moves out by up to one site
set die_w [expr {ceil($die_w / $site_width - 1e-6) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 0 0 $die_w $die_h]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
repair_for_limits_only

# lanes
# Lane 2 stands R0 in the south-west corner with its ports at the inner end
# of its north edge. The others are its mirror images, so that all four
# port groups meet in the middle of the spine.
set east [expr {$lane_w + $channel}]
set north [expr {$lane_h + $spine}]
foreach {index x y orientation} [list 2 0 0 R0 3 $east 0 MY 0 0 $north MX 1 $east $north R180] {
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $y] \
    -orientation $orientation -exact
}

# span of the lane's signal pins in its own frame
set pin_min 1e9
set pin_max -1e9
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_min [expr {min($pin_min, [um [$box xMin]])}]
      set pin_max [expr {max($pin_max, [um [$box xMax]])}]
    }
  }
}

# reorder buffer
# The crossbar takes the span between the west and the east lanes' ports.
# Banks 0, 1, 4 and 5 stand west of it and 2, 3, 6 and 7 east, in facing
# pairs whose pin channels open to the spine's rows. Lane l writes banks 2l
# and 2l+1, and a pair holds one bank of a north lane and one of a south
# lane, so each lane writes one near pair and one far pair. The results
# bound for a far pair then pass the near one half in the rows above it and
# half in the rows below. With a pair to each lane, lanes 2 and 3 sent 256
# wires each through the south rows alone, and global route overflowed there.
set bank_channel 18.036
set pair_w [expr {2 * $bank_w + $bank_channel}]
set crossbar_west $pin_min
set crossbar_east [expr {$east + $lane_w - $pin_min}]
set bank_y [expr {$lane_h + round(($spine - $bank_h) / 2 / $row_height) * $row_height}]
# A macro's read data pins take the lower 37 um of its pin edge. With all
# eight banks upright, the read data of every bank left by the south mouths
# of the channels for the unload mux in the middle, and global route
# overflowed in the rows below the near pairs. The far pairs stand flipped
# north to south (R180 and MX), so their read data leave by the north mouths.
set pairs [list \
  {4 0} [expr {$crossbar_west - $pair_w}] {MY R0} \
  {5 1} [expr {$crossbar_west - 2 * $pair_w}] {R180 MX} \
  {2 6} $crossbar_east {MY R0} \
  {3 7} [expr {$crossbar_east + $pair_w}] {R180 MX}]
set bank_channels {}
foreach {pair x orientations} $pairs {
  lassign $pair left right
  lassign $orientations left_orientation right_orientation
  place_macro -macro_name [[dict get $banks $left] getName] -location [list $x $bank_y] \
    -orientation $left_orientation
  set x [expr {$x + $bank_w}]
  lappend bank_channels [list $x [expr {$x + $bank_channel}]]
  set x [expr {$x + $bank_channel}]
  place_macro -macro_name [[dict get $banks $right] getName] -location [list $x $bank_y] \
    -orientation $right_orientation
}
set west_end [expr {$crossbar_west - 2 * $pair_w}]
set east_end [expr {$die_w - $crossbar_east - 2 * $pair_w}]
if {$west_end < 14.0 || $east_end < 14.0} {
  error [format "spine ends of %.1f and %.1f um are too narrow for the interfaces" $west_end $east_end]
}

foreach span $bank_channels {
  lassign $span x1 x2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($bank_y + $bank_h) * $dbu)}]]
  $blockage setSoft
}

# The rows above and below each pair, its channel's mouths included, are
# the only way past the banks on M2 and M4. Cells there took those tracks
# from the wires into the bank channels, and global route overflowed where
# the channels nearest the crossbar open to the south, so the placer keeps
# these rows for repair alone.
set spine_bottom [expr {round($lane_h * $dbu)}]
set spine_top [expr {round(($lane_h + $spine) * $dbu)}]
foreach {pair x orientations} $pairs {
  set first [[dict get $banks [lindex $pair 0]] getBBox]
  set second [[dict get $banks [lindex $pair 1]] getBBox]
  foreach {y1 y2} [list $spine_bottom [$first yMin] [$first yMax] $spine_top] {
    set blockage [odb::dbBlockage_create $block [$first xMin] $y1 [$second xMax] $y2]
    $blockage setSoft
  }
}

check_macros

# rows and taps
# The tap command drops the rows of the 12 um channels between lanes, which
# are too short for its taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.5 -halo_width_y 1.0 -row_min_width 14.0

# repeater rows in the north channel
# The register port, TAP and scan pins enter the channel between lanes 0
# and 1, 136 um from the spine. Two bands of rows, at the pins and halfway
# down, take the first repeaters of rp_clk and tck, so that no clock wire
# runs more than 70 um unbuffered. Soft blockages keep the placer's own
# cells out of them.
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set lane0_box [[dict get $lanes 0] getBBox]
set lane1_box [[dict get $lanes 1] getBBox]
set band_x0 [expr {int(ceil(([$lane0_box xMax] + $dbu) / double($site_dbu))) * $site_dbu}]
set band_x1 [expr {int(floor(([$lane1_box xMin] - $dbu) / double($site_dbu))) * $site_dbu}]
set band_sites [expr {($band_x1 - $band_x0) / $site_dbu}]
set band_rows 16
set die_top [expr {round($die_h * $dbu)}]
set channel_bottom [$lane0_box yMin]
set north_band [expr {$die_top / $row_dbu - $band_rows - 1}]
set middle_band [expr {(($channel_bottom + $die_top) / 2) / $row_dbu - $band_rows / 2}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_dbu [$tap_master getWidth]
set band_area 0.0
foreach {name first} [list north $north_band middle $middle_band] {
  for {set row $first} {$row < $first + $band_rows} {incr row} {
    set y [expr {$row * $row_dbu}]
    set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $block channel_${name}_$row $site $band_x0 $y $orient HORIZONTAL $band_sites $site_dbu
    foreach {side x} [list west $band_x0 east [expr {$band_x1 - $tap_dbu}]] {
      set tap [odb::dbInst_create $block $tap_master channel_tap_${name}_${row}_$side]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
    }
  }
  set blockage [odb::dbBlockage_create $block $band_x0 [expr {$first * $row_dbu}] \
    $band_x1 [expr {($first + $band_rows) * $row_dbu}]]
  $blockage setSoft
  set band_area [expr {$band_area + [um [expr {$band_x1 - $band_x0}]] * $band_rows * [um $row_dbu]}]
}

source flow/engine_pins.tcl

set lines {}
lappend lines [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um" $die_w $die_h $spine $channel]
lappend lines [format "lane %.3f x %.3f um, ports from x %.3f to %.3f" $lane_w $lane_h $pin_min $pin_max]
lappend lines [format "top cells %.1f um2 at scan size, spine needs %.1f um for them" $cell_area $spine_for_cells]
lappend lines [format "crossbar from x %.3f to %.3f um, spine ends %.1f and %.1f um" $crossbar_west $crossbar_east $west_end $east_end]
lappend lines [format "channel repeater rows %d of %.3f um in two bands, %.1f um2" [expr {2 * $band_rows}] [um [expr {$band_x1 - $band_x0}]] $band_area]
set report [open $::env(RESULTS_DIR)/2_1_floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage 2_1_floorplan
