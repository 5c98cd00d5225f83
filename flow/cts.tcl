# Clock tree of the registers, an early branch for the macro clock gates,
# then setup and hold repair against the built tree

source flow/load_corners.tcl
source flow/save.tcl
source flow/reports.tcl
source flow/clock_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

# port buffers
# Inputs that reach logic other than registers and buffers get a buffer of
# their own at the pin. The clock, scan_en and test_mode are left out,
# because they are the tree's root or held constant in every mode.
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk scan_en test_mode}} {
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
puts "input buffers: [llength $buffered] ([join $buffered {, }])"

# Every output is driven by a buffer or inverter of its own. A scan chain's
# last flop drives its scan_out port and its functional loads at once.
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
puts "output buffers: [llength $buffered] ([join $buffered {, }])"
detailed_placement

# macro clock gates
# Each macro is clocked through the clock gate of its wrapper. The gates are
# taken off the clock net while the tree is built, so that the tree builder
# neither balances the macros against the registers nor puts them on a
# macro tree of their own, and are hung on a branch from the root after it.
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "macro [$inst getName] is not clocked through a clock gate"
  }
  if {[[$gate findITerm CLK] getNet] ne $clock_net} {
    error "clock gate [$gate getName] is not on the clock port's net"
  }
  lappend gates $gate
}
# The wrapper's ICGx1 takes about 200 ps at the slow corner into the macro's
# 25 fF clock pin, with a 435 ps edge, and ICGx5 still gave a 71 ps edge at
# its output. ICGx8DC has the same function and pins.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  $gate swapMaster $gate_master
}
puts "clock tree: [llength $gates] macro clock gates taken off [$clock_net getName] and sized to [$gate_master getName]"

# register tree
# The constraints' 60 ps clock-path limit holds at every corner. The tree
# is built to 54 ps at the slow corner, because the builder bounds the sink
# pins only and a reroute can move a leaf by a few ps.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 \
  {*}[sink_slew_options 54]

# macro branch
# One buffer at the middle of the gates takes the clock port's net, ahead of
# the tree's root buffer, and drives a buffer between the two gates of each
# macro pair. The gates stand above their macros' clock pins along the south
# band, so the branch is a single M5 run. Placed nearer the port, the first
# buffer made the branch 25 ps slower. Driven from it alone, the six
# ICGx8DC clock pins saw 69 ps edges at the slow corner.
set sum_x 0
set sum_y 0
foreach gate $gates {
  lassign [$gate getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_buffer [odb::dbInst_create $block $buffer_master clk_macro_buf]
set branch_net [odb::dbNet_create $block clk_macro]
$branch_net setSigType CLOCK
odb::dbITerm_connect [$branch_buffer findITerm A] $clock_net
odb::dbITerm_connect [$branch_buffer findITerm Y] $branch_net
$branch_buffer setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
$branch_buffer setPlacementStatus PLACED

set gates_by_x [lsort -integer -index 1 [lmap gate $gates {list $gate [lindex [$gate getLocation] 0]}]]
set pair 0
foreach {first second} [lmap item $gates_by_x {lindex $item 0}] {
  set pair_buffer [odb::dbInst_create $block $buffer_master clk_pair_buf_$pair]
  set pair_net [odb::dbNet_create $block clk_pair_$pair]
  $pair_net setSigType CLOCK
  odb::dbITerm_connect [$pair_buffer findITerm A] $branch_net
  odb::dbITerm_connect [$pair_buffer findITerm Y] $pair_net
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  foreach gate [list $first $second] {
    odb::dbITerm_connect [$gate findITerm CLK] $pair_net
  }
  $pair_buffer setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $pair_buffer setPlacementStatus PLACED
  incr pair
}
global_connect
detailed_placement

# register tree delay
# The macro branch is shorter than the register tree by less than the tap
# that macro hold needs, so buffers go in ahead of the tree's root until the
# registers' mean arrival at the slow corner lies 105 ps behind the latest
# macro clock pin. That is about 60 ps at the fast corner, against the 45 ps
# that macro hold needs there.
set tap_target 105.0
set root_pin ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_buffer} {
    set root_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
estimate_parasitics -placement
set delay_buffers {}
for {set stage 1} {1} {incr stage} {
  set tap [least_macro_tap slow]
  puts [format "clock tree: macro tap %.1f ps at the slow corner with %d delay buffers" $tap [llength $delay_buffers]]
  if {$tap >= $tap_target || $stage > 4} {
    break
  }
  set delay_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root_pin] \
    -buffer_name clk_delay_$stage -net_name clk_delay_$stage]
  lappend delay_buffers $delay_buffer
  set root_pin "[get_full_name $delay_buffer]/A"
  detailed_placement
  estimate_parasitics -placement
}
if {$tap < $tap_target} {
  error [format "clock tree: the macro tap is %.1f ps after four delay buffers" $tap]
}

# pin buffer
# Both branches leave the clock pin on long wires, which gave the pin's net
# a 78 ps edge at the slow corner behind the chip's driver. One buffer at
# the pin drives both, so each branch gains the same delay.
set pin_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_ports clk]] \
  -buffer_name clk_pin_buf -net_name clk_pin]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
[$block findInst [get_full_name $pin_buffer]] setLocation [$pin_box xMin] [$pin_box yMin]
detailed_placement

set_dont_touch [get_cells {clk_pin_buf* clk_macro_buf clk_pair_buf_* clk_delay_*}]
set_dont_touch [get_nets {clk_pin* clk_macro clk_pair_* clk_delay_*}]

# constraints again, with port budgets at the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
write_clock_report $::env(RESULTS_DIR)/4_1_cts.tree.txt

# setup, then hold at both corners
# The margins are those of the last repair after routing (20 ps setup, 9 ps
# hold), so that no later stage has to buy them back. Hold repair pads only
# the ends that miss its margin, with the kit's two slowest delay cells.
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 20
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end \
  > $::env(RESULTS_DIR)/4_1_cts.hold_before.txt
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_hold 9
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
write_clock_report $::env(RESULTS_DIR)/4_1_cts.clock.txt
write_stage_reports 4_1_cts

save_stage 4_1_cts
