name,figure,value
brx_chip,bench_sample_interval_cycles,6
brx_chip,bench_solver_cycles,470
brx_chip,bench_solver_pair_cycles,865
brx_chip,bench_transmitted_symbol_errors,52
brx_chip,bench_transmitted_symbols,5600
brx_chip,cell_area_um2,1.27065e+06
brx_chip,core_area_um2,3.23611e+06
brx_chip,die_area_um2,6.4516e+06
brx_chip,excepted_endpoints,9234
brx_chip,exceptions,31
brx_chip,hold_slack_ns,0.07561
brx_chip,max_delays_ns,58.138
brx_chip,multicycles,9
brx_chip,period_ns,8.138
brx_chip,power_mw,46.626
brx_chip,setup_slack_ns,0.165997
brx_chip,synth_cells,66157
brx_chip,timed_endpoints,67495
brx_chip,wire_length_um,4.46603e+06
