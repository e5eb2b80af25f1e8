set from_stage 3_3_dplace
source flow/load.tcl
set report $build/reports/3_4_report.txt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SUMMARY
set out [open $report w]
puts $out "placed timing at SS, estimated wires, ideal clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $out
report_design_area >> $report
check_setup -verbose >> $report

# PATHS
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $build/reports/3_4_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/3_4_hold_paths.txt

run_hook 3_4_report
