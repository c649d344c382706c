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
