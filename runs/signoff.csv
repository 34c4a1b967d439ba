name,figure,value
eq_tile,bench_cycles,6240
eq_tile,bench_symbols_per_cycle,16
eq_tile,bench_window_end_ns,3875.24
eq_tile,bench_window_start_ns,728.638
eq_tile,cell_area_um2,2585.54
eq_tile,core_area_um2,3528.36
eq_tile,die_area_um2,3657.83
eq_tile,excepted_endpoints,0
eq_tile,exceptions,4
eq_tile,hold_slack_ns,0.012522
eq_tile,period_ns,0.714
eq_tile,power_mw,10.1363
eq_tile,setup_slack_ns,0.010048
eq_tile,synth_cells,18591
eq_tile,timed_endpoints,10696
eq_tile,wire_length_um,83006.5
eq_tile_eco,bench_cycles,6240
eq_tile_eco,bench_symbols_per_cycle,16
eq_tile_eco,bench_window_end_ns,3875.24
eq_tile_eco,bench_window_start_ns,728.638
eq_tile_eco,cell_area_um2,2627.9
eq_tile_eco,core_area_um2,3528.36
eq_tile_eco,die_area_um2,3657.83
eq_tile_eco,excepted_endpoints,0
eq_tile_eco,exceptions,4
eq_tile_eco,hold_slack_ns,0.006945
eq_tile_eco,period_ns,0.714
eq_tile_eco,power_mw,10.4304
eq_tile_eco,setup_slack_ns,0.006338
eq_tile_eco,synth_cells,18458
eq_tile_eco,timed_endpoints,10872
eq_tile_eco,wire_length_um,86999.8
eq_top,bench_cycles,6240
eq_top,bench_symbols_per_cycle,16
eq_top,bench_window_end_ns,3875.24
eq_top,bench_window_start_ns,728.638
eq_top,cell_area_um2,5269.82
eq_top,core_area_um2,102616
eq_top,die_area_um2,103411
eq_top,excepted_endpoints,82
eq_top,exceptions,8
eq_top,hold_slack_ns,0.007808
eq_top,max_delays_ns,0.714
eq_top,period_ns,0.714
eq_top,power_mw,272.663
eq_top,setup_slack_ns,0.012127
eq_top,synth_cells,18622
eq_top,timed_endpoints,29996
eq_top,wire_length_um,508098
eq_top_eco,bench_cycles,6240
eq_top_eco,bench_symbols_per_cycle,16
eq_top_eco,bench_window_end_ns,3875.24
eq_top_eco,bench_window_start_ns,728.638
eq_top_eco,cell_area_um2,5269.82
eq_top_eco,core_area_um2,102616
eq_top_eco,die_area_um2,103411
eq_top_eco,excepted_endpoints,82
eq_top_eco,exceptions,8
eq_top_eco,hold_slack_ns,0.007808
eq_top_eco,max_delays_ns,0.714
eq_top_eco,period_ns,0.714
eq_top_eco,power_mw,278.117
eq_top_eco,setup_slack_ns,0.016784
eq_top_eco,synth_cells,18622
eq_top_eco,timed_endpoints,29996
eq_top_eco,wire_length_um,508098
