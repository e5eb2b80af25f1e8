set corners {slow SLOW_LIBS fast FAST_LIBS}
set from_stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set ::env(SDC) constraints/$mode.sdc
source flow/load.tcl
set report $build/reports/${from_stage}_$mode.txt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# WIRES
# Parasitics are estimated from the placement or the global routes, and extracted once the
# design is routed.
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
# Read again behind the tree, so that port budgets count from the mean clock arrival and the
# mode's case analysis stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SUMMARY
set out [open $report w]
puts $out "$from_stage, $mode mode, wires $::env(REPORT_WIRES), propagated clocks"
puts $out [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $out [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $out [format "hold at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow]]
close $out
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $report

# PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build/reports/${from_stage}_${mode}_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build/reports/${from_stage}_${mode}_hold_paths.txt
