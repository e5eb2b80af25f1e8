set corners {slow SLOW_LIBS fast FAST_LIBS}
set from_stage 5_4_setup
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1

# The constraints set the port budgets from the clock's mean arrival when they are read. Release
# 2.1 reads them before the extracted wires (EXTRACTED_BUDGETS = 0). Sign-off reads the wires
# first, and so do these stages with EXTRACTED_BUDGETS = 1.
if {$::env(EXTRACTED_BUDGETS)} {
  read_spef $build/5_3_trim.spef
}
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
if {!$::env(EXTRACTED_BUDGETS)} {
  read_spef $build/5_3_trim.spef
}
set_dont_use $::env(LAYOUT_DONT_USE)

# HOLD ECO
# The routed wires take up to 3 ps from the hold margins that were repaired on global-route
# wires, so endpoints under the margin (11 ps at FF, HOLD_ECO_MARGIN) on the extracted wires take
# hold buffers here. Only the new cells may move, and only the nets whose pins changed or moved are
# routed again.
set margin $::env(HOLD_ECO_MARGIN)
set locations [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
  dict set locations $inst [$inst getLocation]
}
foreach net [$block getNets] {
  dict set pins $net [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]

global_route -start_incremental
# HOLD_ECO_SETUP_MARGIN, where given, is the setup slack that the hold buffers may not eat into.
set setup_guard {}
if {$::env(HOLD_ECO_SETUP_MARGIN) ne ""} {
  set setup_guard [list -setup_margin $::env(HOLD_ECO_SETUP_MARGIN)]
}
repair_timing -hold -hold_margin $margin {*}$setup_guard {*}$::env(HOLD_REPAIR_OPTIONS)

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $locations $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set added 0
set rerouted {}
foreach inst [$block getInsts] {
  if {![dict exists $locations $inst]} {
    incr added
  } elseif {[$inst getLocation] eq [dict get $locations $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend rerouted [$iterm getNet] }
  }
}
foreach net [$block getNets] {
  if {![dict exists $pins $net] || [dict get $pins $net] ne [lsort [lmap iterm [$net getITerms] { $iterm getId }]]} {
    lappend rerouted $net
  }
}
set count 0
foreach net [lsort -unique $rerouted] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr count
}
puts "hold ECO: $added cells added, $count nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/5_5_drc.rpt -verbose 1

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_5_hold.spef
read_spef $build/5_5_hold.spef

set out [open $build/reports/5_5_hold.txt w]
puts $out [format "setup at SS: %.1f ps before, %.1f ps after" $setup_before [sta::worst_slack -max -corner slow]]
puts $out [format "hold at FF: %.1f ps before, %.1f ps after (margin %s ps)" \
  $hold_before [sta::worst_slack -min -corner fast] $margin]
puts $out "$added hold buffers added, $count nets routed again"
close $out

save_stage 5_5_hold
