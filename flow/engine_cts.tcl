# Engine clock tree: register tree, early branches for the lanes and the
# reorder buffer's banks, then repair

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl
source flow/engine_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_name {inst pin} {
  return "[$inst getName]/$pin"
}

# port buffers
# Inputs that reach logic other than registers and buffers get a buffer of
# their own at the pin. Clock ports, scan_en and test_mode are left out,
# because they are tree roots or held constant in every mode.
set skipped {clk rp_clk tck scan_en test_mode}
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $skipped} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || !([$master isSequential] || [string match BUF* [$master getName]])} {
      lappend buffered $name
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
        -buffer_name input_buffer -net_name input_net
      break
    }
  }
}
puts "input buffers: [llength $buffered]"

set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffered [$bterm getName]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
        -buffer_name output_buffer -net_name output_net
    }
  }
}
puts "output buffers: [llength $buffered]"
detailed_placement

# branch gates
# Each lane and each bank is clocked through a gate of the top. The banks'
# gates sit behind the reorder buffer's own gate.
set lane_gates {}
set lane_pins {}
set lane_insts {}
set bank_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set gate [net_driver [[$inst findITerm clk] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked through a clock gate"
  }
  if {[$master getName] eq "ntt_lane"} {
    lappend lane_gates $gate
    dict set lane_pins $gate [pin_name $inst clk]
    dict set lane_insts $gate $inst
  } else {
    lappend bank_gates $gate
  }
}
set rob_gate [net_driver [[[lindex $bank_gates 0] findITerm CLK] getNet]]
foreach gate $bank_gates {
  if {[net_driver [[$gate findITerm CLK] getNet]] ne $rob_gate} {
    error "bank gate [$gate getName] is not behind [$rob_gate getName]"
  }
}
if {[llength $lane_gates] != 4 || [llength $bank_gates] != 8} {
  error "expected 4 lane gates and 8 bank gates, found [llength $lane_gates] and [llength $bank_gates]"
}

# The wrappers' ICGx1 is slow into a lane's 14 fF clock pin, a macro's
# 25 fF one or a subtree's root, and ICGx5 still gave a bank's clock pin a
# 70 ps edge at the slow corner. ICGx8DC has the same function and pins.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# The lane and bank gates leave the tree while it is built. The tree builder
# would balance a lane on its own figure for the lane's insertion delay,
# about 50 ps below the mean of the lane's registers, and the banks on the
# registers' mean. Both come back on early branches.
foreach gate [concat $bank_gates $lane_gates] {
  [$gate findITerm CLK] disconnect
}

# register tree
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 \
  {*}[sink_slew_options 54]
estimate_parasitics -placement

# A clock wire from a pin or a buffer through repeaters at the given
# points, and then one every 45 um to the load.
proc clock_route {from_net points to_iterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign [lindex $points end] x1 y1
  lassign [[$to_iterm getInst] getLocation] x2 y2
  set count [expr {max(0, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / 45000.0)) - 1)}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    lappend points [list [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]]
  }
  set net $from_net
  set index 0
  foreach point $points {
    incr index
    set repeater [odb::dbInst_create $block $master ${name}_$index]
    set next [odb::dbNet_create $block ${name}_net_$index]
    $next setSigType CLOCK
    odb::dbITerm_connect [$repeater findITerm A] $net
    odb::dbITerm_connect [$repeater findITerm Y] $next
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    set net $next
  }
  odb::dbITerm_connect $to_iterm $net
  return $index
}

# split point
# The register tree's own trunk runs from the west pin to the spine's
# centre. The lane and bank branches leave it where it first fans out, so
# that the trunk is common to every check across the lane boundary and
# between the banks and the top's registers, and the timer's pessimism
# removal gives its derated part back.
set clock_net [[$block findBTerm clk] getNet]
set split_net $clock_net
while {1} {
  set loads [lmap iterm [$split_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set next [[[lindex $loads 0] getInst] findITerm Y]
  set split_net [$next getNet]
}
set split_buffer [net_driver $split_net]
if {$split_buffer eq ""} {
  error "clock tree: the register tree does not fan out behind a buffer"
}
set register_loads [lmap iterm [$split_net getITerms] {expr {[$iterm isInputSignal] ? [pin_name [$iterm getInst] [[$iterm getMTerm] getName]] : [continue]}}]
lassign [$split_buffer getLocation] split_x split_y
puts [format "clock tree: trunk splits at %s (%.1f, %.1f) um into %d branches" \
  [$split_buffer getName] [expr {$split_x / 1000.0}] [expr {$split_y / 1000.0}] [llength $register_loads]]

# bank branch
# Each bank gate moves beside its macro's clock pin, since the placer puts
# the west banks' gates by their enables in the middle of the spine, up to
# 170 um from the macro. The reorder buffer's gate moves to the middle of
# the bank gates, and their own tree starts from a buffer beside it.
set sum_x 0
set sum_y 0
foreach gate $bank_gates {
  set macro_clock ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_clock $iterm
    }
  }
  if {$macro_clock eq ""} {
    error "bank gate [$gate getName] clocks no macro"
  }
  lassign [$macro_clock getAvgXY] found x y
  $gate setLocation $x $y
  incr sum_x $x
  incr sum_y $y
}
detailed_placement
$rob_gate setLocation [expr {$sum_x / 8}] [expr {$sum_y / 8}]
set bank_root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clk_bank_root]
set bank_net [odb::dbNet_create $block clk_bank]
$bank_net setSigType CLOCK
odb::dbITerm_connect [$bank_root findITerm A] [[$rob_gate findITerm GCLK] getNet]
odb::dbITerm_connect [$bank_root findITerm Y] $bank_net
foreach gate $bank_gates {
  odb::dbITerm_connect [$gate findITerm CLK] $bank_net
}
$bank_root setLocation {*}[$rob_gate getLocation]
$bank_root setPlacementStatus PLACED
set rob_clock [$rob_gate findITerm CLK]
$rob_clock disconnect
odb::dbITerm_connect $rob_clock $split_net
global_connect
detailed_placement
clock_tree_synthesis -clk_nets clk_bank \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 \
  {*}[sink_slew_options 54] \
  -no_insertion_delay

