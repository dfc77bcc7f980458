name,figure,value
resampler,bench_fifo_rows_before_drop,35
resampler,bench_first_load_cycles,16
resampler,bench_idle_end_ns,930
resampler,bench_idle_start_ns,600
resampler,bench_input_words_per_kcycle,1000
resampler,bench_latency_cycles,17
resampler,cell_area_um2,13321.1
resampler,core_area_um2,95187
resampler,die_area_um2,96606.5
resampler,excepted_endpoints,214
resampler,exceptions,9
resampler,hold_slack_ns,0.00374
resampler,max_delays_ns,0.7407
resampler,period_ns,0.7407
resampler,power_mw,676.708
resampler,setup_slack_ns,0.020189
resampler,synth_cells,61395
resampler,timed_endpoints,78394
resampler,wire_length_um,966466
resampler_tile,bench_fifo_rows_before_drop,35
resampler_tile,bench_first_load_cycles,16
resampler_tile,bench_idle_end_ns,930
resampler_tile,bench_idle_start_ns,600
resampler_tile,bench_input_words_per_kcycle,1000
resampler_tile,bench_latency_cycles,17
resampler_tile,cell_area_um2,4677.02
resampler_tile,core_area_um2,6347.52
resampler_tile,die_area_um2,6724.5
resampler_tile,excepted_endpoints,0
resampler_tile,exceptions,2
resampler_tile,hold_slack_ns,0.00388
resampler_tile,period_ns,0.7407
resampler_tile,power_mw,35.6455
resampler_tile,setup_slack_ns,0.027126
resampler_tile,synth_cells,28571
resampler_tile,timed_endpoints,14694
resampler_tile,wire_length_um,234708
