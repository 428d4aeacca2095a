name,figure,value
wdu,bench_rows_per_kcycle,993.3
wdu,bench_rows_per_kcycle_d0,993.3
wdu,bench_rows_per_kcycle_d100,500
wdu,bench_rows_per_kcycle_d25,993.3
wdu,bench_rows_per_kcycle_d75,666.7
wdu,cell_area_um2,5461.2
wdu,core_area_um2,33810.1
wdu,die_area_um2,39412.9
wdu,excepted_endpoints,3722
wdu,exceptions,10
wdu,hold_slack_ns,0.007919
wdu,max_delays_ns,10.909
wdu,period_ns,0.909
wdu,power_mw,80.4291
wdu,setup_slack_ns,0.025294
wdu,synth_cells,26750
wdu,timed_endpoints,34747
wdu,wire_length_um,525864
