set from_stage 2_3_pins
source flow/load.tcl

source $::env(PDN_SCRIPT)

# RAIL STUBS
# The rows on the register file's pin side end at the macro, and their M1 rails take supply
# only from the last strap stacks west of it. At 833 ps the cells at the ends of those stubs,
# the combiner's clock root buffer among them, dropped VSS by 2.08% (run 34), so no cell is
# placed between the farther of the two nets' last M9 straps and the macro.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set file $inst
  }
}
set file_box [$file getBBox]
set stub_start [$file_box xMin]
foreach net {VDD VSS} {
  set last ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      set center [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$center <= [$file_box xMin] && ($last eq "" || $center > $last)} {
        set last $center
      }
    }
  }
  if {$last eq ""} {
    error "no $net strap lies west of [$file getName]"
  }
  set stub_start [expr {min($stub_start, $last)}]
}

# The blockage ends at the row-end caps and taps, which are fixed and stay.
set stub_end [$file_box xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  if {[$box xMax] > $stub_start && [$box xMin] < $stub_end && [$box yMax] > [$file_box yMin]
      && [$box yMin] < [$file_box yMax]} {
    set stub_end [$box xMin]
  }
}
odb::dbBlockage_create $block $stub_start [$file_box yMin] $stub_end [$file_box yMax]
puts [format "rail stubs west of %s: %.2f um kept free of cells" [$file getName] \
  [expr {($stub_end - $stub_start) / double([$block getDbUnitsPerMicron])}]]

# Every supply pin of every instance must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_4_pdn
