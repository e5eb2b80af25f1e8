name,figure,value
prach,bench_occasion_cycles,35807
prach,bench_report_latency_cycles,35809
prach,cell_area_um2,12999.1
prach,core_area_um2,31886.5
prach,die_area_um2,32838.2
prach,excepted_endpoints,0
prach,exceptions,2
prach,hold_slack_ns,0.012623
prach,period_ns,1
prach,power_mw,72.0966
prach,setup_slack_ns,0.046745
prach,synth_cells,70338
prach,timed_endpoints,88331
prach,wire_length_um,420722
