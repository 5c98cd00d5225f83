# Placed netlist for the equivalence check, whole and without scan outputs

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# physical cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]
      || [string match FILLER* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# The RTL ties scan_out low, so the ports leave both sides of the check.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(EQUIV_REMOVE_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no port matches $::env(EQUIV_REMOVE_PORTS)"
}
write_verilog -remove_cells $physical $::env(EQUIV_CHECKED_NETLIST)
puts "netlist: $removed scan output bits removed, physical cells left out: $physical"
