name,figure,value
cursa_eq,bench_cycles,4313
cursa_eq,bench_symbols_per_cycle,4
cursa_eq,bench_tap_refresh_cycles,391
cursa_eq,cell_area_um2,1503.15
cursa_eq,core_area_um2,30403.5
cursa_eq,die_area_um2,30596.9
cursa_eq,excepted_endpoints,1220
cursa_eq,exceptions,24
cursa_eq,hold_slack_ns,0.007801
cursa_eq,max_delays_ns,10.889
cursa_eq,period_ns,0.889
cursa_eq,power_mw,100.186
cursa_eq,setup_slack_ns,0.067326
cursa_eq,synth_cells,5793
cursa_eq,timed_endpoints,8670
cursa_eq,wire_length_um,110507
cursa_eq_1g2,bench_cycles,4320
cursa_eq_1g2,bench_symbols_per_cycle,4
cursa_eq_1g2,bench_tap_refresh_cycles,391
cursa_eq_1g2,cell_area_um2,1550.7
cursa_eq_1g2,core_area_um2,30403.5
cursa_eq_1g2,die_area_um2,30596.9
cursa_eq_1g2,excepted_endpoints,1220
cursa_eq_1g2,exceptions,24
cursa_eq_1g2,hold_slack_ns,0.007994
cursa_eq_1g2,max_delays_ns,10.833
cursa_eq_1g2,period_ns,0.833
cursa_eq_1g2,power_mw,106.877
cursa_eq_1g2,setup_slack_ns,0.042749
cursa_eq_1g2,synth_cells,5793
cursa_eq_1g2,timed_endpoints,8670
cursa_eq_1g2,wire_length_um,112048
cursa_eq_t3,bench_cycles,4313
cursa_eq_t3,bench_symbols_per_cycle,4
cursa_eq_t3,bench_tap_refresh_cycles,391
cursa_eq_t3,bench_taps_per_filter,3
cursa_eq_t3,cell_area_um2,1504.35
cursa_eq_t3,core_area_um2,26435.1
cursa_eq_t3,die_area_um2,26612.5
cursa_eq_t3,excepted_endpoints,1220
cursa_eq_t3,exceptions,24
cursa_eq_t3,hold_slack_ns,0.007652
cursa_eq_t3,max_delays_ns,10.889
cursa_eq_t3,period_ns,0.889
cursa_eq_t3,power_mw,93.9014
cursa_eq_t3,setup_slack_ns,0.067818
cursa_eq_t3,synth_cells,5793
cursa_eq_t3,timed_endpoints,8670
cursa_eq_t3,wire_length_um,104026
subcarrier_eq,bench_cycles,4313
subcarrier_eq,bench_symbols_per_cycle,4
subcarrier_eq,bench_tap_refresh_cycles,391
subcarrier_eq,cell_area_um2,2860
subcarrier_eq,core_area_um2,5532.47
subcarrier_eq,die_area_um2,5703.7
subcarrier_eq,excepted_endpoints,0
subcarrier_eq,exceptions,4
subcarrier_eq,hold_slack_ns,0.005927
subcarrier_eq,period_ns,0.889
subcarrier_eq,power_mw,14.6349
subcarrier_eq,setup_slack_ns,0.02492
subcarrier_eq,synth_cells,16724
subcarrier_eq,timed_endpoints,10788
subcarrier_eq,wire_length_um,88928.1
subcarrier_eq_1g2,bench_cycles,4320
subcarrier_eq_1g2,bench_symbols_per_cycle,4
subcarrier_eq_1g2,bench_tap_refresh_cycles,391
subcarrier_eq_1g2,cell_area_um2,2859.68
subcarrier_eq_1g2,core_area_um2,5532.47
subcarrier_eq_1g2,die_area_um2,5703.7
subcarrier_eq_1g2,excepted_endpoints,0
subcarrier_eq_1g2,exceptions,4
subcarrier_eq_1g2,hold_slack_ns,0.001395
subcarrier_eq_1g2,period_ns,0.833
subcarrier_eq_1g2,power_mw,15.7193
subcarrier_eq_1g2,setup_slack_ns,0.035519
subcarrier_eq_1g2,synth_cells,16724
subcarrier_eq_1g2,timed_endpoints,10788
subcarrier_eq_1g2,wire_length_um,89674
subcarrier_eq_t3,bench_cycles,4313
subcarrier_eq_t3,bench_symbols_per_cycle,4
subcarrier_eq_t3,bench_tap_refresh_cycles,391
subcarrier_eq_t3,bench_taps_per_filter,3
subcarrier_eq_t3,cell_area_um2,2330.5
subcarrier_eq_t3,core_area_um2,4689.39
subcarrier_eq_t3,die_area_um2,4846.16
subcarrier_eq_t3,excepted_endpoints,0
subcarrier_eq_t3,exceptions,4
subcarrier_eq_t3,hold_slack_ns,0.00497
subcarrier_eq_t3,period_ns,0.889
subcarrier_eq_t3,power_mw,13.0806
subcarrier_eq_t3,setup_slack_ns,0.037287
subcarrier_eq_t3,synth_cells,13591
subcarrier_eq_t3,timed_endpoints,9052
subcarrier_eq_t3,wire_length_um,68427.7
