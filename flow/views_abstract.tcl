set from_stage 6_1_fill
source flow/load.tcl
set views $::env(VIEWS)
set name $::env(VIEW_NAME)

# NETLISTS
# The timing netlist leaves out the filler and tap cells, which have no signal pins. The layout
# netlist keeps every placed cell, for LVS.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_only $master
  }
}
puts "physical-only masters left out of the timing netlist: $physical_only"
write_verilog -remove_cells $physical_only $views/$name.v
write_verilog $views/${name}_layout.v

# SUPPLY PINS
# The abstract blocks every layer that carries shapes across the whole die. The supply metal on
# M8 and M9 (straps and via pads) is therefore made pin shapes of VDD and VSS, and the special
# wires are removed from the design in memory, so that the two layers carry pins and no
# blockage. The database is not saved.
set tech [ord::get_db_tech]
set top_layers {M8 M9}
foreach net {VDD VSS} {
  set shapes [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] in $top_layers} {
          dict lappend shapes [[$sbox getTechLayer] getName] \
            [odb::newSetFromRect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $top_layers} {
          dict lappend shapes $layer [odb::newSetFromRect [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    odb::dbSWire_destroy $swire
  }

  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  dict for {layer sets} $shapes {
    foreach rect [odb::getRectangles [odb::orSets $sets]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# READ BACK
# The abstract must read as a library cell with exactly the block's ports.
read_lef $views/$name.lef
set master [[[ord::get_db] findLib $name] findMaster $::env(TOP)]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
if {$pins ne $ports} {
  puts "the abstract's pins differ from the block's ports"
  exit 1
}
puts "abstract read back: [llength $pins] pins, [$master getWidth] x [$master getHeight] database units"
