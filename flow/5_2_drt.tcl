set from_stage 5_1_grt
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ENTRY
# Detailed routing starts only from a clean global route whose setup slack is nearly met.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set entry_slack [sta::worst_slack -max]
if {$entry_slack < -20.0} { error "setup slack at global route is $entry_slack ps; repair before detailed routing" }

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_2_drc.rpt -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.txt

save_stage 5_2_drt

# PARASITICS
# The router's patches are dropped by extraction, so it runs after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_2_drt.spef
