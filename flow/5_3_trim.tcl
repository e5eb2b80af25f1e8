set corners {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS}
set from_stage 5_2_drt
source flow/load.tcl
source flow/macro_clocks.tcl
set scenes [dict keys $corners]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# SRAM BRANCHES
# The branches were sized on wires estimated from the placement, and routed they come out up
# to 15 ps from that. Each branch whose offset on the extracted wires leaves the 30 to 40 ps
# window is sized again on those wires, and may take one more buffer: a new size keeps the
# extracted wire and changes only the drive and the pin loads on it.
set macro_offset 35.0
set window {30.0 40.0}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterms [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_clock_pin $iterm]} continue
    set iterm
  }]
  dict set macros $inst [list $iterms [find_branch $inst [lindex $iterms 0]] [launching_registers $inst]]
}
read_spef $build/5_2_drt.spef
set aims [dict create {*}[concat {*}[lmap scene $scenes { list $scene $macro_offset }]]]

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations $inst [$inst getLocation]
}
set touched {}
global_route -start_incremental
set out [open $build/reports/5_3_macro_clocks.txt w]
puts $out "offsets (ps) on the extracted wires of the route, before and after sizing"
puts $out [format "%-28s %-40s %-40s %s" macro "routed" "sized" "branch"]
dict for {inst entry} $macros {
  lassign $entry iterms branch registers
  set found [branch_offsets $iterms $registers $scenes]
  set offsets $found
  set chain [lmap cell [lindex $branch 0] { [$cell getMaster] getName }]
  set outside [llength [lmap {scene offset} $found { if {$offset >= [lindex $window 0] && $offset <= [lindex $window 1]} continue; set scene }]]
  if {$outside && [llength [lindex $branch 0]]} {
    foreach cell [lindex $branch 0] {
      $cell setDoNotTouch 0
    }
    lassign [trim_branch $branch $iterms $registers $aims] branch chain offsets
    foreach cell [lindex $branch 0] {
      $cell setDoNotTouch 1
    }
    foreach net [lindex $branch 1] {
      $net setDoNotTouch 1
    }
  }
  puts $out [format "%-28s %-40s %-40s %s" [$inst getName] \
    [join [lmap {scene offset} $found { format "%s %.1f" $scene $offset }] ", "] \
    [join [lmap {scene offset} $offsets { format "%s %.1f" $scene $offset }] ", "] \
    [join [lmap cell $chain { regsub {_ASAP7_75t_} $cell . }] " "]]
}
close $out

# LEGAL PLACEMENT AND ROUTE
# Nets on the cells that legalizing moved lose their wires and are routed again. A cell that
# was only sized keeps its wires, which the router joins to the new pins, because a long
# branch routed anew can take other layers and lose the offset that the sizing found.
detailed_placement
foreach inst [$block getInsts] {
  if {![dict exists $locations $inst] || [$inst getLocation] ne [dict get $locations $inst]} { lappend touched $inst }
}
set rerouted 0
foreach inst [lsort -unique $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "trim: [llength [lsort -unique $touched]] cells moved, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/5_3_drc.rpt -verbose 1

save_stage 5_3_trim

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_3_trim.spef
