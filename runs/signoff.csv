name,figure,value
mdet,bench_symbol_latency_cycles,436
mdet,bench_tone_rate_mtps,46.666
mdet,cell_area_um2,1.70559e+06
mdet,core_area_um2,4.90728e+06
mdet,die_area_um2,5.18471e+06
mdet,die_aspect,1.49903
mdet,excepted_endpoints,5788
mdet,exceptions,21
mdet,hold_slack_ns,0.061599
mdet,max_delays_ns,79.643
mdet,period_ns,7.143
mdet,power_mw,61.935
mdet,setup_slack_ns,0.382149
mdet,synth_cells,84719
mdet,timed_endpoints,114878
mdet,wire_length_um,5.15978e+06
mdet_eco,bench_symbol_latency_cycles,436
mdet_eco,bench_tone_rate_mtps,46.666
mdet_eco,cell_area_um2,1.6466e+06
mdet_eco,core_area_um2,4.90728e+06
mdet_eco,die_area_um2,5.18471e+06
mdet_eco,die_aspect,1.49903
mdet_eco,excepted_endpoints,6240
mdet_eco,exceptions,21
mdet_eco,hold_slack_ns,0.051487
mdet_eco,max_delays_ns,79.643
mdet_eco,period_ns,7.143
mdet_eco,power_mw,77.609
mdet_eco,setup_slack_ns,0.585677
mdet_eco,synth_cells,78321
mdet_eco,timed_endpoints,115350
mdet_eco,wire_length_um,4.96346e+06
