name,figure,value
swd_tile,bench_full_load_round_cycles,64
swd_tile,bench_idle_from_ns,5000
swd_tile,bench_idle_to_ns,15000
swd_tile,bench_round_cycles,64
swd_tile,bench_sram_accesses_per_kcycle,31
swd_tile,bench_steady_from_ns,3549
swd_tile,bench_steady_to_ns,24173
swd_tile,cell_area_um2,4541.96
swd_tile,core_area_um2,6986.33
swd_tile,die_area_um2,7412.18
swd_tile,excepted_endpoints,0
swd_tile,exceptions,4
swd_tile,hold_slack_ns,0.004799
swd_tile,period_ns,1.176
swd_tile,power_mw,5.43932
swd_tile,setup_slack_ns,0.046187
swd_tile,synth_cells,31961
swd_tile,timed_endpoints,16004
swd_tile,wire_length_um,222869
swd_tile_1000,bench_full_load_round_cycles,64
swd_tile_1000,bench_idle_from_ns,5000
swd_tile_1000,bench_idle_to_ns,15000
swd_tile_1000,bench_round_cycles,64
swd_tile_1000,bench_sram_accesses_per_kcycle,31
swd_tile_1000,bench_steady_from_ns,3026
swd_tile_1000,bench_steady_to_ns,20563
swd_tile_1000,cell_area_um2,4752.35
swd_tile_1000,core_area_um2,6986.33
swd_tile_1000,die_area_um2,7412.18
swd_tile_1000,excepted_endpoints,0
swd_tile_1000,exceptions,4
swd_tile_1000,hold_slack_ns,0.007372
swd_tile_1000,period_ns,1
swd_tile_1000,power_mw,6.57658
swd_tile_1000,setup_slack_ns,0.04187
swd_tile_1000,synth_cells,32706
swd_tile_1000,timed_endpoints,16004
swd_tile_1000,wire_length_um,227896
swd_tile_compact,bench_full_load_round_cycles,60.46
swd_tile_compact,bench_idle_from_ns,5000
swd_tile_compact,bench_idle_to_ns,15000
swd_tile_compact,bench_round_cycles,32.66
swd_tile_compact,bench_sram_accesses_per_kcycle,31
swd_tile_compact,bench_steady_from_ns,3549
swd_tile_compact,bench_steady_to_ns,24173
swd_tile_compact,cell_area_um2,4574.69
swd_tile_compact,core_area_um2,6093.86
swd_tile_compact,die_area_um2,6493.93
swd_tile_compact,excepted_endpoints,0
swd_tile_compact,exceptions,4
swd_tile_compact,hold_slack_ns,0.011126
swd_tile_compact,period_ns,1.176
swd_tile_compact,power_mw,5.36349
swd_tile_compact,setup_slack_ns,0.054663
swd_tile_compact,synth_cells,31607
swd_tile_compact,timed_endpoints,16004
swd_tile_compact,wire_length_um,208159
swd_top,bench_full_load_round_cycles,64
swd_top,bench_idle_from_ns,5000
swd_top,bench_idle_to_ns,15000
swd_top,bench_round_cycles,64
swd_top,bench_sram_accesses_per_kcycle,31
swd_top,bench_steady_from_ns,3549
swd_top,bench_steady_to_ns,24173
swd_top,cell_area_um2,2256.82
swd_top,core_area_um2,79452
swd_top,die_area_um2,161928
swd_top,excepted_endpoints,332
swd_top,exceptions,42
swd_top,hold_slack_ns,0.007435
swd_top,max_delays_ns,6.176
swd_top,period_ns,1.176
swd_top,power_mw,64.4423
swd_top,setup_slack_ns,0.128149
swd_top,synth_cells,6493
swd_top,timed_endpoints,30712
swd_top,wire_length_um,526957
swd_top_1000,bench_full_load_round_cycles,64
swd_top_1000,bench_idle_from_ns,5000
swd_top_1000,bench_idle_to_ns,15000
swd_top_1000,bench_round_cycles,64
swd_top_1000,bench_sram_accesses_per_kcycle,31
swd_top_1000,bench_steady_from_ns,3026
swd_top_1000,bench_steady_to_ns,20563
swd_top_1000,cell_area_um2,2212.46
swd_top_1000,core_area_um2,79452
swd_top_1000,die_area_um2,161928
swd_top_1000,excepted_endpoints,336
swd_top_1000,exceptions,46
swd_top_1000,hold_slack_ns,0.009129
swd_top_1000,max_delays_ns,6
swd_top_1000,period_ns,1
swd_top_1000,power_mw,77.0449
swd_top_1000,setup_slack_ns,0.083043
swd_top_1000,synth_cells,6503
swd_top_1000,timed_endpoints,30736
swd_top_1000,wire_length_um,526598
swd_top_compact,bench_full_load_round_cycles,60.46
swd_top_compact,bench_idle_from_ns,5000
swd_top_compact,bench_idle_to_ns,15000
swd_top_compact,bench_round_cycles,32.66
swd_top_compact,bench_sram_accesses_per_kcycle,31
swd_top_compact,bench_steady_from_ns,3549
swd_top_compact,bench_steady_to_ns,24173
swd_top_compact,cell_area_um2,2170.8
swd_top_compact,core_area_um2,62344.1
swd_top_compact,die_area_um2,133292
swd_top_compact,excepted_endpoints,336
swd_top_compact,exceptions,46
swd_top_compact,hold_slack_ns,0.009551
swd_top_compact,max_delays_ns,6.176
swd_top_compact,period_ns,1.176
swd_top_compact,power_mw,63.7524
swd_top_compact,setup_slack_ns,0.150864
swd_top_compact,synth_cells,6514
swd_top_compact,timed_endpoints,30740
swd_top_compact,wire_length_um,505042
swd_top_eco,bench_full_load_round_cycles,64
swd_top_eco,bench_idle_from_ns,5000
swd_top_eco,bench_idle_to_ns,15000
swd_top_eco,bench_round_cycles,64
swd_top_eco,bench_sram_accesses_per_kcycle,31
swd_top_eco,bench_steady_from_ns,3549
swd_top_eco,bench_steady_to_ns,24173
swd_top_eco,cell_area_um2,2265.44
swd_top_eco,core_area_um2,79452
swd_top_eco,die_area_um2,161928
swd_top_eco,excepted_endpoints,336
swd_top_eco,exceptions,46
swd_top_eco,hold_slack_ns,0.007245
swd_top_eco,max_delays_ns,6.176
swd_top_eco,period_ns,1.176
swd_top_eco,power_mw,64.4492
swd_top_eco,setup_slack_ns,0.118087
swd_top_eco,synth_cells,6509
swd_top_eco,timed_endpoints,30736
swd_top_eco,wire_length_um,528619
