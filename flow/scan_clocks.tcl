# Clocks of the scan flops

# The TAP keeps its own clock and is not on a chain.
set unchained_clocks {tck}

# clock of a clock pin: the port or cell output that it traces back to,
# through buffers, inverters and clock gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master_name kind]} {
      if {[string match INV* $kind] || [string match CKINV* $kind]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list none $inverted]
}
