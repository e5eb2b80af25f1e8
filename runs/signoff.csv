name,figure,value
prach,bench_occasion_cycles,35807
prach,bench_report_latency_cycles,35809
prach,cell_area_um2,13124.6
prach,core_area_um2,31886.5
prach,die_area_um2,32838.2
prach,excepted_endpoints,0
prach,exceptions,2
prach,hold_slack_ns,0.012637
prach,period_ns,1
prach,power_mw,73.1186
prach,setup_slack_ns,0.197552
prach,synth_cells,68306
prach,timed_endpoints,88331
prach,wire_length_um,407664
prach_1g2,bench_occasion_cycles,35807
prach_1g2,bench_report_latency_cycles,35809
prach_1g2,cell_area_um2,13124.6
prach_1g2,core_area_um2,31886.5
prach_1g2,die_area_um2,32838.2
prach_1g2,excepted_endpoints,0
prach_1g2,exceptions,2
prach_1g2,hold_slack_ns,0.012637
prach_1g2,period_ns,0.833
prach_1g2,power_mw,80.6326
prach_1g2,setup_slack_ns,0.030552
prach_1g2,synth_cells,68306
prach_1g2,timed_endpoints,88331
prach_1g2,wire_length_um,407664
prach_1g2_compact,bench_occasion_cycles,35807
prach_1g2_compact,bench_report_latency_cycles,35809
prach_1g2_compact,cell_area_um2,13233.3
prach_1g2_compact,core_area_um2,27119.2
prach_1g2_compact,die_area_um2,27997.5
prach_1g2_compact,excepted_endpoints,0
prach_1g2_compact,exceptions,2
prach_1g2_compact,hold_slack_ns,0.010199
prach_1g2_compact,period_ns,0.833
prach_1g2_compact,power_mw,80.4144
prach_1g2_compact,setup_slack_ns,0.027258
prach_1g2_compact,synth_cells,68178
prach_1g2_compact,timed_endpoints,88331
prach_1g2_compact,wire_length_um,382718
prach_1g2_eco1,bench_occasion_cycles,35807
prach_1g2_eco1,bench_report_latency_cycles,35809
prach_1g2_eco1,cell_area_um2,13362.1
prach_1g2_eco1,core_area_um2,31886.5
prach_1g2_eco1,die_area_um2,32838.2
prach_1g2_eco1,excepted_endpoints,0
prach_1g2_eco1,exceptions,2
prach_1g2_eco1,hold_slack_ns,0.012469
prach_1g2_eco1,period_ns,0.833
prach_1g2_eco1,power_mw,80.7927
prach_1g2_eco1,setup_slack_ns,0.026979
prach_1g2_eco1,synth_cells,68178
prach_1g2_eco1,timed_endpoints,88331
prach_1g2_eco1,wire_length_um,410407
prach_compact,bench_occasion_cycles,35807
prach_compact,bench_report_latency_cycles,35809
prach_compact,cell_area_um2,13233.3
prach_compact,core_area_um2,27119.2
prach_compact,die_area_um2,27997.5
prach_compact,excepted_endpoints,0
prach_compact,exceptions,2
prach_compact,hold_slack_ns,0.010199
prach_compact,period_ns,1
prach_compact,power_mw,72.9365
prach_compact,setup_slack_ns,0.194257
prach_compact,synth_cells,68178
prach_compact,timed_endpoints,88331
prach_compact,wire_length_um,382718
prach_eco1,bench_occasion_cycles,35807
prach_eco1,bench_report_latency_cycles,35809
prach_eco1,cell_area_um2,13362.1
prach_eco1,core_area_um2,31886.5
prach_eco1,die_area_um2,32838.2
prach_eco1,excepted_endpoints,0
prach_eco1,exceptions,2
prach_eco1,hold_slack_ns,0.012469
prach_eco1,period_ns,1
prach_eco1,power_mw,73.2554
prach_eco1,setup_slack_ns,0.193979
prach_eco1,synth_cells,68178
prach_eco1,timed_endpoints,88331
prach_eco1,wire_length_um,410407
