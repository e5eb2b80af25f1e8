name,figure,value
prach,bench_occasion_cycles,35807
prach,bench_report_latency_cycles,35809
prach,cell_area_um2,12942.6
prach,core_area_um2,31886.5
prach,die_area_um2,32838.2
prach,excepted_endpoints,0
prach,exceptions,2
prach,hold_slack_ns,0.009047
prach,period_ns,1
prach,power_mw,94.592
prach,setup_slack_ns,0.045897
prach,synth_cells,70064
prach,timed_endpoints,87831
prach,wire_length_um,418350
