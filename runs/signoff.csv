name,figure,value
titlis_lac,bench_overrun_blocks,0
titlis_lac,bench_stream_mbps,3300
titlis_lac,bench_trigger_latency_cycles,4
titlis_lac,cell_area_um2,576348
titlis_lac,core_area_um2,2.55341e+06
titlis_lac,die_area_um2,2.63888e+06
titlis_lac,excepted_endpoints,3240
titlis_lac,exceptions,8
titlis_lac,hold_slack_ns,0.026404
titlis_lac,max_delays_ns,9
titlis_lac,period_ns,7.272
titlis_lac,power_mw,22.4124
titlis_lac,setup_slack_ns,0.830599
titlis_lac,synth_cells,21397
titlis_lac,timed_endpoints,28567
titlis_lac,wire_length_um,2.84439e+06
titlis_lac_compact,bench_overrun_blocks,0
titlis_lac_compact,bench_stream_mbps,3300
titlis_lac_compact,bench_trigger_latency_cycles,4
titlis_lac_compact,cell_area_um2,551432
titlis_lac_compact,core_area_um2,2.20994e+06
titlis_lac_compact,die_area_um2,2.28954e+06
titlis_lac_compact,excepted_endpoints,3240
titlis_lac_compact,exceptions,8
titlis_lac_compact,hold_slack_ns,0.083044
titlis_lac_compact,max_delays_ns,9
titlis_lac_compact,period_ns,7.272
titlis_lac_compact,power_mw,20.7399
titlis_lac_compact,setup_slack_ns,0.419552
titlis_lac_compact,synth_cells,21037
titlis_lac_compact,timed_endpoints,27392
titlis_lac_compact,wire_length_um,1.91121e+06
titlis_lac_compact_eco,bench_overrun_blocks,0
titlis_lac_compact_eco,bench_stream_mbps,3300
titlis_lac_compact_eco,bench_trigger_latency_cycles,4
titlis_lac_compact_eco,cell_area_um2,551432
titlis_lac_compact_eco,core_area_um2,2.20994e+06
titlis_lac_compact_eco,die_area_um2,2.28954e+06
titlis_lac_compact_eco,excepted_endpoints,3240
titlis_lac_compact_eco,exceptions,8
titlis_lac_compact_eco,hold_slack_ns,0.083044
titlis_lac_compact_eco,max_delays_ns,9
titlis_lac_compact_eco,period_ns,7.272
titlis_lac_compact_eco,power_mw,20.759
titlis_lac_compact_eco,setup_slack_ns,0.276182
titlis_lac_compact_eco,synth_cells,21048
titlis_lac_compact_eco,timed_endpoints,27408
titlis_lac_compact_eco,wire_length_um,1.93754e+06
titlis_lac_compact_eco_fallback,bench_overrun_blocks,0
titlis_lac_compact_eco_fallback,bench_stream_mbps,3300
titlis_lac_compact_eco_fallback,bench_trigger_latency_cycles,4
titlis_lac_compact_eco_fallback,cell_area_um2,551510
titlis_lac_compact_eco_fallback,core_area_um2,2.20994e+06
titlis_lac_compact_eco_fallback,die_area_um2,2.28954e+06
titlis_lac_compact_eco_fallback,excepted_endpoints,3240
titlis_lac_compact_eco_fallback,exceptions,8
titlis_lac_compact_eco_fallback,hold_slack_ns,0.083044
titlis_lac_compact_eco_fallback,max_delays_ns,9
titlis_lac_compact_eco_fallback,period_ns,7.272
titlis_lac_compact_eco_fallback,power_mw,20.7576
titlis_lac_compact_eco_fallback,setup_slack_ns,0.419552
titlis_lac_compact_eco_fallback,synth_cells,21048
titlis_lac_compact_eco_fallback,timed_endpoints,27408
titlis_lac_compact_eco_fallback,wire_length_um,1.92227e+06
titlis_lac_eco,bench_overrun_blocks,0
titlis_lac_eco,bench_stream_mbps,3300
titlis_lac_eco,bench_trigger_latency_cycles,4
titlis_lac_eco,cell_area_um2,576348
titlis_lac_eco,core_area_um2,2.55341e+06
titlis_lac_eco,die_area_um2,2.63888e+06
titlis_lac_eco,excepted_endpoints,3240
titlis_lac_eco,exceptions,8
titlis_lac_eco,hold_slack_ns,0.027885
titlis_lac_eco,max_delays_ns,9
titlis_lac_eco,period_ns,7.272
titlis_lac_eco,power_mw,22.4338
titlis_lac_eco,setup_slack_ns,0.164805
titlis_lac_eco,synth_cells,21520
titlis_lac_eco,timed_endpoints,28583
titlis_lac_eco,wire_length_um,2.90047e+06
titlis_lac_eco_fallback,bench_overrun_blocks,0
titlis_lac_eco_fallback,bench_stream_mbps,3300
titlis_lac_eco_fallback,bench_trigger_latency_cycles,4
titlis_lac_eco_fallback,cell_area_um2,576391
titlis_lac_eco_fallback,core_area_um2,2.55341e+06
titlis_lac_eco_fallback,die_area_um2,2.63888e+06
titlis_lac_eco_fallback,excepted_endpoints,3240
titlis_lac_eco_fallback,exceptions,8
titlis_lac_eco_fallback,hold_slack_ns,0.026975
titlis_lac_eco_fallback,max_delays_ns,9
titlis_lac_eco_fallback,period_ns,7.272
titlis_lac_eco_fallback,power_mw,22.4385
titlis_lac_eco_fallback,setup_slack_ns,0.316773
titlis_lac_eco_fallback,synth_cells,21520
titlis_lac_eco_fallback,timed_endpoints,28583
titlis_lac_eco_fallback,wire_length_um,2.86072e+06
