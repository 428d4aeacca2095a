name,figure,value
wdu,bench_activation_latency_cycles,2
wdu,bench_rows_per_kcycle,1000
wdu,bench_rows_per_kcycle_d0,1000
wdu,bench_rows_per_kcycle_d100,500
wdu,bench_rows_per_kcycle_d25,1000
wdu,bench_rows_per_kcycle_d50,1000
wdu,bench_rows_per_kcycle_d75,666.7
wdu,bench_tile_read_latency_cycles,3
wdu,cell_area_um2,5435.83
wdu,core_area_um2,33810.1
wdu,die_area_um2,39412.9
wdu,excepted_endpoints,3750
wdu,exceptions,11
wdu,hold_slack_ns,0.006306
wdu,max_delays_ns,10.909
wdu,period_ns,0.909
wdu,power_mw,60.6432
wdu,setup_slack_ns,0.043173
wdu,synth_cells,26022
wdu,timed_endpoints,33043
wdu,wire_length_um,536782
wdu_1g25,bench_activation_latency_cycles,2
wdu_1g25,bench_rows_per_kcycle,1000
wdu_1g25,bench_rows_per_kcycle_d0,1000
wdu_1g25,bench_rows_per_kcycle_d100,500
wdu_1g25,bench_rows_per_kcycle_d25,1000
wdu_1g25,bench_rows_per_kcycle_d50,1000
wdu_1g25,bench_rows_per_kcycle_d75,666.7
wdu_1g25,bench_tile_read_latency_cycles,3
wdu_1g25,cell_area_um2,5471.49
wdu_1g25,core_area_um2,33810.1
wdu_1g25,die_area_um2,39412.9
wdu_1g25,excepted_endpoints,3734
wdu_1g25,exceptions,11
wdu_1g25,hold_slack_ns,0.008373
wdu_1g25,max_delays_ns,10.8
wdu_1g25,period_ns,0.8
wdu_1g25,power_mw,61.2265
wdu_1g25,setup_slack_ns,0.027119
wdu_1g25,synth_cells,26654
wdu_1g25,timed_endpoints,33035
wdu_1g25,wire_length_um,534543
wdu_1g25_a1,bench_activation_latency_cycles,2
wdu_1g25_a1,bench_rows_per_kcycle,1000
wdu_1g25_a1,bench_rows_per_kcycle_d0,1000
wdu_1g25_a1,bench_rows_per_kcycle_d100,500
wdu_1g25_a1,bench_rows_per_kcycle_d25,1000
wdu_1g25_a1,bench_rows_per_kcycle_d50,1000
wdu_1g25_a1,bench_rows_per_kcycle_d75,666.7
wdu_1g25_a1,bench_tile_read_latency_cycles,3
wdu_1g25_a1,cell_area_um2,5471.49
wdu_1g25_a1,core_area_um2,33810.1
wdu_1g25_a1,die_area_um2,39412.9
wdu_1g25_a1,excepted_endpoints,3732
wdu_1g25_a1,exceptions,11
wdu_1g25_a1,hold_slack_ns,0.008412
wdu_1g25_a1,max_delays_ns,10.8
wdu_1g25_a1,moved_share,0
wdu_1g25_a1,period_ns,0.8
wdu_1g25_a1,power_mw,61.5985
wdu_1g25_a1,setup_slack_ns,0.024667
wdu_1g25_a1,synth_cells,26656
wdu_1g25_a1,timed_endpoints,33034
wdu_1g25_a1,wire_length_um,538199
wdu_1g25_eco,bench_activation_latency_cycles,2
wdu_1g25_eco,bench_rows_per_kcycle,1000
wdu_1g25_eco,bench_rows_per_kcycle_d0,1000
wdu_1g25_eco,bench_rows_per_kcycle_d100,500
wdu_1g25_eco,bench_rows_per_kcycle_d25,1000
wdu_1g25_eco,bench_rows_per_kcycle_d50,1000
wdu_1g25_eco,bench_rows_per_kcycle_d75,666.7
wdu_1g25_eco,bench_tile_read_latency_cycles,3
wdu_1g25_eco,cell_area_um2,5471.49
wdu_1g25_eco,core_area_um2,33810.1
wdu_1g25_eco,die_area_um2,39412.9
wdu_1g25_eco,excepted_endpoints,3734
wdu_1g25_eco,exceptions,11
wdu_1g25_eco,hold_slack_ns,0.008412
wdu_1g25_eco,max_delays_ns,10.8
wdu_1g25_eco,moved_share,0
wdu_1g25_eco,period_ns,0.8
wdu_1g25_eco,power_mw,61.5901
wdu_1g25_eco,setup_slack_ns,0.0247
wdu_1g25_eco,synth_cells,26654
wdu_1g25_eco,timed_endpoints,33035
wdu_1g25_eco,wire_length_um,534543
wdu_a1,bench_activation_latency_cycles,2
wdu_a1,bench_rows_per_kcycle,1000
wdu_a1,bench_rows_per_kcycle_d0,1000
wdu_a1,bench_rows_per_kcycle_d100,500
wdu_a1,bench_rows_per_kcycle_d25,1000
wdu_a1,bench_rows_per_kcycle_d50,1000
wdu_a1,bench_rows_per_kcycle_d75,666.7
wdu_a1,bench_tile_read_latency_cycles,3
wdu_a1,cell_area_um2,5435.83
wdu_a1,core_area_um2,33810.1
wdu_a1,die_area_um2,39412.9
wdu_a1,excepted_endpoints,3748
wdu_a1,exceptions,11
wdu_a1,hold_slack_ns,0.006402
wdu_a1,max_delays_ns,10.909
wdu_a1,moved_share,0
wdu_a1,period_ns,0.909
wdu_a1,power_mw,61.0084
wdu_a1,setup_slack_ns,0.038861
wdu_a1,synth_cells,26361
wdu_a1,timed_endpoints,33042
wdu_a1,wire_length_um,540185
wdu_eco,bench_activation_latency_cycles,2
wdu_eco,bench_rows_per_kcycle,1000
wdu_eco,bench_rows_per_kcycle_d0,1000
wdu_eco,bench_rows_per_kcycle_d100,500
wdu_eco,bench_rows_per_kcycle_d25,1000
wdu_eco,bench_rows_per_kcycle_d50,1000
wdu_eco,bench_rows_per_kcycle_d75,666.7
wdu_eco,bench_tile_read_latency_cycles,3
wdu_eco,cell_area_um2,5435.83
wdu_eco,core_area_um2,33810.1
wdu_eco,die_area_um2,39412.9
wdu_eco,excepted_endpoints,3750
wdu_eco,exceptions,11
wdu_eco,hold_slack_ns,0.006402
wdu_eco,max_delays_ns,10.909
wdu_eco,moved_share,0
wdu_eco,period_ns,0.909
wdu_eco,power_mw,61.0023
wdu_eco,setup_slack_ns,0.038867
wdu_eco,synth_cells,26022
wdu_eco,timed_endpoints,33043
wdu_eco,wire_length_um,536782
