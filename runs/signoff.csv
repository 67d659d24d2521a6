name,figure,value
attn_lane,bench_cycles,30559
attn_lane,bench_kv_bytes_per_cycle,15.585
attn_lane,bench_kv_bytes_per_cycle_l64,14.721
attn_lane,cell_area_um2,5026.82
attn_lane,core_area_um2,9507.09
attn_lane,die_area_um2,9607.4
attn_lane,excepted_endpoints,0
attn_lane,exceptions,2
attn_lane,hold_slack_ns,0.004798
attn_lane,period_ns,1
attn_lane,power_mw,49.3361
attn_lane,setup_slack_ns,0.00947
attn_lane,synth_cells,30658
attn_lane,timed_endpoints,24202
attn_lane,wire_length_um,219916
attn_lane_eco,bench_cycles,30559
attn_lane_eco,bench_kv_bytes_per_cycle,15.585
attn_lane_eco,bench_kv_bytes_per_cycle_l64,14.721
attn_lane_eco,cell_area_um2,5066.05
attn_lane_eco,core_area_um2,9507.09
attn_lane_eco,die_area_um2,9607.4
attn_lane_eco,excepted_endpoints,0
attn_lane_eco,exceptions,2
attn_lane_eco,hold_slack_ns,0.004297
attn_lane_eco,period_ns,1
attn_lane_eco,power_mw,49.3592
attn_lane_eco,setup_slack_ns,0.012
attn_lane_eco,synth_cells,30729
attn_lane_eco,timed_endpoints,24276
attn_lane_eco,wire_length_um,224304
attn_stream,bench_cycles,30559
attn_stream,bench_kv_bytes_per_cycle,15.585
attn_stream,bench_kv_bytes_per_cycle_l64,14.721
attn_stream,cell_area_um2,6367.92
attn_stream,core_area_um2,30365.6
attn_stream,die_area_um2,30536.4
attn_stream,excepted_endpoints,0
attn_stream,exceptions,2
attn_stream,hold_slack_ns,0.005579
attn_stream,period_ns,1
attn_stream,power_mw,75.0076
attn_stream,setup_slack_ns,0.016525
attn_stream,synth_cells,34418
attn_stream,timed_endpoints,33890
attn_stream,wire_length_um,435183
attn_tile,bench_cycles,30559
attn_tile,bench_kv_bytes_per_cycle,15.585
attn_tile,bench_kv_bytes_per_cycle_l64,14.721
attn_tile,cell_area_um2,3454.18
attn_tile,core_area_um2,95070.2
attn_tile,die_area_um2,95368.6
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.002474
attn_tile,period_ns,1
attn_tile,power_mw,276.888
attn_tile,setup_slack_ns,0.019459
attn_tile,synth_cells,12950
attn_tile,timed_endpoints,26716
attn_tile,wire_length_um,245919
attn_tile_eco,bench_cycles,30559
attn_tile_eco,bench_kv_bytes_per_cycle,15.585
attn_tile_eco,cell_area_um2,3454.18
attn_tile_eco,core_area_um2,95070.2
attn_tile_eco,die_area_um2,95368.6
attn_tile_eco,excepted_endpoints,0
attn_tile_eco,exceptions,2
attn_tile_eco,hold_slack_ns,0.002474
attn_tile_eco,period_ns,1
attn_tile_eco,power_mw,276.981
attn_tile_eco,setup_slack_ns,0.021673
attn_tile_eco,synth_cells,12950
attn_tile_eco,timed_endpoints,26716
attn_tile_eco,wire_length_um,245919
