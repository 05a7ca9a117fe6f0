name,figure,value
flambeau_attn,bench_idle_end_ns,294535
flambeau_attn,bench_idle_start_ns,292757
flambeau_attn,bench_load_end_ns,146510
flambeau_attn,bench_load_start_ns,2279
flambeau_attn,bench_row_cycles,832
flambeau_attn,bench_row_cycles_frame1,832
flambeau_attn,bench_short_row_cycles,64
flambeau_attn,bench_short_row_cycles_frame1,64
flambeau_attn,bench_short_temporal_row_cycles,64
flambeau_attn,bench_temporal_row_cycles,64
flambeau_attn,bench_tile_boundary_row_cycles,64
flambeau_attn,bench_tile_row_cycles,64
flambeau_attn,cell_area_um2,9354.4
flambeau_attn,core_area_um2,47203.8
flambeau_attn,die_area_um2,48205.1
flambeau_attn,excepted_endpoints,4
flambeau_attn,exceptions,5
flambeau_attn,hold_slack_ns,0.007142
flambeau_attn,max_delays_ns,0.889
flambeau_attn,period_ns,0.889
flambeau_attn,power_mw,82.8305
flambeau_attn,setup_slack_ns,0.059907
flambeau_attn,synth_cells,43799
flambeau_attn,timed_endpoints,79543
flambeau_attn,wire_length_um,519897
flambeau_attn_1g25,bench_idle_end_ns,265048
flambeau_attn_1g25,bench_idle_start_ns,263448
flambeau_attn_1g25,bench_load_end_ns,131843
flambeau_attn_1g25,bench_load_start_ns,2051
flambeau_attn_1g25,bench_row_cycles,832
flambeau_attn_1g25,bench_row_cycles_frame1,832
flambeau_attn_1g25,bench_short_row_cycles,64
flambeau_attn_1g25,bench_short_row_cycles_frame1,64
flambeau_attn_1g25,bench_short_temporal_row_cycles,64
flambeau_attn_1g25,bench_temporal_row_cycles,64
flambeau_attn_1g25,bench_tile_boundary_row_cycles,64
flambeau_attn_1g25,bench_tile_row_cycles,64
flambeau_attn_1g25,cell_area_um2,9346.06
flambeau_attn_1g25,core_area_um2,47203.8
flambeau_attn_1g25,die_area_um2,48205.1
flambeau_attn_1g25,excepted_endpoints,4
flambeau_attn_1g25,exceptions,5
flambeau_attn_1g25,hold_slack_ns,0.007499
flambeau_attn_1g25,max_delays_ns,0.8
flambeau_attn_1g25,period_ns,0.8
flambeau_attn_1g25,power_mw,93.0286
flambeau_attn_1g25,setup_slack_ns,0.051897
flambeau_attn_1g25,synth_cells,44658
flambeau_attn_1g25,timed_endpoints,79543
flambeau_attn_1g25,wire_length_um,510436
flambeau_attn_compact,bench_idle_end_ns,294535
flambeau_attn_compact,bench_idle_start_ns,292757
flambeau_attn_compact,bench_load_end_ns,146510
flambeau_attn_compact,bench_load_start_ns,2279
flambeau_attn_compact,bench_row_cycles,832
flambeau_attn_compact,bench_row_cycles_frame1,832
flambeau_attn_compact,bench_short_row_cycles,64
flambeau_attn_compact,bench_short_row_cycles_frame1,64
flambeau_attn_compact,bench_short_temporal_row_cycles,64
flambeau_attn_compact,bench_temporal_row_cycles,64
flambeau_attn_compact,bench_tile_boundary_row_cycles,64
flambeau_attn_compact,bench_tile_row_cycles,64
flambeau_attn_compact,cell_area_um2,9148
flambeau_attn_compact,core_area_um2,33591.7
flambeau_attn_compact,die_area_um2,34437.4
flambeau_attn_compact,excepted_endpoints,4
flambeau_attn_compact,exceptions,5
flambeau_attn_compact,hold_slack_ns,0.00738
flambeau_attn_compact,max_delays_ns,0.889
flambeau_attn_compact,period_ns,0.889
flambeau_attn_compact,power_mw,82.4485
flambeau_attn_compact,setup_slack_ns,0.040764
flambeau_attn_compact,synth_cells,43799
flambeau_attn_compact,timed_endpoints,79543
flambeau_attn_compact,wire_length_um,492057
flambeau_attn_kv256,bench_idle_end_ns,294535
flambeau_attn_kv256,bench_idle_start_ns,292757
flambeau_attn_kv256,bench_load_end_ns,146510
flambeau_attn_kv256,bench_load_start_ns,2279
flambeau_attn_kv256,bench_row_cycles,832
flambeau_attn_kv256,bench_row_cycles_frame1,832
flambeau_attn_kv256,bench_short_row_cycles,64
flambeau_attn_kv256,bench_short_row_cycles_frame1,64
flambeau_attn_kv256,bench_short_temporal_row_cycles,64
flambeau_attn_kv256,bench_temporal_row_cycles,64
flambeau_attn_kv256,bench_tile_boundary_row_cycles,64
flambeau_attn_kv256,bench_tile_row_cycles,64
flambeau_attn_kv256,cell_area_um2,9396.74
flambeau_attn_kv256,core_area_um2,47203.8
flambeau_attn_kv256,die_area_um2,48205.1
flambeau_attn_kv256,excepted_endpoints,4
flambeau_attn_kv256,exceptions,5
flambeau_attn_kv256,hold_slack_ns,0.005539
flambeau_attn_kv256,max_delays_ns,0.889
flambeau_attn_kv256,period_ns,0.889
flambeau_attn_kv256,power_mw,68.1163
flambeau_attn_kv256,setup_slack_ns,0.038675
flambeau_attn_kv256,synth_cells,43831
flambeau_attn_kv256,timed_endpoints,79886
flambeau_attn_kv256,wire_length_um,512686
