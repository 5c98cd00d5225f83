# Hand-off Liberty of one level in one mode at one corner, and in the functional mode at the slow corner its abstract and supply netlist
# The constraints come without drivers (NTT_VIEWS=1), since the writer
# would count the clock driver's delay into every arc, and with the tree
# built, so that the arcs carry its insertion delay.

set ::clock_tree_built 1
source flow/load.tcl
source flow/view_model.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set design $::env(DESIGN_NAME)
set mode $::env(NTT_MODE)
set corner $::env(VIEW_CORNER)
set view $::env(HANDOFF_DIR)/$design
set check $::env(HANDOFF_CHECK)/$design
set block [ord::get_db_block]

# The functional views keep the library names that the engine's flow reads.
if {$mode eq "func"} {
  set library ${design}_$corner
} else {
  set library ${design}_${mode}_$corner
}

write_view $library $check.$mode.$corner $view.$mode.$corner.lib

if {$mode eq "func" && $corner eq "slow"} {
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
