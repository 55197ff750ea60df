name,figure,value
vcat_chip,bench_cycles,4.44057e+06
vcat_chip,bench_first_frame_ns,3.39549e+07
vcat_chip,bench_payload_fill_pct,100
vcat_chip,bench_queue_empty_ends,72
vcat_chip,bench_queue_empty_ends_wide,111
vcat_chip,bench_queue_peak_words_wide,35
vcat_chip,bench_window_end_ns,3.76294e+07
vcat_chip,bench_window_start_ns,3.56205e+07
vcat_chip,cell_area_um2,1.68245e+06
vcat_chip,core_area_um2,7.14252e+06
vcat_chip,die_area_um2,1.156e+07
vcat_chip,excepted_endpoints,910
vcat_chip,exceptions,20
vcat_chip,hold_slack_ns,0.153252
vcat_chip,max_delays_ns,8.474
vcat_chip,period_ns,8.474
vcat_chip,power_mw,108.707
vcat_chip,setup_slack_ns,1.10753
vcat_chip,synth_cells,63527
vcat_chip,timed_endpoints,102774
vcat_chip,wire_length_um,8.15368e+06
