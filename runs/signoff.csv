name,figure,value
ischia_slice,bench_beats_per_cycle,3.953
ischia_slice,bench_cycles,4459
ischia_slice,bench_hit_latency_cycles,21
ischia_slice,bench_miss_request_latency_cycles,22
ischia_slice,bench_mshr_full_hit_beats_per_cycle,3.836
ischia_slice,bench_one_slice_beats_per_cycle,0.995
ischia_slice,bench_refused_miss_hit_beats_per_cycle,1.006
ischia_slice,bench_window_end_ns,4052.7
ischia_slice,bench_window_start_ns,1383.9
ischia_slice,cell_area_um2,4840.12
ischia_slice,core_area_um2,19432.2
ischia_slice,die_area_um2,20058.8
ischia_slice,excepted_endpoints,0
ischia_slice,exceptions,2
ischia_slice,hold_slack_ns,0.008406
ischia_slice,period_ns,1.111
ischia_slice,power_mw,47.8682
ischia_slice,setup_slack_ns,0.007046
ischia_slice,synth_cells,28345
ischia_slice,timed_endpoints,70825
ischia_slice,wire_length_um,266083
ischia_tl15,bench_beats_per_cycle,3.953
ischia_tl15,bench_cycles,4459
ischia_tl15,bench_hit_latency_cycles,21
ischia_tl15,bench_miss_request_latency_cycles,22
ischia_tl15,bench_mshr_full_hit_beats_per_cycle,3.836
ischia_tl15,bench_one_slice_beats_per_cycle,0.995
ischia_tl15,bench_refused_miss_hit_beats_per_cycle,1.006
ischia_tl15,bench_window_end_ns,4052.7
ischia_tl15,bench_window_start_ns,1383.9
ischia_tl15,cell_area_um2,9056.79
ischia_tl15,core_area_um2,215041
ischia_tl15,die_area_um2,225589
ischia_tl15,excepted_endpoints,966
ischia_tl15,exceptions,16
ischia_tl15,hold_slack_ns,0.008618
ischia_tl15,max_delays_ns,1.111
ischia_tl15,period_ns,1.111
ischia_tl15,setup_slack_ns,0.003511
ischia_tl15,synth_cells,45664
ischia_tl15,timed_endpoints,140690
ischia_tl15,wire_length_um,1.23225e+06
