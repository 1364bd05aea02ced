name,figure,value
merge_engine,bench_cycles,42239
merge_engine,bench_tile_cycles,2304
merge_engine,cell_area_um2,4498.15
merge_engine,core_area_um2,95869.6
merge_engine,die_area_um2,97213.2
merge_engine,excepted_endpoints,304
merge_engine,exceptions,14
merge_engine,hold_slack_ns,0.008773
merge_engine,max_delays_ns,0.9
merge_engine,period_ns,0.943
merge_engine,power_mw,239.841
merge_engine,setup_slack_ns,0.035028
merge_engine,synth_cells,17988
merge_engine,timed_endpoints,29426
merge_engine,wire_length_um,282718
merge_engine_reject,bench_cycles,42239
merge_engine_reject,bench_tile_cycles,2304
merge_engine_reject,cell_area_um2,4498.15
merge_engine_reject,core_area_um2,95869.6
merge_engine_reject,die_area_um2,97213.2
merge_engine_reject,excepted_endpoints,304
merge_engine_reject,exceptions,14
merge_engine_reject,hold_slack_ns,0.008773
merge_engine_reject,max_delays_ns,0.9
merge_engine_reject,period_ns,0.943
merge_engine_reject,power_mw,239.984
merge_engine_reject,setup_slack_ns,0.035028
merge_engine_reject,synth_cells,17988
merge_engine_reject,timed_endpoints,29426
merge_engine_reject,wire_length_um,282718
merge_plane,bench_cycles,42239
merge_plane,bench_tile_cycles,2304
merge_plane,cell_area_um2,4752.69
merge_plane,core_area_um2,13481.1
merge_plane,die_area_um2,13996.1
merge_plane,excepted_endpoints,0
merge_plane,exceptions,2
merge_plane,hold_slack_ns,0.008579
merge_plane,period_ns,0.943
merge_plane,power_mw,50.2626
merge_plane,setup_slack_ns,0.035411
merge_plane,synth_cells,29067
merge_plane,timed_endpoints,22144
merge_plane,wire_length_um,157180
merge_plane_reject,bench_cycles,42239
merge_plane_reject,bench_tile_cycles,2304
merge_plane_reject,cell_area_um2,4758.69
merge_plane_reject,cells_changed,102
merge_plane_reject,core_area_um2,13481.1
merge_plane_reject,die_area_um2,13996.1
merge_plane_reject,excepted_endpoints,0
merge_plane_reject,exceptions,2
merge_plane_reject,hold_slack_ns,0.008565
merge_plane_reject,period_ns,0.943
merge_plane_reject,power_mw,50.2947
merge_plane_reject,setup_slack_ns,0.035411
merge_plane_reject,synth_cells,29038
merge_plane_reject,timed_endpoints,22156
merge_plane_reject,wire_length_um,157990
