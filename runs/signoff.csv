name,figure,value
ischia_slice,bench_beats_per_cycle,3.953
ischia_slice,bench_cycles,6689
ischia_slice,bench_hit_latency_cycles,21
ischia_slice,bench_hit_stream_miss_done_cycles,100
ischia_slice,bench_hit_stream_miss_request_cycles,64
ischia_slice,bench_miss_request_latency_cycles,22
ischia_slice,bench_mshr_full_hit_beats_per_cycle,3.836
ischia_slice,bench_one_slice_beats_per_cycle,0.995
ischia_slice,bench_refused_miss_hit_beats_per_cycle,1.006
ischia_slice,bench_window_end_ns,5043.5
ischia_slice,bench_window_start_ns,2374.7
ischia_slice,cell_area_um2,4325.83
ischia_slice,core_area_um2,18405.8
ischia_slice,die_area_um2,19011.9
ischia_slice,excepted_endpoints,0
ischia_slice,exceptions,2
ischia_slice,hold_slack_ns,0.005949
ischia_slice,period_ns,1.111
ischia_slice,power_mw,40.3164
ischia_slice,setup_slack_ns,0.014445
ischia_slice,synth_cells,21605
ischia_slice,timed_endpoints,71190
ischia_slice,wire_length_um,261215
ischia_slice_1ghz,bench_beats_per_cycle,3.953
ischia_slice_1ghz,bench_cycles,6689
ischia_slice_1ghz,bench_hit_latency_cycles,21
ischia_slice_1ghz,bench_hit_stream_miss_done_cycles,100
ischia_slice_1ghz,bench_hit_stream_miss_request_cycles,64
ischia_slice_1ghz,bench_miss_request_latency_cycles,22
ischia_slice_1ghz,bench_mshr_full_hit_beats_per_cycle,3.836
ischia_slice_1ghz,bench_one_slice_beats_per_cycle,0.995
ischia_slice_1ghz,bench_refused_miss_hit_beats_per_cycle,1.006
ischia_slice_1ghz,bench_window_end_ns,5043.5
ischia_slice_1ghz,bench_window_start_ns,2374.7
ischia_slice_1ghz,cell_area_um2,4504.08
ischia_slice_1ghz,core_area_um2,18405.8
ischia_slice_1ghz,die_area_um2,19011.9
ischia_slice_1ghz,excepted_endpoints,0
ischia_slice_1ghz,exceptions,2
ischia_slice_1ghz,hold_slack_ns,0.005021
ischia_slice_1ghz,period_ns,1
ischia_slice_1ghz,power_mw,45.5427
ischia_slice_1ghz,setup_slack_ns,0.011106
ischia_slice_1ghz,synth_cells,21195
ischia_slice_1ghz,timed_endpoints,71190
ischia_slice_1ghz,wire_length_um,261395
ischia_tl15,bench_beats_per_cycle,3.953
ischia_tl15,bench_cycles,6689
ischia_tl15,bench_hit_latency_cycles,21
ischia_tl15,bench_hit_stream_miss_done_cycles,100
ischia_tl15,bench_hit_stream_miss_request_cycles,64
ischia_tl15,bench_miss_request_latency_cycles,22
ischia_tl15,bench_mshr_full_hit_beats_per_cycle,3.836
ischia_tl15,bench_one_slice_beats_per_cycle,0.995
ischia_tl15,bench_refused_miss_hit_beats_per_cycle,1.006
ischia_tl15,bench_window_end_ns,5043.5
ischia_tl15,bench_window_start_ns,2374.7
ischia_tl15,cell_area_um2,8189.75
ischia_tl15,core_area_um2,204695
ischia_tl15,die_area_um2,214750
ischia_tl15,excepted_endpoints,966
ischia_tl15,exceptions,16
ischia_tl15,hold_slack_ns,0.013108
ischia_tl15,max_delays_ns,1.111
ischia_tl15,period_ns,1.111
ischia_tl15,power_mw,342.853
ischia_tl15,setup_slack_ns,0.068828
ischia_tl15,synth_cells,33392
ischia_tl15,timed_endpoints,139320
ischia_tl15,wire_length_um,1.17145e+06
ischia_tl15_1ghz,bench_beats_per_cycle,3.953
ischia_tl15_1ghz,bench_cycles,6689
ischia_tl15_1ghz,bench_hit_latency_cycles,21
ischia_tl15_1ghz,bench_hit_stream_miss_done_cycles,100
ischia_tl15_1ghz,bench_hit_stream_miss_request_cycles,64
ischia_tl15_1ghz,bench_miss_request_latency_cycles,22
ischia_tl15_1ghz,bench_mshr_full_hit_beats_per_cycle,3.836
ischia_tl15_1ghz,bench_one_slice_beats_per_cycle,0.995
ischia_tl15_1ghz,bench_refused_miss_hit_beats_per_cycle,1.006
ischia_tl15_1ghz,bench_window_end_ns,5043.5
ischia_tl15_1ghz,bench_window_start_ns,2374.7
ischia_tl15_1ghz,cell_area_um2,7854.03
ischia_tl15_1ghz,core_area_um2,204695
ischia_tl15_1ghz,die_area_um2,214750
ischia_tl15_1ghz,excepted_endpoints,966
ischia_tl15_1ghz,exceptions,16
ischia_tl15_1ghz,hold_slack_ns,0.007854
ischia_tl15_1ghz,max_delays_ns,1
ischia_tl15_1ghz,period_ns,1
ischia_tl15_1ghz,power_mw,385.068
ischia_tl15_1ghz,setup_slack_ns,0.013722
ischia_tl15_1ghz,synth_cells,33777
ischia_tl15_1ghz,timed_endpoints,139320
ischia_tl15_1ghz,wire_length_um,1.16e+06
