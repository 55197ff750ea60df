name,figure,value
vcat_chip,bench_cycles,4.35539e+06
vcat_chip,bench_first_frame_ns,3.41527e+07
vcat_chip,bench_payload_fill_pct,100
vcat_chip,bench_window_end_ns,3.69076e+07
vcat_chip,bench_window_start_ns,3.48987e+07
vcat_chip,cell_area_um2,1.84068e+06
vcat_chip,core_area_um2,7.54903e+06
vcat_chip,die_area_um2,1.23904e+07
vcat_chip,excepted_endpoints,1052
vcat_chip,exceptions,20
vcat_chip,hold_slack_ns,0.102687
vcat_chip,max_delays_ns,8.474
vcat_chip,period_ns,8.474
vcat_chip,power_mw,113.706
vcat_chip,setup_slack_ns,0.813051
vcat_chip,synth_cells,69209
vcat_chip,timed_endpoints,117724
vcat_chip,wire_length_um,8.73623e+06
