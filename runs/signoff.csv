name,figure,value
titlis_lac,bench_overrun_blocks,0
titlis_lac,bench_stream_mbps,3300
titlis_lac,bench_trigger_latency_cycles,4
titlis_lac,cell_area_um2,571899
titlis_lac,core_area_um2,2.55341e+06
titlis_lac,die_area_um2,2.63888e+06
titlis_lac,excepted_endpoints,3112
titlis_lac,exceptions,8
titlis_lac,hold_slack_ns,0.063657
titlis_lac,max_delays_ns,9
titlis_lac,period_ns,7.272
titlis_lac,power_mw,28.6654
titlis_lac,setup_slack_ns,0.498938
titlis_lac,synth_cells,21095
titlis_lac,timed_endpoints,27670
titlis_lac,wire_length_um,2.80026e+06
titlis_lac_eco,bench_overrun_blocks,0
titlis_lac_eco,bench_stream_mbps,3300
titlis_lac_eco,bench_trigger_latency_cycles,4
titlis_lac_eco,cell_area_um2,572997
titlis_lac_eco,core_area_um2,2.55341e+06
titlis_lac_eco,die_area_um2,2.63888e+06
titlis_lac_eco,excepted_endpoints,3112
titlis_lac_eco,exceptions,8
titlis_lac_eco,hold_slack_ns,0.064271
titlis_lac_eco,max_delays_ns,9
titlis_lac_eco,period_ns,7.272
titlis_lac_eco,power_mw,28.789
titlis_lac_eco,setup_slack_ns,0.459727
titlis_lac_eco,synth_cells,21155
titlis_lac_eco,timed_endpoints,27718
titlis_lac_eco,wire_length_um,2.83028e+06
