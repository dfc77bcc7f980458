name,figure,value
resampler,bench_fifo_rows_before_drop,35
resampler,bench_first_load_cycles,16
resampler,bench_idle_end_ns,930
resampler,bench_idle_start_ns,600
resampler,bench_input_words_per_kcycle,1000
resampler,bench_latency_cycles,17
resampler,cell_area_um2,14169.8
resampler,core_area_um2,95895.1
resampler,die_area_um2,97319.9
resampler,excepted_endpoints,198
resampler,exceptions,8
resampler,hold_slack_ns,-0.159587
resampler,max_delays_ns,0.7407
resampler,period_ns,0.7407
resampler,power_mw,789.271
resampler,setup_slack_ns,-0.367106
resampler,synth_cells,61212
resampler,timed_endpoints,78410
resampler,wire_length_um,1.03914e+06
resampler_tile,bench_fifo_rows_before_drop,35
resampler_tile,bench_first_load_cycles,16
resampler_tile,bench_idle_end_ns,930
resampler_tile,bench_idle_start_ns,600
resampler_tile,bench_input_words_per_kcycle,1000
resampler_tile,bench_latency_cycles,17
resampler_tile,cell_area_um2,5089.09
resampler_tile,core_area_um2,6365.48
resampler_tile,die_area_um2,6743.4
resampler_tile,excepted_endpoints,0
resampler_tile,exceptions,2
resampler_tile,hold_slack_ns,0.002009
resampler_tile,period_ns,0.7407
resampler_tile,power_mw,40.7429
resampler_tile,setup_slack_ns,0.008359
resampler_tile,synth_cells,28706
resampler_tile,timed_endpoints,14694
resampler_tile,wire_length_um,261811
