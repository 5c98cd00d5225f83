# Stall counter ECO, step 5: the new flops join the scan chains

source flow/load_corners.tcl
source flow/save.tcl
source flow/scan_clocks.tcl
source $::env(ECO_DIR)/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_label {inst} {
  lassign [clock_source [$inst findITerm CLK]] source inverted
  return "$source/[expr {$inverted ? "fall" : "rise"}]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# the cell on a chain after a net, past the buffers and inverter pairs that repair put on
# it: a flop's SI, a lockup latch's D or a lane's scan input
proc next_on_chain {net} {
  set queue [list $net]
  for {set k 0} {$k < [llength $queue] && $k < 200} {incr k} {
    foreach iterm [[lindex $queue $k] getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])
          || [string match scan_in* $pin]} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return NULL
}

proc scan_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [[$inst findITerm QN] getNet]
  }
  if {[string match DLL* $master]} {
    return [[$inst findITerm Q] getNet]
  }
  return NULL
}

# chains as lists of cells on them, walked from each scan_in port
proc read_chains {} {
  set chains {}
  set chain 0
  while {[set port [$::block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set members {}
    set net [$port getNet]
    while {$net ne "NULL"} {
      set iterm [next_on_chain $net]
      if {$iterm eq "NULL"} {
        break
      }
      lappend members $iterm
      set net [scan_output $iterm]
    }
    lappend chains $members
    incr chain
  }
  return $chains
}

# new flops: scan flops with nothing on SI
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_flops $inst
  }
}

# Each group of new flops behind one clock gate or port is put into the
# link between two chained flops of the same clock that lies nearest the
# group's middle, in an order that walks from the link's first flop to its
# second.
set groups {}
foreach inst $new_flops {
  dict lappend groups [gate_or_port [$inst findITerm CLK]] $inst
}
dict for {gate flops} $groups {
  set chains [read_chains]
  set label [clock_label [lindex $flops 0]]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [location $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $flops]}]
  set center_y [expr {$sum_y / [llength $flops]}]

  set best ""
  set best_distance 0
  set chain 0
  foreach members $chains {
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      set first [[lindex $members $k] getInst]
      set second [[lindex $members [expr {$k + 1}]] getInst]
      if {![string match SDF* [[$first getMaster] getName]] || ![string match SDF* [[$second getMaster] getName]]} {
        continue
      }
      if {[clock_label $first] ne $label || [clock_label $second] ne $label || [$second isDoNotTouch]} {
        continue
      }
      lassign [location $first] x1 y1
      lassign [location $second] x2 y2
      set distance [expr {abs(($x1 + $x2) / 2 - $center_x) + abs(($y1 + $y2) / 2 - $center_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $first $second]
        set best_distance $distance
      }
    }
    incr chain
  }
  if {$best eq ""} {
    error "eco: no chain link of clock $label"
  }
  lassign $best chain first second

  # nearest neighbour walk from the first flop
  set order {}
  set rest $flops
  lassign [location $first] x y
  while {[llength $rest] > 0} {
    set pick 0
    set pick_distance 1e9
    for {set k 0} {$k < [llength $rest]} {incr k} {
      lassign [location [lindex $rest $k]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $pick_distance} {
        set pick $k
        set pick_distance $distance
      }
    }
    set flop [lindex $rest $pick]
    lappend order $flop
    set rest [lreplace $rest $pick $pick]
    lassign [location $flop] x y
  }

  # The new flops go after the link's buffers, which keep their hold
  # margin in front of the first of them.
  set second_in [$second findITerm SI]
  set source_net [$second_in getNet]
  $second_in disconnect
  set enable_net [[$first findITerm SE] getNet]
  foreach flop $order {
    odb::dbITerm_connect [$flop findITerm SI] $source_net
    odb::dbITerm_connect [$flop findITerm SE] $enable_net
    set source_net [[$flop findITerm QN] getNet]
  }
  set wire [$enable_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbITerm_connect $second_in $source_net
  foreach net [list [[[lindex $order 0] findITerm SI] getNet] $source_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $order] flops of $label into chain $chain between [$first getName] and [$second getName]"
}

# the chain table, as the layout's scan stitch writes it
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position instance clock x_um y_um"
set chain 0
foreach members [read_chains] {
  set position 0
  foreach iterm $members {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [location $inst] x y
      puts $listing [format "%d %d %s %s %.2f %.2f" $chain $position [$inst getName] [clock_label $inst] $x $y]
      incr position
    } elseif {[string match scan_in* [[$iterm getMTerm] getName]]} {
      puts $listing [format "%d %d %s/%s lane - -" $chain $position [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  incr chain
}
close $listing

save_stage 7_4_scan
