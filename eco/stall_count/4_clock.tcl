# Stall counter ECO, step 4: new leaf buffers for the new flops, and margin
# at the slowest clock pin

source flow/load_corners.tcl
source flow/save.tcl
source $::env(ECO_DIR)/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# new flops by clock source
set groups {}
set file [open $::env(RESULTS_DIR)/7_1_patch.clocks.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name source
  dict lappend groups $source [$block findInst $name]
}
close $file

# Each group gets a leaf buffer of its own, beside the nearest leaf of the
# same clock source and driven by that leaf's parent, so that no existing
# leaf gains a sink and the new flops sit at the same depth as their
# neighbours. The buffer takes the nearest leaf's size, or BUFx12f where
# it has more sinks than that leaf.
set leaf_index 0
set movable {}
dict for {source flops} $groups {
  lassign [center $flops] target_x target_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [lsearch -exact $flops $inst] >= 0} {
      continue
    }
    if {[gate_or_port $clock_pin] ne $source} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no flop of clock $source in the start database"
  }
  set leaf [[net_driver [[$best findITerm CLK] getNet]] getInst]
  set parent [[$leaf findITerm A] getNet]

  set buffer_name "clkbuf_stall_count_$leaf_index"
  set net_name "clknet_stall_count_$leaf_index"
  set master [$leaf getMaster]
  set leaf_sinks [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}]
  if {[llength $flops] > $leaf_sinks} {
    set master [$db findMaster BUFx12f_ASAP7_75t_L]
  }
  set buffer [odb::dbInst_create $block $master $buffer_name]
  odb::dbITerm_connect [$buffer findITerm A] $parent
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  odb::dbITerm_connect [$buffer findITerm Y] $net
  foreach flop $flops {
    odb::dbITerm_connect [$flop findITerm CLK] $net
  }
  set wire [$parent getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $buffer setLocation $target_x $target_y
  $buffer setPlacementStatus PLACED
  lappend movable $buffer
  puts "eco: [llength $flops] flops of $source on $buffer_name ([$master getName]), beside [$leaf getName] ($leaf_sinks sinks), from [$parent getName]"
  incr leaf_index
}

# each new flop's clock, traced in the layout, is the one that synthesis gave it
set wrong 0
dict for {source flops} $groups {
  foreach flop $flops {
    set traced [gate_or_port [$flop findITerm CLK]]
    if {$traced ne $source} {
      puts "eco: [$flop getName] is clocked from $traced, the new netlist from $source"
      incr wrong
    }
  }
}
if {$wrong > 0} {
  error "eco: $wrong new flops on the wrong clock"
}

# The rob_wdata leaf read 59.99 ps at SS against the 60 ps limit, and the
# ECO's routing can move its wire, so its driver takes the next size up.
set slow_flop [$block findInst {u_xbar.rob_wdata[522]$_DFF_P_}]
if {$slow_flop eq "NULL"} {
  error "eco: no u_xbar.rob_wdata\[522\] flop"
}
set slow_driver [[net_driver [[$slow_flop findITerm CLK] getNet]] getInst]
set old_master [[$slow_driver getMaster] getName]
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set size [lsearch -exact $sizes $old_master]
if {$size < 0 || $size == [llength $sizes] - 1} {
  error "eco: leaf driver [$slow_driver getName] is $old_master, with no next size"
}
$slow_driver swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
puts "eco: [$slow_driver getName] from $old_master to [[$slow_driver getMaster] getName]"
lappend movable $slow_driver
legalize_only $movable

global_connect
save_stage 7_3_clock
