set from_stage 5_1_grt
if {[info exists ::env(CONGESTION_STAGE)]} {
  set from_stage $::env(CONGESTION_STAGE)
}
source flow/load.tcl

# GCELL GRID
# The router leaves the capacity and usage of its last route in the database, per gcell and
# layer, so nothing is routed again here. Capacity is the layer's whole track count in the gcell.
# Usage is the tracks that wires take plus those lost to blockages and to the 25% layer
# adjustment, so usage above capacity is the router's overflow.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$from_stage has no gcell grid" }
set tech [[ord::get_db] getTech]
set layers {}
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [concat [$grid getGridX] [$die xMax]]
set rows [concat [$grid getGridY] [$die yMax]]

# TABLE
set header {column row xlo ylo xhi yhi}
foreach layer $layers {
  set tag [$layer getName]_[string index [$layer getDirection] 0]
  lappend header ${tag}_capacity ${tag}_usage
}
set file $build/reports/${from_stage}_congestion.tsv
if {[info exists ::env(CONGESTION_FILE)]} {
  set file $::env(CONGESTION_FILE)
}
set out [open $file w]
puts $out [join $header \t]
set total_capacity 0
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
  set xlo [expr {[lindex $columns $column] / double($micron)}]
  set xhi [expr {[lindex $columns $column+1] / double($micron)}]
  for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set line [format "%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $column $row $xlo \
      [expr {[lindex $rows $row] / double($micron)}] $xhi [expr {[lindex $rows $row+1] / double($micron)}]]
    foreach layer $layers {
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      append line [format "\t%d\t%d" $capacity [expr {int([$grid getUsage $layer $column $row])}]]
      incr total_capacity $capacity
    }
    puts $out $line
  }
}
close $out
if {$total_capacity == 0} { error "$from_stage holds no global route: every gcell has no capacity" }
puts "[expr {[llength $columns] - 1}] x [expr {[llength $rows] - 1}] gcells of\
  [lmap layer $layers {$layer getName}] written to $file"
