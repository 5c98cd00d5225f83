# Scan stitching by location, after a first global placement
#
# In a lane each chain runs from its scan_in port down one vertical strip of
# the die and back up, and ends on its scan_out port. In the engine chain k
# takes a segment of the top's flops and then enters chain k % 4 of lane
# k / 4, whose scan_out becomes the engine's scan_out[k]. A lockup latch
# (DLLx1, open while its clock is low) sits wherever a chain passes to
# another clock and wherever it enters a lane.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains must not end on the first stage of a synchronizer, where the
# capture of the last shift would meet the other clock.
set sync_pattern {*stage1_q*}

source flow/scan_clocks.tcl

# output net of a pin, made if the pin drives nothing yet
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

# flops in a loop: down the west half of their strip, up the east half,
# in bands of 2 um, each band walked across
proc loop_order {flops} {
  set band 2.0
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set down {}
  set up {}
  foreach flop [lrange $flops 0 [expr {$half - 1}]] {
    set row [expr {int([lindex $flop 2] / $band)}]
    set x [lindex $flop 1]
    lappend down [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $flop]
  }
  foreach flop [lrange $flops $half end] {
    set row [expr {int([lindex $flop 2] / $band)}]
    set x [lindex $flop 1]
    lappend up [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  # lsort is stable: sort by x first, then by band
  set order {}
  foreach item [concat [lsort -integer -index 0 [lsort -real -index 1 $down]] \
                       [lsort -integer -index 0 [lsort -real -index 1 $up]]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# the last flop that is no synchronizer's first stage moves to the end
proc sync_away_from_end {order pattern} {
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [string match $pattern [[lindex $order $k 0] getName]]} {incr k -1} {}
  if {$k < 0} {
    error "scan: a run of one clock holds only synchronizer stages"
  }
  if {$k == $last} {
    return $order
  }
  return [concat [lreplace $order $k $k] [list [lindex $order $k]]]
}

# a latch from the net behind the last flop, clocked as that flop
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
proc lockup {block master source_net clock_net name} {
  set latch [odb::dbInst_create $block $master $name]
  odb::dbITerm_connect [$latch findITerm D] $source_net
  odb::dbITerm_connect [$latch findITerm CLK] $clock_net
  set net [odb::dbNet_create $block "${name}_q"]
  odb::dbITerm_connect [$latch findITerm Q] $net
  incr ::lockups
  return $net
}

# the chain's last net takes over a scan_out port that the RTL ties low
proc drive_port {block port_name net} {
  set port [$block findBTerm $port_name]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied eq "NULL" || [llength [$tied getBTerms]] > 0} {
    return
  }
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
}

# flops of every clock that a chain takes, with place and clock
set flops {}
set lanes {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "ntt_lane"} {
    regexp {lane([0-3])$} [$inst getName] -> index
    dict set lanes $index $inst
    continue
  }
  # Spare flops stay off the chains, since a metal change must not break one.
  if {![regexp {^SDF([HL])} $master_name -> edge] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted
  if {$source in $unchained_clocks} {
    continue
  }
  if {$edge eq "L"} {
    set inverted [expr {!$inverted}]
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    "$source/[expr {$inverted ? "fall" : "rise"}]"]
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $flops] < $chain_count} {
  error "scan: [llength $flops] flops for $chain_count chains"
}

# Strips of equal count, west to east. In the engine the west strips serve
# the chains of the west lanes (0 and 2) and the east strips those of the
# east lanes.
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
if {[dict size $lanes] > 0} {
  set chain_of_strip {}
  foreach lane {0 2 1 3} {
    foreach lane_chain {0 1 2 3} {
      lappend chain_of_strip [expr {4 * $lane + $lane_chain}]
    }
  }
} else {
  set chain_of_strip [lsearch -all [lrepeat $chain_count x] x]
}
set chains [lrepeat $chain_count {}]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set members [lrange $flops [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
  # One clock after the other, so that a segment changes clock at most a
  # few times. A clock's run ends at a lockup latch, a lane or the port, so
  # it must not end on a synchronizer's first stage.
  set order {}
  foreach clock [lsort -unique [lmap flop $members {lindex $flop 3}]] {
    lappend order {*}[sync_away_from_end [loop_order [lsearch -all -inline -index 3 -exact $members $clock]] $sync_pattern]
  }
  lset chains [lindex $chain_of_strip $strip] $order
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position instance clock x_um y_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$in_port getNet]
  # the RTL joins the engine's scan_in straight to the lane, which now
  # follows the top segment
  if {[dict size $lanes] > 0} {
    set lane [dict get $lanes [expr {$chain / 4}]]
    set lane_chain [expr {$chain % 4}]
    set lane_in [$lane findITerm "scan_in\[$lane_chain\]"]
    set lane_out [$lane findITerm "scan_out\[$lane_chain\]"]
    $lane_in disconnect
  }

  set previous_clock ""
  set position 0
  foreach flop $order {
    lassign $flop inst x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set source_net [lockup $block $lockup_master $source_net \
        [[$previous_inst findITerm CLK] getNet] "scan_lockup_${chain}_$position"]
    }
    odb::dbITerm_connect [$inst findITerm SI] $source_net
    set source_net [output_net $block [$inst findITerm QN]]
    puts $listing [format "%d %d %s %s %.2f %.2f" $chain $position [$inst getName] $clock $x $y]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  if {[dict size $lanes] > 0} {
    if {$position > 0} {
      set source_net [lockup $block $lockup_master $source_net \
        [[$previous_inst findITerm CLK] getNet] "scan_lockup_${chain}_lane"]
    }
    odb::dbITerm_connect $lane_in $source_net
    puts $listing [format "%d %d %s/scan_in\[%d\] lane - -" $chain $position [$lane getName] $lane_chain]
    set source_net [output_net $block $lane_out]
  }
  drive_port $block "scan_out\[$chain\]" $source_net
}
close $listing
puts "scan: [llength $flops] flops in $chain_count chains of up to $per_chain, $lockups lockup latches"
