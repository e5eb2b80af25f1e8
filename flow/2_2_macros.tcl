set from_stage 2_1_floorplan
source flow/load.tcl
source $build/floorplan_geometry.tcl
set dbu [$block getDbUnitsPerMicron]

# MACROS
foreach place $macro_places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Every block must have been placed by the plan, inside the core and clear of the others.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} { error "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} { error "macro $name is turned ([$inst getOrient])" }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# KEEP-OUTS
# The halos stand only on the sides without pins, so they are placement blockages and row cuts
# of their own rather than the symmetric halo of the tap command.
set obstacles {}
foreach box $keepouts {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  lappend obstacles [list $x1 $y1 $x2 $y2]
}
foreach box $boxes {
  lappend obstacles [lrange $box 1 end]
}

# ROWS
# Rows are cut around macros and keep-outs; a piece under 14 um gets no tap, so it is dropped.
# A row stops one M1 spacing short of a macro, because a rail that ends on the macro's edge
# touches its M1 obstruction.
set min_piece [expr {round(14.0 * $dbu)}]
set clearance [[[[ord::get_db] getTech] findLayer M1] getSpacing]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece start end
      if {$x2 <= $start || $x1 >= $end} {
        lappend cut $piece
        continue
      }
      set left_end [expr {[$box xMin] + (($x1 - $clearance - [$box xMin]) / $site_width) * $site_width}]
      set right_start [expr {[$box xMin] + (($x2 + $clearance - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$left_end > $start} { lappend cut [list $start $left_end] }
      if {$right_start < $end} { lappend cut [list $right_start $end] }
    }
    set pieces $cut
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    if {$end - $start < $min_piece} continue
    odb::dbRow_create $block ${name}_[incr index] $site $start $y $orient HORIZONTAL \
      [expr {($end - $start) / $site_width}] $site_width
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

save_stage 2_2_macros
