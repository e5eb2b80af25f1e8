name,figure,value
prach,bench_occasion_cycles,35807
prach,bench_report_latency_cycles,35809
prach,cell_area_um2,13046.5
prach,core_area_um2,31886.5
prach,die_area_um2,32838.2
prach,excepted_endpoints,0
prach,exceptions,3
prach,hold_slack_ns,0.00579
prach,period_ns,1
prach,power_mw,94.7977
prach,setup_slack_ns,0.043069
prach,synth_cells,70064
prach,timed_endpoints,70533
prach,wire_length_um,419318
