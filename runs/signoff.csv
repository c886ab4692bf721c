name,figure,value
tfu_slice,bench_cycles,12189
tfu_slice,bench_hit_footprints_per_cycle,8
tfu_slice,bench_hit_latency_after_stall_cycles,11
tfu_slice,bench_hit_latency_cycles,12
tfu_slice,bench_peak_end_ns,10567.7
tfu_slice,bench_peak_four_block_share,1
tfu_slice,bench_peak_lrb_toggle_rate,0.5
tfu_slice,bench_peak_return_busy_pct,100
tfu_slice,bench_peak_start_ns,5769.74
tfu_slice,cell_area_um2,5245.81
tfu_slice,core_area_um2,20481.3
tfu_slice,die_area_um2,20810.4
tfu_slice,excepted_endpoints,0
tfu_slice,exceptions,7
tfu_slice,hold_slack_ns,0.001081
tfu_slice,period_ns,0.943
tfu_slice,power_mw,26.1067
tfu_slice,setup_slack_ns,0.001707
tfu_slice,synth_cells,35739
tfu_slice,timed_endpoints,26975
tfu_slice,wire_length_um,234577
tfu_top,bench_cycles,12189
tfu_top,bench_hit_footprints_per_cycle,8
tfu_top,bench_hit_latency_after_stall_cycles,11
tfu_top,bench_hit_latency_cycles,12
tfu_top,bench_peak_end_ns,10567.7
tfu_top,bench_peak_four_block_share,1
tfu_top,bench_peak_lrb_toggle_rate,0.5
tfu_top,bench_peak_return_busy_pct,100
tfu_top,bench_peak_start_ns,5769.74
tfu_top,cell_area_um2,6681.97
tfu_top,core_area_um2,220955
tfu_top,die_area_um2,223001
tfu_top,excepted_endpoints,776
tfu_top,exceptions,18
tfu_top,hold_slack_ns,0.003947
tfu_top,max_delays_ns,0.943
tfu_top,period_ns,0.943
tfu_top,power_mw,237.238
tfu_top,setup_slack_ns,0.002205
tfu_top,synth_cells,23962
tfu_top,timed_endpoints,61681
tfu_top,wire_length_um,870352
