name,figure,value
vcat_chip,bench_cycles,4.44032e+06
vcat_chip,bench_first_frame_ns,3.39516e+07
vcat_chip,bench_payload_fill_pct,100
vcat_chip,bench_queue_empty_ends,72
vcat_chip,bench_queue_empty_ends_wide,128
vcat_chip,bench_queue_peak_words_wide,33
vcat_chip,bench_window_end_ns,3.76272e+07
vcat_chip,bench_window_start_ns,3.56183e+07
vcat_chip,cell_area_um2,1.65433e+06
vcat_chip,core_area_um2,7.13868e+06
vcat_chip,die_area_um2,1.156e+07
vcat_chip,excepted_endpoints,976
vcat_chip,exceptions,20
vcat_chip,hold_slack_ns,0.145828
vcat_chip,max_delays_ns,8.474
vcat_chip,period_ns,8.474
vcat_chip,power_mw,107.194
vcat_chip,setup_slack_ns,1.10376
vcat_chip,synth_cells,63370
vcat_chip,timed_endpoints,102409
vcat_chip,wire_length_um,7.97888e+06
