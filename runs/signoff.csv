name,figure,value
senlis_rxp,bench_odd_frame_beats_per_kcycle,1000
senlis_rxp,bench_short_cycles_x100,341
senlis_rxp,bench_short_used_beats_x100,41
senlis_rxp,bench_stream_beats_per_kcycle,994
senlis_rxp,bench_used_latency_cycles,254
senlis_rxp,cell_area_um2,17184.4
senlis_rxp,core_area_um2,59719.1
senlis_rxp,die_area_um2,60844.7
senlis_rxp,excepted_endpoints,0
senlis_rxp,exceptions,1
senlis_rxp,hold_slack_ns,0.005901
senlis_rxp,period_ns,0.941
senlis_rxp,power_mw,152.989
senlis_rxp,setup_slack_ns,0.009027
senlis_rxp,short_frame_cycles_x100,300
senlis_rxp,synth_cells,89318
senlis_rxp,timed_endpoints,98832
senlis_rxp,wire_length_um,948450
senlis_rxp_revb,bench_odd_frame_beats_per_kcycle,1000
senlis_rxp_revb,bench_short_cycles_x100,341
senlis_rxp_revb,bench_short_used_beats_x100,41
senlis_rxp_revb,bench_stream_beats_per_kcycle,994
senlis_rxp_revb,bench_used_latency_cycles,11
senlis_rxp_revb,cell_area_um2,16862.5
senlis_rxp_revb,core_area_um2,53634.9
senlis_rxp_revb,die_area_um2,54760.2
senlis_rxp_revb,excepted_endpoints,0
senlis_rxp_revb,exceptions,1
senlis_rxp_revb,hold_slack_ns,0.004249
senlis_rxp_revb,period_ns,0.941
senlis_rxp_revb,power_mw,152.178
senlis_rxp_revb,setup_slack_ns,0.00539
senlis_rxp_revb,short_frame_cycles_x100,300
senlis_rxp_revb,synth_cells,88396
senlis_rxp_revb,timed_endpoints,98215
senlis_rxp_revb,wire_length_um,966070
