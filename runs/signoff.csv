name,figure,value
wdu,bench_activation_latency_cycles,2
wdu,bench_rows_per_kcycle,993.3
wdu,bench_rows_per_kcycle_d0,993.3
wdu,bench_rows_per_kcycle_d100,500
wdu,bench_rows_per_kcycle_d25,993.3
wdu,bench_rows_per_kcycle_d75,666.7
wdu,bench_tile_read_latency_cycles,3
wdu,cell_area_um2,5386.07
wdu,core_area_um2,33810.1
wdu,die_area_um2,39412.9
wdu,excepted_endpoints,3740
wdu,exceptions,11
wdu,hold_slack_ns,0.00796
wdu,max_delays_ns,10.909
wdu,period_ns,0.909
wdu,power_mw,60.5739
wdu,setup_slack_ns,0.057586
wdu,synth_cells,25896
wdu,timed_endpoints,33029
wdu,wire_length_um,530664
wdu_1g25,bench_activation_latency_cycles,2
wdu_1g25,bench_rows_per_kcycle,993.3
wdu_1g25,bench_rows_per_kcycle_d0,993.3
wdu_1g25,bench_rows_per_kcycle_d100,500
wdu_1g25,bench_rows_per_kcycle_d25,993.3
wdu_1g25,bench_rows_per_kcycle_d75,666.7
wdu_1g25,bench_tile_read_latency_cycles,3
wdu_1g25,cell_area_um2,5474.16
wdu_1g25,core_area_um2,33810.1
wdu_1g25,die_area_um2,39412.9
wdu_1g25,excepted_endpoints,3838
wdu_1g25,exceptions,11
wdu_1g25,hold_slack_ns,0.007456
wdu_1g25,max_delays_ns,10.8
wdu_1g25,period_ns,0.8
wdu_1g25,power_mw,61.2165
wdu_1g25,setup_slack_ns,0.015492
wdu_1g25,synth_cells,26386
wdu_1g25,timed_endpoints,33078
wdu_1g25,wire_length_um,519686
wdu_1g25_a1,bench_activation_latency_cycles,2
wdu_1g25_a1,bench_rows_per_kcycle,993.3
wdu_1g25_a1,bench_rows_per_kcycle_d0,993.3
wdu_1g25_a1,bench_rows_per_kcycle_d100,500
wdu_1g25_a1,bench_rows_per_kcycle_d25,993.3
wdu_1g25_a1,bench_rows_per_kcycle_d75,666.7
wdu_1g25_a1,bench_tile_read_latency_cycles,3
wdu_1g25_a1,cell_area_um2,5474.16
wdu_1g25_a1,core_area_um2,33810.1
wdu_1g25_a1,die_area_um2,39412.9
wdu_1g25_a1,excepted_endpoints,3836
wdu_1g25_a1,exceptions,11
wdu_1g25_a1,hold_slack_ns,0.008068
wdu_1g25_a1,max_delays_ns,10.8
wdu_1g25_a1,moved_share,0
wdu_1g25_a1,period_ns,0.8
wdu_1g25_a1,power_mw,61.585
wdu_1g25_a1,setup_slack_ns,0.011384
wdu_1g25_a1,synth_cells,26710
wdu_1g25_a1,timed_endpoints,33077
wdu_1g25_a1,wire_length_um,522768
wdu_1g25_eco,bench_activation_latency_cycles,2
wdu_1g25_eco,bench_rows_per_kcycle,993.3
wdu_1g25_eco,bench_rows_per_kcycle_d0,993.3
wdu_1g25_eco,bench_rows_per_kcycle_d100,500
wdu_1g25_eco,bench_rows_per_kcycle_d25,993.3
wdu_1g25_eco,bench_rows_per_kcycle_d75,666.7
wdu_1g25_eco,bench_tile_read_latency_cycles,3
wdu_1g25_eco,cell_area_um2,5474.16
wdu_1g25_eco,core_area_um2,33810.1
wdu_1g25_eco,die_area_um2,39412.9
wdu_1g25_eco,excepted_endpoints,3838
wdu_1g25_eco,exceptions,11
wdu_1g25_eco,hold_slack_ns,0.008068
wdu_1g25_eco,max_delays_ns,10.8
wdu_1g25_eco,moved_share,0
wdu_1g25_eco,period_ns,0.8
wdu_1g25_eco,power_mw,61.5798
wdu_1g25_eco,setup_slack_ns,0.011234
wdu_1g25_eco,synth_cells,26386
wdu_1g25_eco,timed_endpoints,33078
wdu_1g25_eco,wire_length_um,519686
wdu_a1,bench_activation_latency_cycles,2
wdu_a1,bench_rows_per_kcycle,993.3
wdu_a1,bench_rows_per_kcycle_d0,993.3
wdu_a1,bench_rows_per_kcycle_d100,500
wdu_a1,bench_rows_per_kcycle_d25,993.3
wdu_a1,bench_rows_per_kcycle_d75,666.7
wdu_a1,bench_tile_read_latency_cycles,3
wdu_a1,cell_area_um2,5386.07
wdu_a1,core_area_um2,33810.1
wdu_a1,die_area_um2,39412.9
wdu_a1,excepted_endpoints,3738
wdu_a1,exceptions,11
wdu_a1,hold_slack_ns,0.007981
wdu_a1,max_delays_ns,10.909
wdu_a1,moved_share,0
wdu_a1,period_ns,0.909
wdu_a1,power_mw,60.9355
wdu_a1,setup_slack_ns,0.04183
wdu_a1,synth_cells,26142
wdu_a1,timed_endpoints,33028
wdu_a1,wire_length_um,533310
wdu_eco,bench_activation_latency_cycles,2
wdu_eco,bench_rows_per_kcycle,993.3
wdu_eco,bench_rows_per_kcycle_d0,993.3
wdu_eco,bench_rows_per_kcycle_d100,500
wdu_eco,bench_rows_per_kcycle_d25,993.3
wdu_eco,bench_rows_per_kcycle_d75,666.7
wdu_eco,bench_tile_read_latency_cycles,3
wdu_eco,cell_area_um2,5386.07
wdu_eco,core_area_um2,33810.1
wdu_eco,die_area_um2,39412.9
wdu_eco,excepted_endpoints,3740
wdu_eco,exceptions,11
wdu_eco,hold_slack_ns,0.007981
wdu_eco,max_delays_ns,10.909
wdu_eco,moved_share,0
wdu_eco,period_ns,0.909
wdu_eco,power_mw,60.9289
wdu_eco,setup_slack_ns,0.043946
wdu_eco,synth_cells,25896
wdu_eco,timed_endpoints,33029
wdu_eco,wire_length_um,530664
