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
# window is sized again on those wires, buffers and gate: a new size keeps the extracted wire
# and changes only the drive and the pin loads on it.
set macro_offset 35.0
set window {30.0 40.0}
set macros {}
dict for {inst iterms} [branch_ends] {
  set registers [launching_registers [[measured_pin [lindex $iterms 0]] getInst]]
  dict set macros $inst [list $iterms [find_branch $inst [lindex $iterms 0]] $registers]
}
read_spef $build/5_2_drt.spef
set aims [dict create {*}[concat {*}[lmap scene $scenes { list $scene $macro_offset }]]]

# A branch that the sizing leaves outside the window is searched over every pair of buffer
# sizes and thresholds, with its gate's where it has one buffer, since the offsets at SS and FF
# can spread by nearly the whole window and no single resize then brings both in. The pair that leaves the window least wins, and of
# those the one that keeps the most room to both edges.
set buffers [lsort [lmap master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  set name [$master getName]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_[RL]$} $name]} continue
  set name
}]]
proc window_miss {offsets window} {
  set low [tcl::mathfunc::min {*}[dict values $offsets]]
  set high [tcl::mathfunc::max {*}[dict values $offsets]]
  set outside [expr {max([lindex $window 0] - $low, $high - [lindex $window 1])}]
  list [expr {max(0.0, $outside)}] $outside
}
proc fit_window {cells iterms registers scenes window buffers} {
  set best {}
  set combinations {{}}
  foreach cell $cells {
    set choices [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? $::gate_masters : $buffers}]
    set combinations [concat {*}[lmap combination $combinations { lmap master $choices { linsert $combination end $master } }]]
  }
  foreach combination $combinations {
    foreach cell $cells master $combination {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    set offsets [branch_offsets $iterms $registers $scenes]
    set score [window_miss $offsets $window]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
        || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $combination $offsets]
    }
  }
  foreach cell $cells master [lindex $best 1] {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  lrange $best 1 2
}

# Sizing moves cells and routes some nets again, which shifts the offsets by a few ps, so the
# branches are timed again on the new extraction and sized once more, for up to three rounds.
set out [open $build/reports/5_3_macro_clocks.txt w]
puts $out "offsets (ps) on the extracted wires of the route, before and after sizing"
foreach round {1 2 3} {
  set locations [dict create]
  set widths [dict create]
  foreach inst [$block getInsts] {
    dict set locations $inst [$inst getLocation]
    dict set widths $inst [[$inst getMaster] getWidth]
  }
  set touched {}
  set sized 0
  global_route -start_incremental
  puts $out "round $round"
  puts $out [format "%-40s %-40s %-40s %s" "macro or gate" "routed" "sized" "branch"]
  dict for {inst entry} $macros {
    lassign $entry iterms branch registers
    set found [branch_offsets $iterms $registers $scenes]
    set offsets $found
    set gate [end_gate $iterms]
    if {[lindex [window_miss $found $window] 0] > 0.0 && [llength [concat [lindex $branch 0] $gate]]} {
      incr sized
      foreach cell [concat [lindex $branch 0] $gate] {
        $cell setDoNotTouch 0
      }
      set branch [lindex [trim_branch $branch $iterms $registers $aims 0] 0]
      set offsets [branch_offsets $iterms $registers $scenes]
      set cells [lindex $branch 0]
      if {[lindex [window_miss $offsets $window] 0] > 0.0 && [llength $cells] <= 1} {
        set offsets [lindex [fit_window [concat $cells $gate] $iterms $registers $scenes $window $buffers] 1]
      } elseif {[lindex [window_miss $offsets $window] 0] > 0.0 && [llength $cells] == 2} {
        set offsets [lindex [fit_window $cells $iterms $registers $scenes $window $buffers] 1]
        if {[lindex [window_miss $offsets $window] 0] > 0.0 && $gate ne ""} {
          set offsets [lindex [fit_window $gate $iterms $registers $scenes $window $buffers] 1]
        }
      }
      foreach cell [concat [lindex $branch 0] $gate] {
        $cell setDoNotTouch 1
      }
      foreach net [lindex $branch 1] {
        $net setDoNotTouch 1
      }
      dict set macros $inst [list $iterms $branch $registers]
    }
    puts $out [format "%-40s %-40s %-40s %s" [$inst getName] \
      [join [lmap {scene offset} $found { format "%s %.1f" $scene $offset }] ", "] \
      [join [lmap {scene offset} $offsets { format "%s %.1f" $scene $offset }] ", "] \
      [join [lmap cell [concat [lindex $branch 0] $gate] { regsub {_ASAP7_75t_} [[$cell getMaster] getName] . }] " "]]
  }
  if {$sized == 0} {
    global_route -end_incremental
    break
  }

  # LEGAL PLACEMENT AND ROUTE
  # Only cells that changed width may move, so that no tree net is routed again for a
  # neighbour. Nets on the cells that legalizing moved lose their wires and are routed again. A
  # cell that was only sized keeps its wires, which the router joins to the new pins, because a
  # long branch routed anew can take other layers and lose the offset that the sizing found.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $widths $inst] && [[$inst getMaster] getWidth] == [dict get $widths $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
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
  puts "trim round $round: $sized branches sized, [llength [lsort -unique $touched]] cells moved, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_3_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/5_3_trim_round.spef
  read_spef $build/5_3_trim_round.spef
}
close $out

save_stage 5_3_trim

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_3_trim.spef
