name,figure,value
tsu_tile,bench_cycles,8888
tsu_tile,bench_steady_end_ns,3242.4
tsu_tile,bench_steady_start_ns,466.4
tsu_tile,bench_tiles,8
tsu_tile,bench_tri_per_kcycle,500
tsu_tile,cell_area_um2,5203.76
tsu_tile,core_area_um2,7195.99
tsu_tile,die_area_um2,7390.31
tsu_tile,excepted_endpoints,1076
tsu_tile,exceptions,4
tsu_tile,hold_slack_ns,0.001869
tsu_tile,max_delays_ns,0.694
tsu_tile,period_ns,0.694
tsu_tile,power_mw,15.4266
tsu_tile,setup_slack_ns,0.001891
tsu_tile,synth_cells,30048
tsu_tile,timed_endpoints,21192
tsu_tile,wire_length_um,171910
tsu_top,bench_cycles,8888
tsu_top,bench_steady_end_ns,3242.4
tsu_top,bench_steady_start_ns,466.4
tsu_top,bench_tiles,8
tsu_top,bench_tri_per_kcycle,500
tsu_top,cell_area_um2,8100.62
tsu_top,core_area_um2,82947.8
tsu_top,die_area_um2,84204.7
tsu_top,excepted_endpoints,12
tsu_top,exceptions,6
tsu_top,hold_slack_ns,0.00504
tsu_top,input_rate_pct,100
tsu_top,max_delays_ns,0.694
tsu_top,period_ns,0.694
tsu_top,power_mw,142.977
tsu_top,setup_slack_ns,0.011314
tsu_top,synth_cells,29758
tsu_top,timed_endpoints,49374
tsu_top,wire_length_um,1.49745e+06
