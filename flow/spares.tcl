# SPARE CELL CLUSTERS
# Each cluster is one row of gates and a flop for later metal-only fixes, all on the LVT
# threshold, with every input tied low by the cluster's own tie cell. They stand at the
# centres of regions that hold equal shares of the placed logic, so that the clusters follow its
# density. The gates are dont_touch so that no repair sizes or removes them. The flop is left
# free, because the tree builder stops on a dont_touch flop.
set spare_kinds {
  inv_a  INVx2_ASAP7_75t_L
  inv_b  INVx2_ASAP7_75t_L
  buf_a  BUFx2_ASAP7_75t_L
  buf_b  BUFx2_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  and2   AND2x2_ASAP7_75t_L
  or2    OR2x2_ASAP7_75t_L
  xor2   XOR2x1_ASAP7_75t_L
  mux    AO22x1_ASAP7_75t_L
  aoi21  AOI21x1_ASAP7_75t_L
  oai21  OAI21x1_ASAP7_75t_L
  flop   DFFHQNx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# PLACED LOGIC
# Centre and area of every standard cell that the global placement has placed.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} { continue }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$master getWidth] * [$master getHeight]}]]
}

# REGIONS OF EQUAL LOGIC
# The core is cut across its longer side where the area splits in the ratio of the clusters on
# each side, until each region holds one cluster, which stands at the placed cell nearest to
# the region's centre of area.
proc spare_sites {cells count} {
  if {$count == 1} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_area 0.0
    foreach cell $cells {
      lassign $cell x y area
      set sum_x [expr {$sum_x + $x * $area}]
      set sum_y [expr {$sum_y + $y * $area}]
      set sum_area [expr {$sum_area + $area}]
    }
    set centre_x [expr {$sum_x / $sum_area}]
    set centre_y [expr {$sum_y / $sum_area}]
    set best {}
    set best_distance inf
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
    return [list $best]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]
  set total 0.0
  foreach cell $sorted { set total [expr {$total + [lindex $cell 2]}] }
  set first [expr {$count / 2}]
  set target [expr {$total * $first / $count}]
  set sum 0.0
  set cut 0
  foreach cell $sorted {
    set sum [expr {$sum + [lindex $cell 2]}]
    incr cut
    if {$sum >= $target} { break }
  }
  return [concat [spare_sites [lrange $sorted 0 $cut-1] $first] \
    [spare_sites [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set spare_count 120
set sites [spare_sites $logic $spare_count]

# CLUSTERS
# Named spare_cNNN_KIND, with the tie net spare_cNNN_low. The cells are set side by side from
# the site, and the detailed placement makes them legal.
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set cluster 0
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_c%03d" $cluster]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set offset [$tie_master getWidth]
  foreach {kind name} $spare_kinds {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
puts "spare cells: $cluster clusters of [expr {[llength $spare_kinds] / 2 + 1}] cells"

# SPARE REPORT
# Cells and area with and without the spares, and the largest distance from a standard cell
# to the nearest cluster, which is taken at the cluster's tie cell.
proc report_spares {file} {
  set block [ord::get_db_block]
  set ties {}
  set spare_cells 0
  set spare_area 0.0
  set logic_cells 0
  set logic_area 0.0
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $area}]
      if {[string match spare_*_tie [$inst getName]]} { lappend ties $centre }
    } else {
      incr logic_cells
      set logic_area [expr {$logic_area + $area}]
      lappend logic $centre
    }
  }
  set farthest 0.0
  foreach cell $logic {
    lassign $cell x y
    set nearest inf
    foreach tie $ties {
      lassign $tie tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "spare clusters       %d" [llength $ties]]
  puts $out [format "spare cells          %d" $spare_cells]
  puts $out [format "spare area (um2)     %.2f" $spare_area]
  puts $out [format "logic cells          %d" $logic_cells]
  puts $out [format "logic area (um2)     %.2f" $logic_area]
  puts $out [format "spare share of area  %.2f%%" [expr {100.0 * $spare_area / ($spare_area + $logic_area)}]]
  puts $out [format "farthest cell from a cluster (um, x plus y)  %.2f" [expr {$farthest / $units}]]
  close $out
}
