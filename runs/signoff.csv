name,figure,value
tsu_tile,bench_cycles,7965
tsu_tile,bench_steady_end_ns,3247.2
tsu_tile,bench_steady_start_ns,471.2
tsu_tile,bench_tiles,9
tsu_tile,bench_tri_per_kcycle,562.5
tsu_tile,cell_area_um2,5007.95
tsu_tile,core_area_um2,6706.57
tsu_tile,die_area_um2,6897.62
tsu_tile,excepted_endpoints,1076
tsu_tile,exceptions,4
tsu_tile,hold_slack_ns,0.009326
tsu_tile,max_delays_ns,0.694
tsu_tile,period_ns,0.694
tsu_tile,power_mw,14.6553
tsu_tile,setup_slack_ns,0.011935
tsu_tile,synth_cells,29451
tsu_tile,timed_endpoints,21120
tsu_tile,wire_length_um,154862
