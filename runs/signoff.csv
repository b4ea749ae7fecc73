name,figure,value
golay_sync,bench_detect_latency_cycles,22
golay_sync,bench_out_gsps,7.0423
golay_sync,bench_power_from_ns,15344.2
golay_sync,bench_power_to_ns,17168.9
golay_sync,cell_area_um2,25151.8
golay_sync,core_area_um2,39136.3
golay_sync,die_area_um2,40911.8
golay_sync,excepted_endpoints,174132
golay_sync,exceptions,17
golay_sync,hold_slack_ns,0.005673
golay_sync,max_delays_ns,5.71
golay_sync,period_ns,0.71
golay_sync,power_mw,158.677
golay_sync,setup_slack_ns,0.01467
golay_sync,synth_cells,121069
golay_sync,timed_endpoints,218127
golay_sync,wire_length_um,567365
golay_sync_eco1,bench_detect_latency_cycles,22
golay_sync_eco1,bench_out_gsps,7.0423
golay_sync_eco1,bench_power_from_ns,15344.2
golay_sync_eco1,bench_power_to_ns,17168.9
golay_sync_eco1,cell_area_um2,24894
golay_sync_eco1,core_area_um2,39136.3
golay_sync_eco1,die_area_um2,40911.8
golay_sync_eco1,excepted_endpoints,560
golay_sync_eco1,exceptions,14
golay_sync_eco1,hold_slack_ns,0.00551
golay_sync_eco1,max_delays_ns,0.71
golay_sync_eco1,period_ns,0.71
golay_sync_eco1,power_mw,157.044
golay_sync_eco1,setup_slack_ns,0.014278
golay_sync_eco1,synth_cells,119162
golay_sync_eco1,timed_endpoints,174234
golay_sync_eco1,wire_length_um,554071
golay_sync_eco2,bench_detect_latency_cycles,22
golay_sync_eco2,bench_out_gsps,7.0423
golay_sync_eco2,bench_power_from_ns,15344.2
golay_sync_eco2,bench_power_to_ns,17168.9
golay_sync_eco2,cell_area_um2,25035.1
golay_sync_eco2,core_area_um2,39136.3
golay_sync_eco2,die_area_um2,40911.8
golay_sync_eco2,excepted_endpoints,560
golay_sync_eco2,exceptions,14
golay_sync_eco2,hold_slack_ns,0.004358
golay_sync_eco2,max_delays_ns,0.71
golay_sync_eco2,period_ns,0.71
golay_sync_eco2,power_mw,157.416
golay_sync_eco2,setup_slack_ns,0.01426
golay_sync_eco2,synth_cells,119162
golay_sync_eco2,timed_endpoints,174486
golay_sync_eco2,wire_length_um,558328
golay_sync_eco3,bench_detect_latency_cycles,22
golay_sync_eco3,bench_out_gsps,7.0423
golay_sync_eco3,bench_power_from_ns,15344.2
golay_sync_eco3,bench_power_to_ns,17168.9
golay_sync_eco3,cell_area_um2,25035.1
golay_sync_eco3,core_area_um2,39136.3
golay_sync_eco3,die_area_um2,40911.8
golay_sync_eco3,excepted_endpoints,560
golay_sync_eco3,exceptions,14
golay_sync_eco3,hold_slack_ns,0.004358
golay_sync_eco3,max_delays_ns,0.71
golay_sync_eco3,period_ns,0.71
golay_sync_eco3,power_mw,157.417
golay_sync_eco3,setup_slack_ns,0.01426
golay_sync_eco3,synth_cells,119278
golay_sync_eco3,timed_endpoints,174490
golay_sync_eco3,wire_length_um,558535
