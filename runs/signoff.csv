name,figure,value
wdu,bench_activation_latency_cycles,2
wdu,bench_rows_per_kcycle,993.3
wdu,bench_rows_per_kcycle_d0,993.3
wdu,bench_rows_per_kcycle_d100,500
wdu,bench_rows_per_kcycle_d25,993.3
wdu,bench_rows_per_kcycle_d75,666.7
wdu,bench_tile_read_latency_cycles,3
wdu,cell_area_um2,5237.85
wdu,core_area_um2,33810.1
wdu,die_area_um2,39412.9
wdu,excepted_endpoints,3698
wdu,exceptions,11
wdu,hold_slack_ns,0.006928
wdu,max_delays_ns,10.909
wdu,period_ns,0.909
wdu,power_mw,60.4097
wdu,setup_slack_ns,0.053645
wdu,synth_cells,26704
wdu,timed_endpoints,33008
wdu,wire_length_um,531871
wdu_1g25,bench_activation_latency_cycles,2
wdu_1g25,bench_rows_per_kcycle,993.3
wdu_1g25,bench_rows_per_kcycle_d0,993.3
wdu_1g25,bench_rows_per_kcycle_d100,500
wdu_1g25,bench_rows_per_kcycle_d25,993.3
wdu_1g25,bench_rows_per_kcycle_d75,666.7
wdu_1g25,bench_tile_read_latency_cycles,3
wdu_1g25,cell_area_um2,5354.2
wdu_1g25,core_area_um2,33810.1
wdu_1g25,die_area_um2,39412.9
wdu_1g25,excepted_endpoints,3698
wdu_1g25,exceptions,11
wdu_1g25,hold_slack_ns,0.007205
wdu_1g25,max_delays_ns,10.8
wdu_1g25,period_ns,0.8
wdu_1g25,power_mw,61.2075
wdu_1g25,setup_slack_ns,0.011052
wdu_1g25,synth_cells,26772
wdu_1g25,timed_endpoints,33008
wdu_1g25,wire_length_um,529680
wdu_1g25_eco,bench_activation_latency_cycles,2
wdu_1g25_eco,bench_rows_per_kcycle,993.3
wdu_1g25_eco,bench_rows_per_kcycle_d0,993.3
wdu_1g25_eco,bench_rows_per_kcycle_d100,500
wdu_1g25_eco,bench_rows_per_kcycle_d25,993.3
wdu_1g25_eco,bench_rows_per_kcycle_d75,666.7
wdu_1g25_eco,bench_tile_read_latency_cycles,3
wdu_1g25_eco,cell_area_um2,5354.04
wdu_1g25_eco,core_area_um2,33810.1
wdu_1g25_eco,die_area_um2,39412.9
wdu_1g25_eco,excepted_endpoints,3698
wdu_1g25_eco,exceptions,11
wdu_1g25_eco,hold_slack_ns,0.00725
wdu_1g25_eco,max_delays_ns,10.8
wdu_1g25_eco,moved_share,5.90371e-05
wdu_1g25_eco,period_ns,0.8
wdu_1g25_eco,power_mw,61.5842
wdu_1g25_eco,setup_slack_ns,0.009037
wdu_1g25_eco,synth_cells,26772
wdu_1g25_eco,timed_endpoints,33008
wdu_1g25_eco,wire_length_um,529679
wdu_eco,bench_activation_latency_cycles,2
wdu_eco,bench_rows_per_kcycle,993.3
wdu_eco,bench_rows_per_kcycle_d0,993.3
wdu_eco,bench_rows_per_kcycle_d100,500
wdu_eco,bench_rows_per_kcycle_d25,993.3
wdu_eco,bench_rows_per_kcycle_d75,666.7
wdu_eco,bench_tile_read_latency_cycles,3
wdu_eco,cell_area_um2,5237.85
wdu_eco,core_area_um2,33810.1
wdu_eco,die_area_um2,39412.9
wdu_eco,excepted_endpoints,3698
wdu_eco,exceptions,11
wdu_eco,hold_slack_ns,0.007965
wdu_eco,max_delays_ns,10.909
wdu_eco,moved_share,0
wdu_eco,period_ns,0.909
wdu_eco,power_mw,60.765
wdu_eco,setup_slack_ns,0.047702
wdu_eco,synth_cells,26704
wdu_eco,timed_endpoints,33008
wdu_eco,wire_length_um,531871
