name,figure,value
titlis_lac,bench_overrun_blocks,0
titlis_lac,bench_stream_mbps,3300
titlis_lac,bench_trigger_latency_cycles,4
titlis_lac,cell_area_um2,588482
titlis_lac,core_area_um2,2.55341e+06
titlis_lac,die_area_um2,2.63888e+06
titlis_lac,excepted_endpoints,3276
titlis_lac,exceptions,8
titlis_lac,hold_slack_ns,0.05386
titlis_lac,max_delays_ns,9
titlis_lac,period_ns,7.272
titlis_lac,power_mw,22.471
titlis_lac,setup_slack_ns,0.735585
titlis_lac,synth_cells,21413
titlis_lac,timed_endpoints,28579
titlis_lac,wire_length_um,2.76113e+06
titlis_lac_compact,bench_overrun_blocks,0
titlis_lac_compact,bench_stream_mbps,3300
titlis_lac_compact,bench_trigger_latency_cycles,4
titlis_lac_compact,cell_area_um2,548513
titlis_lac_compact,core_area_um2,2.20994e+06
titlis_lac_compact,die_area_um2,2.28954e+06
titlis_lac_compact,excepted_endpoints,3228
titlis_lac_compact,exceptions,8
titlis_lac_compact,hold_slack_ns,0.071099
titlis_lac_compact,max_delays_ns,9
titlis_lac_compact,period_ns,7.272
titlis_lac_compact,power_mw,20.5742
titlis_lac_compact,setup_slack_ns,0.462866
titlis_lac_compact,synth_cells,21029
titlis_lac_compact,timed_endpoints,27410
titlis_lac_compact,wire_length_um,1.89247e+06
titlis_lac_compact_eco,bench_overrun_blocks,0
titlis_lac_compact_eco,bench_stream_mbps,3300
titlis_lac_compact_eco,bench_trigger_latency_cycles,4
titlis_lac_compact_eco,cell_area_um2,548513
titlis_lac_compact_eco,core_area_um2,2.20994e+06
titlis_lac_compact_eco,die_area_um2,2.28954e+06
titlis_lac_compact_eco,excepted_endpoints,3228
titlis_lac_compact_eco,exceptions,8
titlis_lac_compact_eco,hold_slack_ns,0.066128
titlis_lac_compact_eco,max_delays_ns,9
titlis_lac_compact_eco,period_ns,7.272
titlis_lac_compact_eco,power_mw,20.6111
titlis_lac_compact_eco,setup_slack_ns,0.027828
titlis_lac_compact_eco,synth_cells,21042
titlis_lac_compact_eco,timed_endpoints,27426
titlis_lac_compact_eco,wire_length_um,1.94054e+06
titlis_lac_compact_eco_fallback,bench_overrun_blocks,0
titlis_lac_compact_eco_fallback,bench_stream_mbps,3300
titlis_lac_compact_eco_fallback,bench_trigger_latency_cycles,4
titlis_lac_compact_eco_fallback,cell_area_um2,548235
titlis_lac_compact_eco_fallback,core_area_um2,2.20994e+06
titlis_lac_compact_eco_fallback,die_area_um2,2.28954e+06
titlis_lac_compact_eco_fallback,excepted_endpoints,3228
titlis_lac_compact_eco_fallback,exceptions,8
titlis_lac_compact_eco_fallback,hold_slack_ns,0.06945
titlis_lac_compact_eco_fallback,max_delays_ns,9
titlis_lac_compact_eco_fallback,period_ns,7.272
titlis_lac_compact_eco_fallback,power_mw,20.5931
titlis_lac_compact_eco_fallback,setup_slack_ns,0.39647
titlis_lac_compact_eco_fallback,synth_cells,21042
titlis_lac_compact_eco_fallback,timed_endpoints,27426
titlis_lac_compact_eco_fallback,wire_length_um,1.90776e+06
titlis_lac_eco,bench_overrun_blocks,0
titlis_lac_eco,bench_stream_mbps,3300
titlis_lac_eco,bench_trigger_latency_cycles,4
titlis_lac_eco,cell_area_um2,588482
titlis_lac_eco,core_area_um2,2.55341e+06
titlis_lac_eco,die_area_um2,2.63888e+06
titlis_lac_eco,excepted_endpoints,3276
titlis_lac_eco,exceptions,8
titlis_lac_eco,hold_slack_ns,0.049488
titlis_lac_eco,max_delays_ns,9
titlis_lac_eco,period_ns,7.272
titlis_lac_eco,power_mw,22.5581
titlis_lac_eco,setup_slack_ns,0.150425
titlis_lac_eco,synth_cells,21480
titlis_lac_eco,timed_endpoints,28595
titlis_lac_eco,wire_length_um,2.84188e+06
titlis_lac_eco_fallback,bench_overrun_blocks,0
titlis_lac_eco_fallback,bench_stream_mbps,3300
titlis_lac_eco_fallback,bench_trigger_latency_cycles,4
titlis_lac_eco_fallback,cell_area_um2,588524
titlis_lac_eco_fallback,core_area_um2,2.55341e+06
titlis_lac_eco_fallback,die_area_um2,2.63888e+06
titlis_lac_eco_fallback,excepted_endpoints,3276
titlis_lac_eco_fallback,exceptions,8
titlis_lac_eco_fallback,hold_slack_ns,0.05326
titlis_lac_eco_fallback,max_delays_ns,9
titlis_lac_eco_fallback,period_ns,7.272
titlis_lac_eco_fallback,power_mw,22.4943
titlis_lac_eco_fallback,setup_slack_ns,0.363608
titlis_lac_eco_fallback,synth_cells,21480
titlis_lac_eco_fallback,timed_endpoints,28595
titlis_lac_eco_fallback,wire_length_um,2.78008e+06
