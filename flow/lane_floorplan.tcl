# Lane floorplan: outline from the netlist's area, macros, rows, taps and pins

source flow/load.tcl
source flow/save.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured area
# Flops are counted at the size of their scan twin, since the swap follows
# the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Utilization counts the cells as they will stand after placement, so the
# netlist's area is grown by what the clock tree and repair add. Taps at a
# 25 um distance come to about 2.7% of the cells' area here.
set utilization 0.54
set aspect 1.3
set growth 1.10
set margin 1.08
set tap_share 0.027
set placed_area [expr {$cell_area * ($growth + $tap_share) + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

# die at 1.3:1 around a core of that area
set a $aspect
set m $margin
set height [expr {(2*$m*($a + 1) + sqrt(pow(2*$m*($a + 1), 2) - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]
set row_height 0.270
set site_width 0.054
set rows [expr {round(($height - 2*$m) / $row_height)}]
set sites [expr {round(($a * $height - 2*$m) / $site_width)}]
set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
set die_h [expr {$core_h + 2*$m}]

# The engine mirrors lanes about their vertical axis, which puts the M5 pin
# tracks (offset 12 nm, pitch 48 nm) back on track only if the width is an
# odd multiple of 24 nm. The east margin takes the difference.
set die_nm [expr {round(($core_w + 2*$m) * 1000)}]
set die_nm [expr {$die_nm + (24 - $die_nm % 48 + 48) % 48}]
set die_w [expr {$die_nm / 1000.0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
repair_for_limits_only

# macros
# Six banks stand along the south edge, away from the ports, in facing pairs
# whose pins (all on the west side in R0) meet across a pin channel.
proc find_bank {macros key} {
  set found {}
  foreach inst $macros {
    if {[regexp -nocase "(^|\[._/\])(u_)?(bank_)?${key}(\[._/\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "bank $key matches [llength $found] macros"
  }
  return [lindex $found 0]
}
if {[llength $macros] != 6} {
  error "expected six macros, found [llength $macros]"
}

set macro_w [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_h [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Pin channels take what is left of the width, 15 to 20 um. A strip left at
# the east end under 14 um would hold rows without taps, so the channels
# widen into it first.
set free_w [expr {$core_w - 6 * $macro_w}]
set channel 18.0
if {$free_w - 3 * $channel < 14.0} {
  set channel [expr {min(20.0, $free_w / 3.0)}]
}
if {$channel < 15.0} {
  error "core width $core_w leaves pin channels of $channel um"
}
set channel [expr {round($channel / $site_width) * $site_width}]

set x $m
set y $m
set channels {}
foreach {left right} {s0a s1a t0 t1 s0b s1b} {
  place_macro -macro_name [[find_bank $macros $left] getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $macro_w}]
  lappend channels [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  place_macro -macro_name [[find_bank $macros $right] getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $macro_w}]
}
set east_strip [expr {$m + $core_w - $x}]

# The placer keeps logic out of the pin channels, which belong to the macro
# wires, while repair may still put buffers there.
foreach span $channels {
  lassign $span x1 x2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y + $macro_h) * $dbu)}]]
  $blockage setSoft
}

check_macros

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.5 -halo_width_y 1.0 -row_min_width 14.0

source flow/lane_pins.tcl

# outline report
set tap_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr tap_count
  }
}
set lines {}
lappend lines [format "die %.3f x %.3f um, ratio %.3f" $die_w $die_h [expr {$die_w / $die_h}]]
lappend lines [format "core %.3f x %.3f um, %d rows of %d sites" $core_w $core_h $rows $sites]
lappend lines [format "cells %.1f um2 with %d flops at scan size, grown by %.2f for placement" $cell_area $flop_count $growth]
lappend lines [format "macros %.1f um2, taps %.1f um2 (%d)" $macro_area $tap_area $tap_count]
lappend lines [format "utilization %.1f%% planned, %.1f%% with the netlist as it stands" \
  [expr {100 * ($cell_area * $growth + $tap_area + $macro_area) / ($core_w * $core_h)}] \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_w * $core_h)}]]
lappend lines [format "pin channels %.3f um, east strip %.3f um" $channel $east_strip]
set report [open $::env(RESULTS_DIR)/2_1_floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage 2_1_floorplan
