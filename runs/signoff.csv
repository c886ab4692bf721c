name,figure,value
tfu_slice,bench_cycles,8583
tfu_slice,bench_hit_footprints_per_cycle,8
tfu_slice,bench_hit_latency_cycles,11
tfu_slice,bench_peak_end_ns,7168.21
tfu_slice,bench_peak_return_busy_share,1
tfu_slice,bench_peak_start_ns,2370.23
tfu_slice,cell_area_um2,5774.98
tfu_slice,core_area_um2,21566.3
tfu_slice,die_area_um2,21904
tfu_slice,excepted_endpoints,0
tfu_slice,exceptions,7
tfu_slice,hold_slack_ns,0.000656
tfu_slice,period_ns,0.943
tfu_slice,power_mw,24.8326
tfu_slice,setup_slack_ns,8.3e-05
tfu_slice,synth_cells,39317
tfu_slice,timed_endpoints,30108
tfu_slice,wire_length_um,265192
