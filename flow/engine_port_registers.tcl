# Column port registers beside their pins, fixed while the placer spreads the rest

set block [ord::get_db_block]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

# registers by their names in the RTL, without synthesis's suffix
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}

# a register, or every bit of a register vector
proc find_registers {registers name} {
  set found {}
  dict for {key inst} $registers {
    if {$key eq $name || [regexp "^[string map {. \\. [ \\[ ] \\]} $name]\\\[\[0-9\]+\\\]\$" $key]} {
      lappend found [list $key $inst]
    }
  }
  if {[llength $found] == 0} {
    error "port register $name is not in the netlist"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc pin_y {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each register takes the row under its pin's centre, in a column counted
# from the die edge on the site grid. Rows alternate in orientation from
# the bottom. The registers stay fixed through every later stage, since
# repair and legalization had moved some 20 um from their pins.
proc place_register {inst side column y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_dbu [$site getHeight]
  set site_dbu [$site getWidth]
  set row [expr {$y / $row_dbu}]
  set width [[$inst getMaster] getWidth]
  set pitch [expr {2 * $dbu}]
  if {$side eq "west"} {
    set x [expr {[$die xMin] + $dbu + $column * $pitch}]
  } else {
    set x [expr {[$die xMax] - $dbu - $column * $pitch - $width}]
  }
  set x [expr {($x / $site_dbu) * $site_dbu}]
  $inst setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation $x [expr {$row * $row_dbu}]
  $inst setPlacementStatus FIRM
}

# data bits
# The input register of in_data[i] and the three output queue slots of
# out_data[i] stand at the bit's own pin.
set placed {}
for {set bit 0} {$bit < 256} {incr bit} {
  set inst [find_registers $registers "u_in_if.data_q\[$bit\]"]
  place_register $inst west 0 [pin_y $block "in_data\[$bit\]"]
  lappend placed $inst
  for {set slot 0} {$slot < 3} {incr slot} {
    set inst [find_registers $registers "u_out_if.queue_q\[$slot\]\[$bit\]"]
    place_register $inst east $slot [pin_y $block "out_data\[$bit\]"]
    lappend placed $inst
  }
}

# handshakes
# Every register that in_valid or out_ready reaches in the same cycle
# stands in a column of its own beside the handshake pins, one row apart.
set handshakes [list \
  west in_valid {u_in_if.ready_q u_in_if.valid_q u_in_if.count_q} \
  east out_ready {u_out_if.valid_q u_out_if.held_q u_out_if.count_q u_out_if.sent_count_q u_out_if.done_q}]
foreach {side pin names} $handshakes {
  set y [pin_y $block $pin]
  set column [expr {$side eq "west" ? 1 : 3}]
  foreach name $names {
    foreach inst [find_registers $registers $name] {
      place_register $inst $side $column $y
      lappend placed $inst
      set y [expr {$y + 2 * $row_dbu}]
    }
  }
}
puts "port registers: [llength $placed] fixed beside their pins"
set ::port_registers $placed
