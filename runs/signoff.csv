name,figure,value
wdu,bench_activation_latency_cycles,2
wdu,bench_rows_per_kcycle,1000
wdu,bench_rows_per_kcycle_d0,1000
wdu,bench_rows_per_kcycle_d100,500
wdu,bench_rows_per_kcycle_d25,1000
wdu,bench_rows_per_kcycle_d50,1000
wdu,bench_rows_per_kcycle_d75,666.7
wdu,bench_tile_read_latency_cycles,3
wdu,cell_area_um2,5713.6
wdu,core_area_um2,33810.1
wdu,die_area_um2,39412.9
wdu,excepted_endpoints,3750
wdu,exceptions,11
wdu,hold_slack_ns,0.006188
wdu,max_delays_ns,10.909
wdu,period_ns,0.909
wdu,power_mw,60.8305
wdu,setup_slack_ns,0.056867
wdu,synth_cells,28203
wdu,timed_endpoints,35132
wdu,wire_length_um,571110
wdu_1g25,bench_activation_latency_cycles,2
wdu_1g25,bench_rows_per_kcycle,1000
wdu_1g25,bench_rows_per_kcycle_d0,1000
wdu_1g25,bench_rows_per_kcycle_d100,500
wdu_1g25,bench_rows_per_kcycle_d25,1000
wdu_1g25,bench_rows_per_kcycle_d50,1000
wdu_1g25,bench_rows_per_kcycle_d75,666.7
wdu_1g25,bench_tile_read_latency_cycles,3
wdu_1g25,cell_area_um2,5806.62
wdu_1g25,core_area_um2,33810.1
wdu_1g25,die_area_um2,39412.9
wdu_1g25,excepted_endpoints,3744
wdu_1g25,exceptions,11
wdu_1g25,hold_slack_ns,0.007737
wdu_1g25,max_delays_ns,10.8
wdu_1g25,period_ns,0.8
wdu_1g25,power_mw,61.5652
wdu_1g25,setup_slack_ns,0.020017
wdu_1g25,synth_cells,28340
wdu_1g25,timed_endpoints,35129
wdu_1g25,wire_length_um,580003
wdu_1g25_a1,bench_activation_latency_cycles,2
wdu_1g25_a1,bench_rows_per_kcycle,1000
wdu_1g25_a1,bench_rows_per_kcycle_d0,1000
wdu_1g25_a1,bench_rows_per_kcycle_d100,500
wdu_1g25_a1,bench_rows_per_kcycle_d25,1000
wdu_1g25_a1,bench_rows_per_kcycle_d50,1000
wdu_1g25_a1,bench_rows_per_kcycle_d75,666.7
wdu_1g25_a1,bench_tile_read_latency_cycles,3
wdu_1g25_a1,cell_area_um2,5806.78
wdu_1g25_a1,core_area_um2,33810.1
wdu_1g25_a1,die_area_um2,39412.9
wdu_1g25_a1,excepted_endpoints,3742
wdu_1g25_a1,exceptions,11
wdu_1g25_a1,hold_slack_ns,0.008526
wdu_1g25_a1,max_delays_ns,10.8
wdu_1g25_a1,moved_share,0
wdu_1g25_a1,period_ns,0.8
wdu_1g25_a1,power_mw,61.9617
wdu_1g25_a1,setup_slack_ns,0.015879
wdu_1g25_a1,synth_cells,28449
wdu_1g25_a1,timed_endpoints,35128
wdu_1g25_a1,wire_length_um,583776
wdu_1g25_eco,bench_activation_latency_cycles,2
wdu_1g25_eco,bench_rows_per_kcycle,1000
wdu_1g25_eco,bench_rows_per_kcycle_d0,1000
wdu_1g25_eco,bench_rows_per_kcycle_d100,500
wdu_1g25_eco,bench_rows_per_kcycle_d25,1000
wdu_1g25_eco,bench_rows_per_kcycle_d50,1000
wdu_1g25_eco,bench_rows_per_kcycle_d75,666.7
wdu_1g25_eco,bench_tile_read_latency_cycles,3
wdu_1g25_eco,cell_area_um2,5806.78
wdu_1g25_eco,core_area_um2,33810.1
wdu_1g25_eco,die_area_um2,39412.9
wdu_1g25_eco,excepted_endpoints,3744
wdu_1g25_eco,exceptions,11
wdu_1g25_eco,hold_slack_ns,0.008952
wdu_1g25_eco,max_delays_ns,10.8
wdu_1g25_eco,moved_share,0
wdu_1g25_eco,period_ns,0.8
wdu_1g25_eco,power_mw,61.9535
wdu_1g25_eco,setup_slack_ns,0.015801
wdu_1g25_eco,synth_cells,28340
wdu_1g25_eco,timed_endpoints,35129
wdu_1g25_eco,wire_length_um,580026
wdu_a1,bench_activation_latency_cycles,2
wdu_a1,bench_rows_per_kcycle,1000
wdu_a1,bench_rows_per_kcycle_d0,1000
wdu_a1,bench_rows_per_kcycle_d100,500
wdu_a1,bench_rows_per_kcycle_d25,1000
wdu_a1,bench_rows_per_kcycle_d50,1000
wdu_a1,bench_rows_per_kcycle_d75,666.7
wdu_a1,bench_tile_read_latency_cycles,3
wdu_a1,cell_area_um2,5713.6
wdu_a1,core_area_um2,33810.1
wdu_a1,die_area_um2,39412.9
wdu_a1,excepted_endpoints,3748
wdu_a1,exceptions,11
wdu_a1,hold_slack_ns,0.006264
wdu_a1,max_delays_ns,10.909
wdu_a1,moved_share,0
wdu_a1,period_ns,0.909
wdu_a1,power_mw,61.2058
wdu_a1,setup_slack_ns,0.052386
wdu_a1,synth_cells,28351
wdu_a1,timed_endpoints,35131
wdu_a1,wire_length_um,574622
wdu_eco,bench_activation_latency_cycles,2
wdu_eco,bench_rows_per_kcycle,1000
wdu_eco,bench_rows_per_kcycle_d0,1000
wdu_eco,bench_rows_per_kcycle_d100,500
wdu_eco,bench_rows_per_kcycle_d25,1000
wdu_eco,bench_rows_per_kcycle_d50,1000
wdu_eco,bench_rows_per_kcycle_d75,666.7
wdu_eco,bench_tile_read_latency_cycles,3
wdu_eco,cell_area_um2,5713.6
wdu_eco,core_area_um2,33810.1
wdu_eco,die_area_um2,39412.9
wdu_eco,excepted_endpoints,3750
wdu_eco,exceptions,11
wdu_eco,hold_slack_ns,0.006263
wdu_eco,max_delays_ns,10.909
wdu_eco,moved_share,0
wdu_eco,period_ns,0.909
wdu_eco,power_mw,61.1986
wdu_eco,setup_slack_ns,0.052385
wdu_eco,synth_cells,28203
wdu_eco,timed_endpoints,35132
wdu_eco,wire_length_um,571110
