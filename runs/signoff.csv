name,figure,value
scawtite_trg,bench_skipped_positions,0
scawtite_trg,bench_trigger_latency_cycles,7
scawtite_trg,bench_window_cycles,257
scawtite_trg,cell_area_um2,881325
scawtite_trg,core_area_um2,3.97685e+06
scawtite_trg,die_area_um2,4.08317e+06
scawtite_trg,excepted_endpoints,356
scawtite_trg,exceptions,24
scawtite_trg,hold_slack_ns,0.026609
scawtite_trg,max_delays_ns,36.086
scawtite_trg,period_ns,8.695
scawtite_trg,power_mw,99.1099
scawtite_trg,setup_slack_ns,1.59399
scawtite_trg,synth_cells,30891
scawtite_trg,timed_endpoints,36489
scawtite_trg,wire_length_um,4.08358e+06
scawtite_trg_150,bench_skipped_positions,0
scawtite_trg_150,bench_trigger_latency_cycles,7
scawtite_trg_150,bench_window_cycles,257
scawtite_trg_150,cell_area_um2,932874
scawtite_trg_150,core_area_um2,3.97685e+06
scawtite_trg_150,die_area_um2,4.08317e+06
scawtite_trg_150,excepted_endpoints,356
scawtite_trg_150,exceptions,24
scawtite_trg_150,hold_slack_ns,0.036636
scawtite_trg_150,max_delays_ns,27.665
scawtite_trg_150,period_ns,6.666
scawtite_trg_150,power_mw,131.31
scawtite_trg_150,setup_slack_ns,0.074471
scawtite_trg_150,synth_cells,34182
scawtite_trg_150,timed_endpoints,36489
scawtite_trg_150,wire_length_um,4.29767e+06
scawtite_trg_150_eco,bench_skipped_positions,0
scawtite_trg_150_eco,bench_trigger_latency_cycles,7
scawtite_trg_150_eco,bench_window_cycles,257
scawtite_trg_150_eco,cell_area_um2,932874
scawtite_trg_150_eco,core_area_um2,3.97685e+06
scawtite_trg_150_eco,die_area_um2,4.08317e+06
scawtite_trg_150_eco,excepted_endpoints,356
scawtite_trg_150_eco,exceptions,24
scawtite_trg_150_eco,hold_slack_ns,0.036722
scawtite_trg_150_eco,max_delays_ns,27.665
scawtite_trg_150_eco,period_ns,6.666
scawtite_trg_150_eco,power_mw,131.313
scawtite_trg_150_eco,setup_slack_ns,0.074461
scawtite_trg_150_eco,synth_cells,34448
scawtite_trg_150_eco,timed_endpoints,36489
scawtite_trg_150_eco,wire_length_um,4.30016e+06
scawtite_trg_150_lp,bench_skipped_positions,0
scawtite_trg_150_lp,bench_trigger_latency_cycles,7
scawtite_trg_150_lp,bench_window_cycles,257
scawtite_trg_150_lp,cell_area_um2,933786
scawtite_trg_150_lp,core_area_um2,3.97685e+06
scawtite_trg_150_lp,die_area_um2,4.08317e+06
scawtite_trg_150_lp,excepted_endpoints,356
scawtite_trg_150_lp,exceptions,24
scawtite_trg_150_lp,hold_slack_ns,0.094228
scawtite_trg_150_lp,max_delays_ns,27.665
scawtite_trg_150_lp,period_ns,6.666
scawtite_trg_150_lp,power_mw,114.369
scawtite_trg_150_lp,setup_slack_ns,0.184176
scawtite_trg_150_lp,synth_cells,33270
scawtite_trg_150_lp,timed_endpoints,38215
scawtite_trg_150_lp,wire_length_um,4.31494e+06
scawtite_trg_deep,bench_skipped_positions,0
scawtite_trg_deep,bench_stale_windows,0
scawtite_trg_deep,bench_trigger_latency_cycles,7
scawtite_trg_deep,bench_window_cycles,257
scawtite_trg_deep,cell_area_um2,969506
scawtite_trg_deep,core_area_um2,5.78576e+06
scawtite_trg_deep,die_area_um2,5.91611e+06
scawtite_trg_deep,excepted_endpoints,352
scawtite_trg_deep,exceptions,24
scawtite_trg_deep,hold_slack_ns,0.096527
scawtite_trg_deep,max_delays_ns,29.998
scawtite_trg_deep,period_ns,6.666
scawtite_trg_deep,power_mw,136.31
scawtite_trg_deep,setup_slack_ns,0.043767
scawtite_trg_deep,synth_cells,33297
scawtite_trg_deep,timed_endpoints,38309
scawtite_trg_deep,wire_length_um,5.61829e+06
scawtite_trg_eco,bench_skipped_positions,0
scawtite_trg_eco,bench_trigger_latency_cycles,7
scawtite_trg_eco,bench_window_cycles,257
scawtite_trg_eco,cell_area_um2,949102
scawtite_trg_eco,core_area_um2,3.97685e+06
scawtite_trg_eco,die_area_um2,4.08317e+06
scawtite_trg_eco,excepted_endpoints,356
scawtite_trg_eco,exceptions,24
scawtite_trg_eco,hold_slack_ns,0.032305
scawtite_trg_eco,max_delays_ns,36.086
scawtite_trg_eco,period_ns,8.695
scawtite_trg_eco,power_mw,100.562
scawtite_trg_eco,setup_slack_ns,1.45128
scawtite_trg_eco,synth_cells,30891
scawtite_trg_eco,timed_endpoints,36489
scawtite_trg_eco,wire_length_um,4.12342e+06
