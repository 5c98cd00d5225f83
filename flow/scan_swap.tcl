# Scan flop swap: every flop on a chained clock becomes its scan twin, with
# SE on scan_en. The twins keep QN alone, so the chains invert.

source flow/load.tcl
source flow/save.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

source flow/scan_clocks.tcl

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  # Spare flops keep their plain master and stay off the chains. They are
  # added after this loop, and a rerun on a database that holds them must
  # leave them as they are.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin_name]
      || [lindex [clock_source [$inst findITerm CLK]] 0] in $unchained_clocks} {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend kept "[$inst getName] $name"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$scan_inst findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$scan_inst findITerm SE] $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] sequential cells left off the chains"
set listing [open $::env(RESULTS_DIR)/2_3_scan_unswapped.txt w]
foreach line $kept {
  puts $listing $line
}
close $listing

source flow/spare_cells.tcl

global_connect
check_supplies

save_stage 2_3_scan
