# Gcell capacity and usage of the engine's global route, one file a layer

source flow/load_corners.tcl

set block [ord::get_db_block]
set layers {M2 M3 M4 M5 M6 M7}

# the engine's global route settings, as in its stage script
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.05
set_global_routing_layer_adjustment M6 0.0
if {[$block findNonDefaultRule scan_port] eq "NULL"} {
  create_ndr -name scan_port -width {M2:M7 *3} -spacing {M2:M7 *2}
  foreach port [get_ports scan_in*] {
    assign_ndr -ndr scan_port -net [get_full_name [get_nets -of_objects $port]]
  }
}

# The router keeps, for each gcell and layer, the layer's whole track count
# as capacity and counts the tracks lost to macros, supply straps, the
# reserve and wires already in the database as usage. A route that skips
# every net gives that loss alone, and the script takes it off both.
set pass $::env(USAGE_PASS)
switch $pass {
  route {
    global_route -verbose
  }
  stored {
  }
  empty {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -skip_large_fanout_nets 0 -verbose
  }
  wires {
    global_route -skip_large_fanout_nets 0 -verbose
  }
  default {
    error "usage: USAGE_PASS is $pass, not route, stored, empty or wires"
  }
}

# gcell edges, then capacity and usage by layer
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "usage: [$block getName] holds no gcell grid"
}
set out $::env(USAGE_DIR)/$pass
set file [open $out.grid.txt w]
puts $file "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
puts $file "x [join [$grid getGridX]]"
puts $file "y [join [$grid getGridY]]"
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $file

set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach name $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  set file [open $out.$name.csv w]
  puts $file "x,y,capacity,usage"
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      puts $file "$x,$y,[$grid getCapacity $layer $x $y],[$grid getUsage $layer $x $y]"
    }
  }
  close $file
}
puts "usage: $pass grid of $columns x $rows gcells written to $out.*"
