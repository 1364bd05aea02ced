name,figure,value
merge_engine,bench_cycles,42239
merge_engine,bench_tile_cycles,2304
merge_engine,cell_area_um2,4276.94
merge_engine,core_area_um2,95901.6
merge_engine,die_area_um2,97245.4
merge_engine,excepted_endpoints,304
merge_engine,exceptions,14
merge_engine,hold_slack_ns,0.008629
merge_engine,max_delays_ns,0.85
merge_engine,period_ns,0.943
merge_engine,power_mw,208.596
merge_engine,setup_slack_ns,0.121106
merge_engine,synth_cells,17966
merge_engine,timed_endpoints,29466
merge_engine,wire_length_um,217443
merge_engine_fast,bench_cycles,42242
merge_engine_fast,bench_tile_cycles,2304
merge_engine_fast,cell_area_um2,4276.94
merge_engine_fast,core_area_um2,95901.6
merge_engine_fast,die_area_um2,97245.4
merge_engine_fast,excepted_endpoints,304
merge_engine_fast,exceptions,14
merge_engine_fast,hold_slack_ns,0.008629
merge_engine_fast,max_delays_ns,0.85
merge_engine_fast,period_ns,0.892
merge_engine_fast,power_mw,215.706
merge_engine_fast,setup_slack_ns,0.070106
merge_engine_fast,synth_cells,17966
merge_engine_fast,timed_endpoints,29466
merge_engine_fast,wire_length_um,217443
merge_engine_fast_reject,bench_cycles,42242
merge_engine_fast_reject,bench_tile_cycles,2304
merge_engine_fast_reject,cell_area_um2,4276.94
merge_engine_fast_reject,core_area_um2,95901.6
merge_engine_fast_reject,die_area_um2,97245.4
merge_engine_fast_reject,excepted_endpoints,304
merge_engine_fast_reject,exceptions,14
merge_engine_fast_reject,hold_slack_ns,0.008629
merge_engine_fast_reject,max_delays_ns,0.85
merge_engine_fast_reject,period_ns,0.892
merge_engine_fast_reject,power_mw,216.008
merge_engine_fast_reject,setup_slack_ns,0.070106
merge_engine_fast_reject,synth_cells,17966
merge_engine_fast_reject,timed_endpoints,29466
merge_engine_fast_reject,wire_length_um,217443
merge_engine_reject,bench_cycles,42239
merge_engine_reject,bench_tile_cycles,2304
merge_engine_reject,cell_area_um2,4276.94
merge_engine_reject,core_area_um2,95901.6
merge_engine_reject,die_area_um2,97245.4
merge_engine_reject,excepted_endpoints,304
merge_engine_reject,exceptions,14
merge_engine_reject,hold_slack_ns,0.008629
merge_engine_reject,max_delays_ns,0.85
merge_engine_reject,period_ns,0.943
merge_engine_reject,power_mw,208.882
merge_engine_reject,setup_slack_ns,0.121106
merge_engine_reject,synth_cells,17966
merge_engine_reject,timed_endpoints,29466
merge_engine_reject,wire_length_um,217443
merge_plane,bench_cycles,42239
merge_plane,bench_tile_cycles,2304
merge_plane,cell_area_um2,4898.22
merge_plane,core_area_um2,13488.7
merge_plane,die_area_um2,14003.7
merge_plane,excepted_endpoints,0
merge_plane,exceptions,2
merge_plane,hold_slack_ns,0.013308
merge_plane,period_ns,0.943
merge_plane,power_mw,45.2514
merge_plane,setup_slack_ns,0.065874
merge_plane,synth_cells,29250
merge_plane,timed_endpoints,22230
merge_plane,wire_length_um,154226
merge_plane_fast,bench_cycles,42242
merge_plane_fast,bench_tile_cycles,2304
merge_plane_fast,cell_area_um2,4898.22
merge_plane_fast,core_area_um2,13488.7
merge_plane_fast,die_area_um2,14003.7
merge_plane_fast,excepted_endpoints,0
merge_plane_fast,exceptions,2
merge_plane_fast,hold_slack_ns,0.013308
merge_plane_fast,period_ns,0.892
merge_plane_fast,power_mw,46.9895
merge_plane_fast,setup_slack_ns,0.024437
merge_plane_fast,synth_cells,29250
merge_plane_fast,timed_endpoints,22230
merge_plane_fast,wire_length_um,154226
merge_plane_fast_reject,bench_cycles,42242
merge_plane_fast_reject,bench_tile_cycles,2304
merge_plane_fast_reject,cell_area_um2,4898.22
merge_plane_fast_reject,cells_changed,0
merge_plane_fast_reject,cells_touched,0
merge_plane_fast_reject,core_area_um2,13488.7
merge_plane_fast_reject,die_area_um2,14003.7
merge_plane_fast_reject,excepted_endpoints,0
merge_plane_fast_reject,exceptions,2
merge_plane_fast_reject,hold_slack_ns,0.013135
merge_plane_fast_reject,period_ns,0.892
merge_plane_fast_reject,power_mw,47.0613
merge_plane_fast_reject,setup_slack_ns,0.023597
merge_plane_fast_reject,synth_cells,29162
merge_plane_fast_reject,timed_endpoints,22236
merge_plane_fast_reject,wire_length_um,157341
merge_plane_reject,bench_cycles,42239
merge_plane_reject,bench_tile_cycles,2304
merge_plane_reject,cell_area_um2,4898.22
merge_plane_reject,cells_changed,0
merge_plane_reject,cells_touched,0
merge_plane_reject,core_area_um2,13488.7
merge_plane_reject,die_area_um2,14003.7
merge_plane_reject,excepted_endpoints,0
merge_plane_reject,exceptions,2
merge_plane_reject,hold_slack_ns,0.013135
merge_plane_reject,period_ns,0.943
merge_plane_reject,power_mw,45.3193
merge_plane_reject,setup_slack_ns,0.066576
merge_plane_reject,synth_cells,29162
merge_plane_reject,timed_endpoints,22236
merge_plane_reject,wire_length_um,157341
