set from_stage 3_2_scan_chains
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(LAYOUT_DONT_USE)

# ELECTRICAL REPAIR
# This also gives scan_en its buffer tree to every SE pin.
estimate_parasitics -placement
repair_design
detailed_placement

# SLACK BEFORE TIMING REPAIR
# The RTL is judged by the slack of the legal placement before any timing repair.
estimate_parasitics -placement
set report $build/reports/3_3_before_repair.txt
set out [open $report w]
puts $out "legal placement before timing repair, SS, estimated wires, ideal clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $out
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1 >> $report
run_hook 3_3_before_repair

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# SPARE CELLS
# The spares take free sites near their marks once the logic is legal, and move no other cell.
source flow/spares.tcl
set held {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_spares $build/reports/3_3_spares.txt

save_stage 3_3_dplace
