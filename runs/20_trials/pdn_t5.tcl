# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails, with vertical M9 straps that are also the block's supply pins. The straps are laid
# where the floorplan expects them, so that none crosses an SRAM's pin edge.
source $build/floorplan_geometry.tcl
lassign $strap_grid strap_width strap_spacing strap_pitch strap_offset
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# The M8 straps lie midway between two rails: an M8 strap above a rail would cut that rail
# off from every stacked via along its length. The offset places a strap's centre, so that it
# keeps 75 nm from the M8 pads of the stacks on both rails.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.19 -pitch 10.8 -offset 2.835

# Stacks of two cut columns keep the vertical signal layers open between them. The cut pitch
# of 0.114 um holds V6 to V8 spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins run across each macro on M4 and take stacked vias up to the M9 straps.
# Four cut columns keep the pads within the deck's width rules: a stack as wide as the strap
# (seven columns) leaves M7 pads of 0.716 um, over the 0.64 um limit, and five give M5 pads of
# 0.48 um, an even multiple of the minimum width. Four give 0.366 um on M5 and 0.374 um on M7.
define_pdn_grid -name sram -macro -cells {fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
define_pdn_grid -name file -macro -cells {fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid file -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# RAIL STACK END CAPS
# The deck counts a V1 as capped only where M2 runs more than 5 nm past it, and the stacks'
# M2 pads stop exactly 5 nm past the outer cuts, as do the router's own V1 pads. A signal V1
# on the next M2 track then needs 30 nm to the stack's cut, corner to corner, where the tracks
# give 27 to 29 (V1.S.3). The pads are lengthened to 8 nm past the outer cuts.
set tech [ord::get_db_tech]
set end_cap [expr {round(0.008 * [$tech getDbUnitsPerMicron])}]
set m2 [$tech findLayer M2]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
        continue
      }
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set left {}
      set right {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "V1"} {
          lappend left [$box xMin]
          lappend right [$box xMax]
        } elseif {[$layer getName] eq "M2"} {
          set bottom [$box yMin]
          set top [$box yMax]
        }
      }
      odb::dbSBox_create $swire $m2 [expr {$x + [tcl::mathfunc::min {*}$left] - $end_cap}] [expr {$y + $bottom}] \
        [expr {$x + [tcl::mathfunc::max {*}$right] + $end_cap}] [expr {$y + $top}] STRIPE
    }
  }
}
