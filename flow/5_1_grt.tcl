set corners {slow SLOW_LIBS fast FAST_LIBS}
set from_stage 4_1_cts
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(LAYOUT_DONT_USE)

# ROUTING RESOURCES
# A quarter of every layer's tracks is kept back for the detailed router's vias and pin access.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# TIMING REPAIR
# Behind the tree the constraints count port budgets from the mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
check_placement -verbose

# ANTENNAS
estimate_parasitics -global_routing
check_antennas -report_file $build/reports/5_1_antennas.txt

save_stage 5_1_grt
