name,figure,value
resampler_tile,bench_fifo_rows_before_drop,35
resampler_tile,bench_first_load_cycles,16
resampler_tile,bench_idle_end_ns,930
resampler_tile,bench_idle_start_ns,600
resampler_tile,bench_input_words_per_kcycle,1000
resampler_tile,bench_latency_cycles,17
resampler_tile,cell_area_um2,4871.88
resampler_tile,core_area_um2,6365.82
resampler_tile,die_area_um2,6759.54
resampler_tile,excepted_endpoints,0
resampler_tile,exceptions,2
resampler_tile,hold_slack_ns,0.007859
resampler_tile,period_ns,0.7407
resampler_tile,power_mw,37.012
resampler_tile,setup_slack_ns,0.009994
resampler_tile,synth_cells,28706
resampler_tile,timed_endpoints,14694
resampler_tile,wire_length_um,249079
