set corners {slow SLOW_LIBS fast FAST_LIBS}
set from_stage $::env(REPORT_STAGE)
set ::env(SDC) constraints/func.sdc
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# WIRES
switch $::env(REPORT_WIRES) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $build/$from_stage.spef
  }
}

# CONSTRAINTS
# Clocks are ideal until the tree is built.
if {![string match 3_* $from_stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# ENDPOINTS
# The worst path into each endpoint with less setup slack at SS than the limit, with its
# startpoint, its cell count and the low-threshold cells on it.
set limit $::env(REPORT_SLACK)
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set out [open $::env(REPORT_FILE) w]
puts $out "# setup endpoints under $limit ps at SS, functional mode, wires $::env(REPORT_WIRES)"
puts $out "slack_ps\tendpoint\tstartpoint\tcells\tslvt_cells"
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne "" && [lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [get_property $inst ref_name]]} {
      incr slvt
    }
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%d" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [llength $cells] $slvt]
}
close $out
puts "[llength $paths] endpoints under $limit ps"
