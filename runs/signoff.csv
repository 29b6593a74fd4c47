name,figure,value
cursa_eq,bench_cycles,4313
cursa_eq,bench_symbols_per_cycle,4
cursa_eq,bench_tap_refresh_cycles,391
cursa_eq,cell_area_um2,1460.87
cursa_eq,core_area_um2,30403.5
cursa_eq,die_area_um2,30596.9
cursa_eq,excepted_endpoints,1180
cursa_eq,exceptions,24
cursa_eq,hold_slack_ns,0.002811
cursa_eq,max_delays_ns,10.889
cursa_eq,period_ns,0.889
cursa_eq,power_mw,114.157
cursa_eq,setup_slack_ns,0.079013
cursa_eq,synth_cells,5686
cursa_eq,timed_endpoints,8578
cursa_eq,wire_length_um,114138
subcarrier_eq,bench_cycles,4313
subcarrier_eq,bench_symbols_per_cycle,4
subcarrier_eq,bench_tap_refresh_cycles,391
subcarrier_eq,cell_area_um2,2847.47
subcarrier_eq,core_area_um2,5532.47
subcarrier_eq,die_area_um2,5703.7
subcarrier_eq,excepted_endpoints,0
subcarrier_eq,exceptions,4
subcarrier_eq,hold_slack_ns,0.003398
subcarrier_eq,period_ns,0.889
subcarrier_eq,power_mw,17.4204
subcarrier_eq,setup_slack_ns,0.027598
subcarrier_eq,synth_cells,16603
subcarrier_eq,timed_endpoints,10784
subcarrier_eq,wire_length_um,88428.1
