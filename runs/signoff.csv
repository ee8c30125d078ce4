name,figure,value
titlis_lac,bench_overrun_blocks,0
titlis_lac,bench_stream_mbps,3300
titlis_lac,bench_trigger_latency_cycles,4
titlis_lac,cell_area_um2,578394
titlis_lac,core_area_um2,2.55341e+06
titlis_lac,die_area_um2,2.63888e+06
titlis_lac,excepted_endpoints,3252
titlis_lac,exceptions,8
titlis_lac,hold_slack_ns,0.040188
titlis_lac,max_delays_ns,9
titlis_lac,period_ns,7.272
titlis_lac,power_mw,22.5488
titlis_lac,setup_slack_ns,0.783362
titlis_lac,synth_cells,21407
titlis_lac,timed_endpoints,28585
titlis_lac,wire_length_um,2.85863e+06
titlis_lac_compact,bench_overrun_blocks,0
titlis_lac_compact,bench_stream_mbps,3300
titlis_lac_compact,bench_trigger_latency_cycles,4
titlis_lac_compact,cell_area_um2,535731
titlis_lac_compact,core_area_um2,2.20994e+06
titlis_lac_compact,die_area_um2,2.28954e+06
titlis_lac_compact,excepted_endpoints,3236
titlis_lac_compact,exceptions,8
titlis_lac_compact,hold_slack_ns,0.093997
titlis_lac_compact,max_delays_ns,9
titlis_lac_compact,period_ns,7.272
titlis_lac_compact,power_mw,19.0519
titlis_lac_compact,setup_slack_ns,0.486549
titlis_lac_compact,synth_cells,20997
titlis_lac_compact,timed_endpoints,27273
titlis_lac_compact,wire_length_um,1.59493e+06
titlis_lac_compact_eco,bench_overrun_blocks,0
titlis_lac_compact_eco,bench_stream_mbps,3300
titlis_lac_compact_eco,bench_trigger_latency_cycles,4
titlis_lac_compact_eco,cell_area_um2,535731
titlis_lac_compact_eco,core_area_um2,2.20994e+06
titlis_lac_compact_eco,die_area_um2,2.28954e+06
titlis_lac_compact_eco,excepted_endpoints,3236
titlis_lac_compact_eco,exceptions,8
titlis_lac_compact_eco,hold_slack_ns,0.09564
titlis_lac_compact_eco,max_delays_ns,9
titlis_lac_compact_eco,period_ns,7.272
titlis_lac_compact_eco,power_mw,19.0736
titlis_lac_compact_eco,setup_slack_ns,0.21656
titlis_lac_compact_eco,synth_cells,21042
titlis_lac_compact_eco,timed_endpoints,27289
titlis_lac_compact_eco,wire_length_um,1.62342e+06
titlis_lac_compact_eco_fallback,bench_overrun_blocks,0
titlis_lac_compact_eco_fallback,bench_stream_mbps,3300
titlis_lac_compact_eco_fallback,bench_trigger_latency_cycles,4
titlis_lac_compact_eco_fallback,cell_area_um2,535781
titlis_lac_compact_eco_fallback,core_area_um2,2.20994e+06
titlis_lac_compact_eco_fallback,die_area_um2,2.28954e+06
titlis_lac_compact_eco_fallback,excepted_endpoints,3236
titlis_lac_compact_eco_fallback,exceptions,8
titlis_lac_compact_eco_fallback,hold_slack_ns,0.096518
titlis_lac_compact_eco_fallback,max_delays_ns,9
titlis_lac_compact_eco_fallback,period_ns,7.272
titlis_lac_compact_eco_fallback,power_mw,19.0647
titlis_lac_compact_eco_fallback,setup_slack_ns,0.487334
titlis_lac_compact_eco_fallback,synth_cells,21042
titlis_lac_compact_eco_fallback,timed_endpoints,27289
titlis_lac_compact_eco_fallback,wire_length_um,1.60448e+06
titlis_lac_eco,bench_overrun_blocks,0
titlis_lac_eco,bench_stream_mbps,3300
titlis_lac_eco,bench_trigger_latency_cycles,4
titlis_lac_eco,cell_area_um2,578394
titlis_lac_eco,core_area_um2,2.55341e+06
titlis_lac_eco,die_area_um2,2.63888e+06
titlis_lac_eco,excepted_endpoints,3252
titlis_lac_eco,exceptions,8
titlis_lac_eco,hold_slack_ns,0.051897
titlis_lac_eco,max_delays_ns,9
titlis_lac_eco,period_ns,7.272
titlis_lac_eco,power_mw,22.6014
titlis_lac_eco,setup_slack_ns,0.215338
titlis_lac_eco,synth_cells,21444
titlis_lac_eco,timed_endpoints,28601
titlis_lac_eco,wire_length_um,2.92332e+06
titlis_lac_eco_fallback,bench_overrun_blocks,0
titlis_lac_eco_fallback,bench_stream_mbps,3300
titlis_lac_eco_fallback,bench_trigger_latency_cycles,4
titlis_lac_eco_fallback,cell_area_um2,578257
titlis_lac_eco_fallback,core_area_um2,2.55341e+06
titlis_lac_eco_fallback,die_area_um2,2.63888e+06
titlis_lac_eco_fallback,excepted_endpoints,3252
titlis_lac_eco_fallback,exceptions,8
titlis_lac_eco_fallback,hold_slack_ns,0.039594
titlis_lac_eco_fallback,max_delays_ns,9
titlis_lac_eco_fallback,period_ns,7.272
titlis_lac_eco_fallback,power_mw,22.5648
titlis_lac_eco_fallback,setup_slack_ns,0.431148
titlis_lac_eco_fallback,synth_cells,21444
titlis_lac_eco_fallback,timed_endpoints,28601
titlis_lac_eco_fallback,wire_length_um,2.87389e+06