# lane branch
# Each lane gate moves beside its lane's clock pin, and a small tree from a
# buffer among them takes the clock from the split.
set sum_x 0
set sum_y 0
foreach gate $lane_gates {
  lassign [[[dict get $lane_insts $gate] findITerm clk] getAvgXY] found x y
  $gate setLocation $x $y
  incr sum_x $x
  incr sum_y $y
}
detailed_placement
set lane_root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clk_lane_root]
set lane_net [odb::dbNet_create $block clk_lanes]
$lane_net setSigType CLOCK
odb::dbITerm_connect [$lane_root findITerm A] $split_net
odb::dbITerm_connect [$lane_root findITerm Y] $lane_net
foreach gate $lane_gates {
  odb::dbITerm_connect [$gate findITerm CLK] $lane_net
}
$lane_root setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
$lane_root setPlacementStatus PLACED
global_connect
detailed_placement
clock_tree_synthesis -clk_nets clk_lanes \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 \
  {*}[sink_slew_options 54] \
  -no_insertion_delay
estimate_parasitics -placement

# register delay
# The lanes' registers sit about 270 ps behind their clock pins, so the
# top's registers are early. Buffers after the split, on the register
# branches alone, delay them, and the last one added is the last that keeps
# every lane at or behind the top's mean at the slow corner. No lane may end
# ahead of it, because the 1,024 paths from the lanes' outputs into the
# crossbar meet hold narrowly. A tree that put the lanes 2.4 ps ahead at FF,
# where release 2.0 had them 7.6 ps behind, took about 620 more hold cells
# there. The first buffer drives the branches' 90 um of wire, so it is a
# BUFx12f, and each further one moves the lanes by about 24 ps.
proc lane_offsets {scene} {
  set offsets {}
  dict for {pin values} [dict get [engine_clock_figures $scene] lanes] {
    lappend offsets [lindex $values 1]
  }
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

proc least_bank_tap {scene} {
  set tap 1e9
  dict for {pin values} [dict get [engine_clock_figures $scene] banks] {
    set tap [expr {min($tap, [lindex $values 1])}]
  }
  return $tap
}

set register_delays 0
set step 0.0
set earliest_before ""
for {set stage 1} {$stage <= 16} {incr stage} {
  lassign [lane_offsets slow] earliest latest
  if {$earliest_before ne ""} {
    set step [expr {$earliest_before - $earliest}]
  }
  puts [format "clock tree: %d register delay buffers, lanes %+.1f to %+.1f ps from the top's mean at the slow corner" \
    $register_delays $earliest $latest]
  if {$earliest - $step < 0.0} {
    break
  }
  set cell [expr {$register_delays == 0 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set delay_buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $register_loads] \
    -buffer_name clk_register_delay -net_name clk_register_delay]
  set register_loads [list "[get_full_name $delay_buffer]/A"]
  incr register_delays
  set earliest_before $earliest
  detailed_placement
  estimate_parasitics -placement
}

# A delay buffer ahead of a lane's gate brings a lane that the prediction
# left ahead of the top's mean back behind it.
foreach gate $lane_gates {
  set lane_pin [dict get $lane_pins $gate]
  for {set stage 1} {$stage <= 8} {incr stage} {
    set offset [lindex [dict get [dict get [engine_clock_figures slow] lanes] $lane_pin] 1]
    puts [format "clock tree: %s registers %+.1f ps from the top's mean" $lane_pin $offset]
    if {$offset >= 0.0} {
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [pin_name $gate CLK]] \
      -buffer_name clk_lane_delay -net_name clk_lane_delay
    detailed_placement
    estimate_parasitics -placement
  }
}

# The reorder buffer's own registers are then early, and delay buffers
# ahead of their subtree take them back to the top's mean. The first one
# drives the registers, so it is a BUFx12f. A BUFx4 gave them 79 ps edges
# at the slow corner.
set load_pins {}
foreach iterm [[[$rob_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $bank_root} {
    lappend load_pins [pin_name [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
set rob_net [[[$rob_gate findITerm GCLK] getNet] getName]
set top_mean [dict get [clock_figures [lindex [clock_tree_pins clk] 1] slow] mean]
for {set stage 1} {$stage <= 16} {incr stage} {
  set rob_mean [subtree_mean $rob_net slow]
  puts [format "clock tree: reorder-buffer registers at %.1f ps, top mean %.1f ps, %d delay buffers" \
    $rob_mean $top_mean [expr {$stage - 1}]]
  if {$rob_mean >= $top_mean - 10.0} {
    break
  }
  set cell [expr {$stage == 1 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set delay_buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
    -buffer_name clk_rob_delay -net_name clk_rob_delay]
  set load_pins [list "[get_full_name $delay_buffer]/A"]
  detailed_placement
  estimate_parasitics -placement
}
if {$rob_mean < $top_mean - 10.0} {
  error [format "clock tree: reorder-buffer registers still %.1f ps ahead" [expr {$top_mean - $rob_mean}]]
}
# bank tap
# Macro hold needs the banks 45 ps ahead of the top's registers at the fast
# corner. Any more costs hold buffers on the read data into the output
# interface, so buffers of about 13 ps ahead of the bank tree take the
# least tap back to between 49 and 62 ps.
set tap_high 62.0
for {set stage 1} {$stage <= 12} {incr stage} {
  set tap [least_bank_tap fast]
  puts [format "clock tree: least bank tap %.1f ps at the fast corner" $tap]
  if {$tap <= $tap_high} {
    break
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [pin_name $bank_root A]] \
    -buffer_name clk_bank_delay -net_name clk_bank_delay
  detailed_placement
  estimate_parasitics -placement
}

foreach scene {slow fast} {
  set tap [least_bank_tap $scene]
  puts [format "clock tree: least bank tap %.1f ps at the %s corner" $tap $scene]
}
if {$tap < 45.0} {
  error [format "clock tree: the bank tap is %.1f ps at the fast corner" $tap]
}

# port wires
# The register port's and the TAP's trees serve the spine, 140 um from
# their pins on the north edge. Each tree's root moves to the channel's
# mouth, and its wire takes a repeater in each band of channel rows on the
# way. The core clock's wire takes one at its pin.
set bands {}
foreach row [$block getRows] {
  if {[regexp {^channel_(north|middle)_} [$row getName] -> band]} {
    set box [$row getBBox]
    dict lappend bands $band [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[dict size $bands] != 2} {
  error "clock tree: the channel has no bands of repeater rows"
}
set channel_points {}
foreach band {north middle} {
  set xs {}
  set ys {}
  foreach {x y} [dict get $bands $band] {
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $ys] / 2}]
  lappend channel_points [list [lindex $xs 0] [lindex [lsort -integer $ys] $middle]]
}
set lane0_box [[$block findInst u_lane0] getBBox]
set mouth [list [lindex $channel_points 0 0] [expr {[$lane0_box yMin] - 2 * [$block getDbUnitsPerMicron]}]]

foreach port {clk rp_clk tck} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "clock tree: $port has [llength $loads] loads, where its tree's root was due"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set root_input [lindex $loads 0]
  if {$port eq "clk"} {
    set points [list [list [$box xMin] [$box yMin]]]
  } else {
    set points $channel_points
    [$root_input getInst] setLocation {*}$mouth
  }
  $root_input disconnect
  set count [clock_route $port_net $points $root_input clk_port_${port}]
  puts "clock tree: $port reaches its root through $count repeaters"
}
global_connect
detailed_placement

set_dont_touch [get_cells -quiet {clk_bank_root clk_bank_delay* clk_lane_* clk_rob_delay* clk_register_delay* clk_port_*}]
set_dont_touch [get_nets -quiet {clk_bank clk_bank_delay* clk_lane* clk_rob_delay* clk_register_delay* clk_port_*}]

# constraints again, with port budgets at the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
write_engine_clock_report $::env(RESULTS_DIR)/4_1_cts.tree.txt

# setup, then hold at both corners
# The margins are those of the last repair after routing (25 ps setup, 7 ps
# hold). Setup repair takes few-cell steps, each kept only where it gains
# more than its cells cost, as at global route. Release 2.1's buffering
# step added 150 buffers here. In release 2.2 the repair kept none of its
# steps: the worst path, from u_in_if.valid_q to lane 1's clock gate
# enable, stayed 102.6 ps short at SS, and global route's repair closed
# it by sizing (run engine-area-4).
set cells_before [llength [$block getInsts]]
repair_design
repair_setup_few_cells 25
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end \
  > $::env(RESULTS_DIR)/4_1_cts.hold_before.txt
# Hold repair may use the kit's two slowest delay cells. HB4xp67 gives
# about 35 ps at the fast corner in the area of a BUFx4, against 15 ps for a
# BUFx2, and the other repairs keep to buffers.
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_hold 7
set_dont_use $delay_cells
detailed_placement
improve_placement
check_placement
puts "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

global_connect
check_supplies
check_macros
check_constraints

estimate_parasitics -placement
write_engine_clock_report $::env(RESULTS_DIR)/4_1_cts.clock.txt
write_stage_reports 4_1_cts

save_stage 4_1_cts
