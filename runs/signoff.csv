name,figure,value
vcat_chip,bench_cycles,4.44023e+06
vcat_chip,bench_first_frame_ns,3.39516e+07
vcat_chip,bench_payload_fill_pct,100
vcat_chip,bench_window_end_ns,3.76265e+07
vcat_chip,bench_window_start_ns,3.56176e+07
vcat_chip,cell_area_um2,1.55664e+06
vcat_chip,core_area_um2,6.94412e+06
vcat_chip,die_area_um2,1.16964e+07
vcat_chip,excepted_endpoints,944
vcat_chip,exceptions,20
vcat_chip,hold_slack_ns,0.143817
vcat_chip,max_delays_ns,8.474
vcat_chip,period_ns,8.474
vcat_chip,power_mw,99.529
vcat_chip,setup_slack_ns,1.41673
vcat_chip,synth_cells,58636
vcat_chip,timed_endpoints,96498
vcat_chip,wire_length_um,8.22753e+06
