# Spare cells for metal-only changes, fixed on a grid before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]

# cluster
# Two rows of cells, each row with a tie cell of its own, so that no tie
# drives more than ten inputs. The 2:1 multiplexer is the AO22 and the
# inverter for its select.
set cluster_rows {
  {nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 xor2 XOR2x1 tie_0 TIELOx1}
  {inv INVx2 buf BUFx2 mux_ao22 AO22x1 mux_inv INVx1 flop DFFHQNx1 tie_1 TIELOx1}
}
set gap_dbu $site_dbu
set cluster_w 0
foreach cells $cluster_rows {
  set width 0
  foreach {kind cell} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_R"
    }
    incr width [expr {[$master getWidth] + $gap_dbu}]
  }
  set cluster_w [expr {max($cluster_w, $width)}]
}
set cluster_h [expr {[llength $cluster_rows] * $row_dbu}]

# About one spare gate for every hundred cells of the netlist, ten gates a
# cluster.
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
  }
}
set cluster_target [expr {max(1, round($cell_count / 1000.0))}]

# region
# The lane takes its spares in the datapath band between the macros and
# the north edge. The engine takes them in the spine between the lane rows,
# in the spans that the bank pairs leave free.
# The halo is the tap command's, the same in both floorplans.
set halo_x [expr {round(1.5 * $dbu)}]
set halo_y [expr {round(1.0 * $dbu)}]
set lanes {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ntt_lane"} {
    lappend lanes [$inst getBBox]
  } elseif {[$master isBlock]} {
    lappend macros [$inst getBBox]
  }
}
if {[llength $lanes] > 0} {
  set band_y1 [$core yMin]
  set band_y2 [$core yMax]
  foreach box $lanes {
    if {[$box yMax] <= ([$core yMin] + [$core yMax]) / 2} {
      set band_y1 [expr {max($band_y1, [$box yMax])}]
    } else {
      set band_y2 [expr {min($band_y2, [$box yMin])}]
    }
  }
  # The column port registers are fixed in the 8 um at each end of the
  # spine by global placement, which does not look for what stands there.
  set edge_margin [expr {10 * $dbu}]
  # The rows in front of the lanes' port groups carry the crossbar's buses.
  # With spares 2 um from the lane rows, global route overflowed by 11
  # edges there, east of the crossbar.
  set band_margin [expr {10 * $dbu}]
} else {
  set band_y1 [$core yMin]
  foreach box $macros {
    set band_y1 [expr {max($band_y1, [$box yMax] + $halo_y)}]
  }
  set band_y2 [$core yMax]
  set edge_margin [expr {2 * $dbu}]
  # clear of the port buffers under the north edge
  set band_margin [expr {3 * $dbu}]
}
set band_y1 [expr {$band_y1 + $band_margin}]
set band_y2 [expr {$band_y2 - $band_margin}]
if {$band_y2 - $band_y1 < $cluster_h} {
  error "spares: no band for the spare cells"
}

# obstacles: macros with their halo, placement blockages, and every cell
# that is already placed (taps and end caps)
set obstacles {}
foreach box $macros {
  lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free spans across the band, between the obstacles that reach into it
set spans [list [list [expr {[$core xMin] + $edge_margin}] [expr {[$core xMax] - $edge_margin}]]]
foreach box $obstacles {
  lassign $box x1 y1 x2 y2
  if {$y2 <= $band_y1 || $y1 >= $band_y2} {
    continue
  }
  set cut {}
  foreach span $spans {
    lassign $span a b
    if {$x2 <= $a || $x1 >= $b} {
      lappend cut $span
      continue
    }
    if {$x1 > $a} {
      lappend cut [list $a $x1]
    }
    if {$x2 < $b} {
      lappend cut [list $x2 $b]
    }
  }
  set spans $cut
}
set wide {}
foreach span $spans {
  if {[lindex $span 1] - [lindex $span 0] >= $cluster_w + 4 * $site_dbu} {
    lappend wide $span
  }
}
set spans $wide
if {[llength $spans] == 0} {
  error "spares: the band has no span wide enough for a cluster"
}

# Each span gets clusters in proportion to its width, on a grid whose
# rows and columns follow its shape.
set free_w 0
foreach span $spans {
  incr free_w [expr {[lindex $span 1] - [lindex $span 0]}]
}
set band_h [expr {$band_y2 - $band_y1}]
set points {}
foreach span $spans {
  lassign $span a b
  set span_w [expr {$b - $a}]
  set share [expr {max(1, round($cluster_target * $span_w / double($free_w)))}]
  set rows [expr {min($share, max(1, round(sqrt($share * $band_h / double($span_w)))))}]
  set columns [expr {max(1, int(ceil($share / double($rows))))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list \
        [expr {round($a + ($column + 0.5) * $span_w / $columns - $cluster_w / 2.0)}] \
        [expr {round($band_y1 + ($row + 0.5) * $band_h / $rows - $cluster_h / 2.0)}]]
    }
  }
}

# rows by their y, and what already stands on each
set row_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# a row span [x1, x2) at y that lies in one row, clear of the obstacles and
# of every placed cell
proc row_free {y x1 x2} {
  global row_at taken obstacles
  if {![dict exists $row_at $y]} {
    return 0
  }
  set inside 0
  foreach row [dict get $row_at $y] {
    if {$x1 >= [lindex $row 0] && $x2 <= [lindex $row 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
        return 0
      }
    }
  }
  foreach box $obstacles {
    lassign $box ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y < $oy2 && $oy1 < $y + $::row_dbu} {
      return 0
    }
  }
  return 1
}

# Clusters snap to the site grid and the rows, and step aside by whole
# sites and rows until every cell of theirs stands free.
set spares {}
set cluster 0
foreach point $points {
  lassign $point px py
  set base_x [expr {[$core xMin] + (($px - [$core xMin]) / $site_dbu) * $site_dbu}]
  set base_y [expr {[$core yMin] + (($py - [$core yMin]) / $row_dbu) * $row_dbu}]
  set found 0
  foreach dy {0 2 -2 4 -4 6 -6} {
    for {set step 0} {$step <= 200 && !$found} {incr step} {
      set dx [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_dbu}]
      set x0 [expr {$base_x + $dx}]
      set y0 [expr {$base_y + $dy * $row_dbu}]
      set free 1
      for {set line 0} {$line < [llength $cluster_rows] && $free} {incr line} {
        set free [row_free [expr {$y0 + $line * $row_dbu}] [expr {$x0 - $gap_dbu}] [expr {$x0 + $cluster_w}]]
      }
      set found $free
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error [format "spares: no free place near (%.3f, %.3f) um" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  }

  for {set line 0} {$line < [llength $cluster_rows]} {incr line} {
    set y [expr {$y0 + $line * $row_dbu}]
    set orient [lindex [lindex [dict get $row_at $y] 0] 2]
    set x $x0
    # A net may not share a name with a cell, or the netlist can't be read.
    set tie_net [odb::dbNet_create $block "spare_${cluster}_low_$line"]
    foreach {kind cell} [lindex $cluster_rows $line] {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || [string match TIE* $cell]} {
          odb::dbITerm_connect $iterm $tie_net
        }
      }
      $inst setDoNotTouch 1
      lappend spares $inst
      dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
      set x [expr {$x + [$master getWidth] + $gap_dbu}]
    }
    $tie_net setDoNotTouch 1
  }
  incr cluster
}

# listing for the integration notes
set listing [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $listing "# instance master x_um y_um orient"
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
close $listing
puts [format "spares: %d clusters, %d cells, %.1f um2, beside %d cells of the netlist" \
  $cluster [llength $spares] $area $cell_count]
