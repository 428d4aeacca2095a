name,figure,value
wdu,bench_activation_latency_cycles,2
wdu,bench_rows_per_kcycle,993.3
wdu,bench_rows_per_kcycle_d0,993.3
wdu,bench_rows_per_kcycle_d100,500
wdu,bench_rows_per_kcycle_d25,993.3
wdu,bench_rows_per_kcycle_d75,666.7
wdu,bench_tile_read_latency_cycles,3
wdu,cell_area_um2,5235.94
wdu,core_area_um2,33810.1
wdu,die_area_um2,39412.9
wdu,excepted_endpoints,3718
wdu,exceptions,10
wdu,hold_slack_ns,0.008883
wdu,max_delays_ns,10.909
wdu,period_ns,0.909
wdu,power_mw,79.8846
wdu,setup_slack_ns,0.04491
wdu,synth_cells,26799
wdu,timed_endpoints,34745
wdu,wire_length_um,519601
wdu_eco,bench_activation_latency_cycles,2
wdu_eco,bench_rows_per_kcycle,993.3
wdu_eco,bench_rows_per_kcycle_d0,993.3
wdu_eco,bench_rows_per_kcycle_d100,500
wdu_eco,bench_rows_per_kcycle_d25,993.3
wdu_eco,bench_rows_per_kcycle_d75,666.7
wdu_eco,bench_tile_read_latency_cycles,3
wdu_eco,cell_area_um2,5235.94
wdu_eco,core_area_um2,33810.1
wdu_eco,die_area_um2,39412.9
wdu_eco,excepted_endpoints,3718
wdu_eco,exceptions,10
wdu_eco,hold_slack_ns,0.00898
wdu_eco,max_delays_ns,10.909
wdu_eco,moved_share,0
wdu_eco,period_ns,0.909
wdu_eco,power_mw,80.2253
wdu_eco,setup_slack_ns,0.034101
wdu_eco,synth_cells,26799
wdu_eco,timed_endpoints,34745
wdu_eco,wire_length_um,519601
