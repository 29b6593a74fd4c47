name,figure,value
cursa_eq,bench_cycles,4313
cursa_eq,bench_symbols_per_cycle,4
cursa_eq,bench_tap_refresh_cycles,391
cursa_eq,cell_area_um2,1613.26
cursa_eq,core_area_um2,30749
cursa_eq,die_area_um2,30906.3
cursa_eq,excepted_endpoints,1530
cursa_eq,exceptions,24
cursa_eq,hold_slack_ns,0.007561
cursa_eq,max_delays_ns,10.889
cursa_eq,period_ns,0.889
cursa_eq,power_mw,116.219
cursa_eq,setup_slack_ns,0.038938
cursa_eq,synth_cells,6047
cursa_eq,timed_endpoints,8923
cursa_eq,wire_length_um,154691
subcarrier_eq,bench_cycles,4313
subcarrier_eq,bench_symbols_per_cycle,4
subcarrier_eq,bench_tap_refresh_cycles,391
subcarrier_eq,cell_area_um2,2809.68
subcarrier_eq,core_area_um2,5533.28
subcarrier_eq,die_area_um2,5695.76
subcarrier_eq,excepted_endpoints,0
subcarrier_eq,exceptions,4
subcarrier_eq,hold_slack_ns,0.00306
subcarrier_eq,period_ns,0.889
subcarrier_eq,power_mw,17.5145
subcarrier_eq,setup_slack_ns,0.027703
subcarrier_eq,synth_cells,16603
subcarrier_eq,timed_endpoints,10784
subcarrier_eq,wire_length_um,86221.4
