name,figure,value
wue_bank,bench_busy_end_ns,26382.4
wue_bank,bench_busy_start_ns,24108.1
wue_bank,bench_cycles,26108
wue_bank,bench_hot_pairs_per_kcycle,4000
wue_bank,bench_idle_end_ns,24107.6
wue_bank,bench_idle_start_ns,20774.6
wue_bank,bench_isolated_latency_cycles,39
wue_bank,bench_pairs_per_kcycle,4000
wue_bank,bench_random_pairs_per_kcycle,3210
wue_bank,cell_area_um2,7921.8
wue_bank,core_area_um2,16323.1
wue_bank,die_area_um2,17465.2
wue_bank,excepted_endpoints,0
wue_bank,exceptions,4
wue_bank,hold_slack_ns,0.008251
wue_bank,period_ns,1.111
wue_bank,power_mw,16.7543
wue_bank,setup_slack_ns,0.013979
wue_bank,synth_cells,55457
wue_bank,timed_endpoints,24016
wue_bank,wire_length_um,271922
wue_bank_eco,bench_busy_end_ns,26382.4
wue_bank_eco,bench_busy_start_ns,24108.1
wue_bank_eco,bench_cycles,26108
wue_bank_eco,bench_hot_pairs_per_kcycle,4000
wue_bank_eco,bench_idle_end_ns,24107.6
wue_bank_eco,bench_idle_start_ns,20774.6
wue_bank_eco,bench_isolated_latency_cycles,39
wue_bank_eco,bench_pairs_per_kcycle,4000
wue_bank_eco,bench_random_pairs_per_kcycle,3210
wue_bank_eco,cell_area_um2,7924.83
wue_bank_eco,core_area_um2,16323.1
wue_bank_eco,die_area_um2,17465.2
wue_bank_eco,excepted_endpoints,0
wue_bank_eco,exceptions,4
wue_bank_eco,hold_slack_ns,0.0082
wue_bank_eco,moved_pct,0.0049412
wue_bank_eco,period_ns,1.111
wue_bank_eco,power_mw,16.7587
wue_bank_eco,setup_slack_ns,0.012412
wue_bank_eco,synth_cells,55457
wue_bank_eco,timed_endpoints,24016
wue_bank_eco,wire_length_um,271944
wue_ingress,bench_busy_end_ns,26382.4
wue_ingress,bench_busy_start_ns,24108.1
wue_ingress,bench_cycles,26108
wue_ingress,bench_hot_pairs_per_kcycle,4000
wue_ingress,bench_idle_end_ns,24107.6
wue_ingress,bench_idle_start_ns,20774.6
wue_ingress,bench_isolated_latency_cycles,39
wue_ingress,bench_pairs_per_kcycle,4000
wue_ingress,bench_random_pairs_per_kcycle,3210
wue_ingress,cell_area_um2,12968.2
wue_ingress,core_area_um2,21336.7
wue_ingress,die_area_um2,22730.8
wue_ingress,excepted_endpoints,0
wue_ingress,exceptions,4
wue_ingress,hold_slack_ns,0.006308
wue_ingress,period_ns,1.111
wue_ingress,power_mw,3.38633
wue_ingress,setup_slack_ns,0.002248
wue_ingress,synth_cells,86501
wue_ingress,timed_endpoints,38908
wue_ingress,wire_length_um,719472
wue_top,bench_busy_end_ns,26382.4
wue_top,bench_busy_start_ns,24108.1
wue_top,bench_cycles,26108
wue_top,bench_hot_pairs_per_kcycle,4000
wue_top,bench_idle_end_ns,24107.6
wue_top,bench_idle_start_ns,20774.6
wue_top,bench_isolated_latency_cycles,39
wue_top,bench_pairs_per_kcycle,4000
wue_top,bench_random_pairs_per_kcycle,3210
wue_top,cell_area_um2,2410.99
wue_top,core_area_um2,126038
wue_top,die_area_um2,129189
wue_top,excepted_endpoints,752
wue_top,exceptions,16
wue_top,hold_slack_ns,0.007472
wue_top,max_delays_ns,1
wue_top,period_ns,1.111
wue_top,power_mw,75.2854
wue_top,setup_slack_ns,0.048683
wue_top,synth_cells,13746
wue_top,timed_endpoints,11902
wue_top,wire_length_um,206071
