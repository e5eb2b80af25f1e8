set from_stage 2_3_pins
source flow/load.tcl

source $::env(PDN_SCRIPT)

# RAIL STUBS
# The rows on the register file's pin side end at the macro, and their M1 rails take supply
# only from the last strap stacks on that side of it. At 833 ps the cells at the ends of those
# stubs, the combiner's clock root buffer among them, dropped VSS by 2.08% (run 34), so no cell
# is placed between the farther of the two nets' last M9 straps and the macro. The pins face
# west (R0), or east where the file is mirrored (MY).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set file $inst
  }
}
set file_box [$file getBBox]
set east [expr {[$file getOrient] eq "MY"}]
set edge [expr {$east ? [$file_box xMax] : [$file_box xMin]}]
set stub_far $edge
foreach net {VDD VSS} {
  set last ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      set center [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$east ? ($center >= $edge && ($last eq "" || $center < $last))
                : ($center <= $edge && ($last eq "" || $center > $last))} {
        set last $center
      }
    }
  }
  if {$last eq ""} {
    error "no $net strap lies [expr {$east ? "east" : "west"}] of [$file getName]"
  }
  set stub_far [expr {$east ? max($stub_far, $last) : min($stub_far, $last)}]
}

# The blockage ends at the row-end caps and taps, which are fixed and stay.
set stub_near $edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$file_box yMin] || [$box yMin] >= [$file_box yMax]} continue
  if {!$east && [$box xMax] > $stub_far && [$box xMin] < $stub_near} {
    set stub_near [$box xMin]
  } elseif {$east && [$box xMin] < $stub_far && [$box xMax] > $stub_near} {
    set stub_near [$box xMax]
  }
}
set stub_start [expr {min($stub_near, $stub_far)}]
set stub_end [expr {max($stub_near, $stub_far)}]
odb::dbBlockage_create $block $stub_start [$file_box yMin] $stub_end [$file_box yMax]
puts [format "rail stubs %s of %s: %.2f um kept free of cells" [expr {$east ? "east" : "west"}] [$file getName] \
  [expr {($stub_end - $stub_start) / double([$block getDbUnitsPerMicron])}]]

# Every supply pin of every instance must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_4_pdn
