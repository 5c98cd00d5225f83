# Hand-off Liberty of one level at one corner, and at the slow corner its abstract and supply netlist
# The constraints come without drivers (NTT_VIEWS=1), since the writer
# would count the clock driver's delay into every arc, and with the tree
# built, so that the arcs carry its insertion delay.

set ::clock_tree_built 1
source flow/load.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set view $::env(HANDOFF_DIR)/$design
set check $::env(HANDOFF_CHECK)/$design
set block [ord::get_db_block]

write_timing_model -library_name ${design}_$corner $view.$corner.lib

# Port budgets count from the clock at the register nearest the mean
# arrival, early for the hold side and late for the setup side. The
# read-back of the Liberty stands the clock at the block's pin, so it needs
# that register's arrival at the same corner.
set file [open $check.$corner.arrival w]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set pin [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $name] $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin]: $text"
  }
  puts $file "$name=$early:$late"
}
close $file

if {$corner eq "slow"} {
  # outline, for the read-back of the abstract and the GDS
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set file [open $check.outline w]
  puts $file [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  close $file

  # supply pins
  # The grid leaves pins where straps meet the edge of the die. The chip
  # lands its bumps on the top straps instead, so those become the supply
  # pins, one port for each net with every strap of the named layers.
  set supply_layers [lsort $::env(HANDOFF_SUPPLY_LAYERS)]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[lsort -unique $layers] eq $supply_layers} {
        continue
      }

      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      set straps 0
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
            continue
          }
          set layer [$wire getTechLayer]
          if {[$layer getName] in $supply_layers} {
            odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            incr straps
          }
        }
      }
      if {$straps == 0} {
        error "no straps of [$net getName] on [join $supply_layers {, }]"
      }
      $bpin setPlacementStatus FIRM
      puts "supply pin [$bterm getName]: $straps straps on [join $supply_layers {, }]"
    }
  }

  write_abstract_lef -bloat_occupied_layers $view.lef

  # netlist with supplies, for the chip's LVS, without fill and taps as in the final netlist
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]
        || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -include_pwr_gnd -remove_cells [lsort -unique $physical] $view.pg.v
}
