set from_stage 2_2_macros
source flow/load.tcl
source $build/floorplan_geometry.tcl

# PINS
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

save_stage 2_3_pins
