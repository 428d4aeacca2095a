name,figure,value
wdu,bench_activation_latency_cycles,2
wdu,bench_rows_per_kcycle,1000
wdu,bench_rows_per_kcycle_d0,1000
wdu,bench_rows_per_kcycle_d100,500
wdu,bench_rows_per_kcycle_d25,1000
wdu,bench_rows_per_kcycle_d50,1000
wdu,bench_rows_per_kcycle_d75,666.7
wdu,bench_tile_read_latency_cycles,3
wdu,cell_area_um2,5389.25
wdu,core_area_um2,33810.1
wdu,die_area_um2,39412.9
wdu,excepted_endpoints,3736
wdu,exceptions,11
wdu,hold_slack_ns,0.008119
wdu,max_delays_ns,10.909
wdu,period_ns,0.909
wdu,power_mw,60.6418
wdu,setup_slack_ns,0.046205
wdu,synth_cells,26742
wdu,timed_endpoints,33033
wdu,wire_length_um,525314
wdu_1g25,bench_activation_latency_cycles,2
wdu_1g25,bench_rows_per_kcycle,1000
wdu_1g25,bench_rows_per_kcycle_d0,1000
wdu_1g25,bench_rows_per_kcycle_d100,500
wdu_1g25,bench_rows_per_kcycle_d25,1000
wdu_1g25,bench_rows_per_kcycle_d50,1000
wdu_1g25,bench_rows_per_kcycle_d75,666.7
wdu_1g25,bench_tile_read_latency_cycles,3
wdu_1g25,cell_area_um2,5504.77
wdu_1g25,core_area_um2,33810.1
wdu_1g25,die_area_um2,39412.9
wdu_1g25,excepted_endpoints,3734
wdu_1g25,exceptions,11
wdu_1g25,hold_slack_ns,0.008204
wdu_1g25,max_delays_ns,10.8
wdu_1g25,period_ns,0.8
wdu_1g25,power_mw,61.3757
wdu_1g25,setup_slack_ns,0.020866
wdu_1g25,synth_cells,27202
wdu_1g25,timed_endpoints,33032
wdu_1g25,wire_length_um,531953
wdu_1g25_a1,bench_activation_latency_cycles,2
wdu_1g25_a1,bench_rows_per_kcycle,1000
wdu_1g25_a1,bench_rows_per_kcycle_d0,1000
wdu_1g25_a1,bench_rows_per_kcycle_d100,500
wdu_1g25_a1,bench_rows_per_kcycle_d25,1000
wdu_1g25_a1,bench_rows_per_kcycle_d50,1000
wdu_1g25_a1,bench_rows_per_kcycle_d75,666.7
wdu_1g25_a1,bench_tile_read_latency_cycles,3
wdu_1g25_a1,cell_area_um2,5504.77
wdu_1g25_a1,core_area_um2,33810.1
wdu_1g25_a1,die_area_um2,39412.9
wdu_1g25_a1,excepted_endpoints,3732
wdu_1g25_a1,exceptions,11
wdu_1g25_a1,hold_slack_ns,0.008212
wdu_1g25_a1,max_delays_ns,10.8
wdu_1g25_a1,moved_share,0
wdu_1g25_a1,period_ns,0.8
wdu_1g25_a1,power_mw,61.7588
wdu_1g25_a1,setup_slack_ns,0.015672
wdu_1g25_a1,synth_cells,26690
wdu_1g25_a1,timed_endpoints,33031
wdu_1g25_a1,wire_length_um,535104
wdu_1g25_eco,bench_activation_latency_cycles,2
wdu_1g25_eco,bench_rows_per_kcycle,1000
wdu_1g25_eco,bench_rows_per_kcycle_d0,1000
wdu_1g25_eco,bench_rows_per_kcycle_d100,500
wdu_1g25_eco,bench_rows_per_kcycle_d25,1000
wdu_1g25_eco,bench_rows_per_kcycle_d50,1000
wdu_1g25_eco,bench_rows_per_kcycle_d75,666.7
wdu_1g25_eco,bench_tile_read_latency_cycles,3
wdu_1g25_eco,cell_area_um2,5504.77
wdu_1g25_eco,core_area_um2,33810.1
wdu_1g25_eco,die_area_um2,39412.9
wdu_1g25_eco,excepted_endpoints,3734
wdu_1g25_eco,exceptions,11
wdu_1g25_eco,hold_slack_ns,0.008212
wdu_1g25_eco,max_delays_ns,10.8
wdu_1g25_eco,moved_share,0
wdu_1g25_eco,period_ns,0.8
wdu_1g25_eco,power_mw,61.7521
wdu_1g25_eco,setup_slack_ns,0.016101
wdu_1g25_eco,synth_cells,27202
wdu_1g25_eco,timed_endpoints,33032
wdu_1g25_eco,wire_length_um,531953
wdu_a1,bench_activation_latency_cycles,2
wdu_a1,bench_rows_per_kcycle,1000
wdu_a1,bench_rows_per_kcycle_d0,1000
wdu_a1,bench_rows_per_kcycle_d100,500
wdu_a1,bench_rows_per_kcycle_d25,1000
wdu_a1,bench_rows_per_kcycle_d50,1000
wdu_a1,bench_rows_per_kcycle_d75,666.7
wdu_a1,bench_tile_read_latency_cycles,3
wdu_a1,cell_area_um2,5389.25
wdu_a1,core_area_um2,33810.1
wdu_a1,die_area_um2,39412.9
wdu_a1,excepted_endpoints,3734
wdu_a1,exceptions,11
wdu_a1,hold_slack_ns,0.008123
wdu_a1,max_delays_ns,10.909
wdu_a1,moved_share,0
wdu_a1,period_ns,0.909
wdu_a1,power_mw,61.002
wdu_a1,setup_slack_ns,0.043071
wdu_a1,synth_cells,26469
wdu_a1,timed_endpoints,33032
wdu_a1,wire_length_um,528331
wdu_eco,bench_activation_latency_cycles,2
wdu_eco,bench_rows_per_kcycle,1000
wdu_eco,bench_rows_per_kcycle_d0,1000
wdu_eco,bench_rows_per_kcycle_d100,500
wdu_eco,bench_rows_per_kcycle_d25,1000
wdu_eco,bench_rows_per_kcycle_d50,1000
wdu_eco,bench_rows_per_kcycle_d75,666.7
wdu_eco,bench_tile_read_latency_cycles,3
wdu_eco,cell_area_um2,5389.25
wdu_eco,core_area_um2,33810.1
wdu_eco,die_area_um2,39412.9
wdu_eco,excepted_endpoints,3736
wdu_eco,exceptions,11
wdu_eco,hold_slack_ns,0.008123
wdu_eco,max_delays_ns,10.909
wdu_eco,moved_share,0
wdu_eco,period_ns,0.909
wdu_eco,power_mw,60.9964
wdu_eco,setup_slack_ns,0.043098
wdu_eco,synth_cells,26742
wdu_eco,timed_endpoints,33033
wdu_eco,wire_length_um,525314
