# Engine power grid: rails and M5/M6 straps in the spine, M7 straps that land
# on the lanes' M6 pins, and M8/M9 straps that carry power alone

source flow/load.tcl
source flow/save.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps sit on a 50 um checkerboard at any phase, so M8 and M9 are
# uniform and fine enough that a 16 um bump square always covers straps of
# its own net.
define_pdn_grid -name engine -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 and M9 run at the lanes' own M6 pitch, since each lane draws about
# 47 mA at peak through them. At 10.8 um the top's drop at peak was 2.5%
# against its 1.8%. M7 stays at 10.8 um: at 5.4 um a clock wire of the
# output interface's branch took 200 ps at global route and its outputs
# missed by 136 ps.
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# ASAP7's spacing rules on V6 and V8 want wider cut pitches than pdngen's own.
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins take the M7 straps
# A lane's grid replaces the engine's M7 over it, at 5.4 um, so that each
# lane M6 strap is fed every 5.4 um. The offsets keep the straps in line
# with the engine's over the spine, from the west and east lanes' edges.
set lane_pitch_offset {u_lane0 2.0 u_lane2 2.0 u_lane1 1.736 u_lane3 1.736}
foreach {side lanes} {west {u_lane0 u_lane2} east {u_lane1 u_lane3}} {
  define_pdn_grid -name lanes_$side -voltage_domains CORE -macro -instances $lanes -halo {0 0 0 0}
  add_pdn_stripe -grid lanes_$side -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 \
    -offset [dict get $lane_pitch_offset [lindex $lanes 0]]
  add_pdn_connect -grid lanes_$side -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid lanes_$side -layers {M7 M8}
}

# reorder-buffer banks, from the spine's M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# outline
# pdngen runs the M9 straps and their pins 9 nm past the north and south
# edges, where they would meet the chip's abutment and spacing checks. Every
# supply shape is cut back to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc clipped {box_coords} {
  lassign $::die_box die_x1 die_y1 die_x2 die_y2
  lassign $box_coords x1 y1 x2 y2
  return [list [expr {max($x1, $die_x1)}] [expr {max($y1, $die_y1)}] [expr {min($x2, $die_x2)}] [expr {min($y2, $die_y2)}]]
}
set cut 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia] || [clipped $coords] eq $coords} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}[clipped $coords] $shape
      incr cut
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set outside 0
      foreach box [$bpin getBoxes] {
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend boxes [list [$box getTechLayer] [clipped $coords]]
        if {[clipped $coords] ne $coords} {
          incr outside
        }
      }
      if {$outside == 0} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer coords
        odb::dbBox_create $bpin $layer {*}$coords
      }
      $bpin setPlacementStatus $status
      incr cut $outside
    }
  }
}
puts "outline: $cut supply shapes cut back to the die"

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage 2_2_grid
