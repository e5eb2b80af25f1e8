set from_netlist $::env(BUILD)/1_synth.v
source flow/load.tcl
set reports $build/reports
file mkdir $reports

# CELLS BY UNIT
set units [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  dict update units $unit entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0.0}}] cells flops area_sum
    set entry [list [incr cells] [expr {$flops + [$master isSequential]}] [expr {$area_sum + $area}]]
  }
}
set report [open $reports/synth_units.txt w]
puts $report [format "%-14s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops area
  puts $report [format "%-14s %8d %8d %10.1f" $unit $cells $flops $area]
}
puts $report [format "%-14s %8d %8s %10.1f" total [llength [$block getInsts]] "" $cell_area]
close $report

# DESIGN SUMMARY FOR THE FLOORPLAN
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} { set site $found }
}
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
    [string map {\\ \\\\} [$inst getName]] [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
set ports [lmap bterm [$block getBTerms] { format {"%s"} [string map {\\ \\\\} [$bterm getName]] }]
set grid [[[[ord::get_db] getTech] findLayer M4] getPitch]
set summary [open $build/floorplan_design.json w]
puts $summary [format {{"cell_area": %.4f, "site": [%.4f, %.4f], "grid": %.4f, "macros": [%s], "ports": [%s]}} \
  $cell_area [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}] \
  [expr {$grid / double($dbu)}] [join $macros ", "] [join $ports ", "]]
close $summary

exec $::env(PYTHON) flow/floorplan.py $build/floorplan_design.json $::env(FLOORPLAN_SETTINGS) \
  --plan $build/floorplan_plan.json > $build/floorplan_geometry.tcl
source $build/floorplan_geometry.tcl

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
