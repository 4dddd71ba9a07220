name,figure,value
evb_part,bench_cycles,9211
evb_part,bench_drain_words_per_kcycle,1000
evb_part,bench_hits_per_kcycle,888
evb_part,bench_idle_from_ns,16199
evb_part,bench_idle_to_ns,40454
evb_part,bench_latency_cycles,16
evb_part,bench_lost_hits,0
evb_part,bench_power_from_ns,4484
evb_part,bench_power_to_ns,57404
evb_part,cell_area_um2,479118
evb_part,core_area_um2,945440
evb_part,die_area_um2,1.19219e+06
evb_part,excepted_endpoints,8748
evb_part,exceptions,6
evb_part,hold_slack_ns,0.043035
evb_part,max_delays_ns,18.94
evb_part,period_ns,7.35
evb_part,power_mw,7.18169
evb_part,setup_slack_ns,0.459389
evb_part,synth_cells,17302
evb_part,timed_endpoints,26023
evb_part,wire_length_um,1.52462e+06
evb_top,bench_cycles,9211
evb_top,bench_drain_words_per_kcycle,1000
evb_top,bench_hits_per_kcycle,888
evb_top,bench_idle_from_ns,16199
evb_top,bench_idle_to_ns,40454
evb_top,bench_latency_cycles,16
evb_top,bench_lost_hits,0
evb_top,bench_power_from_ns,4484
evb_top,bench_power_to_ns,57404
evb_top,cell_area_um2,306467
evb_top,core_area_um2,5.88634e+06
evb_top,die_area_um2,5.96021e+06
evb_top,excepted_endpoints,5488
evb_top,exceptions,6
evb_top,hold_slack_ns,0.116094
evb_top,max_delays_ns,47.35
evb_top,period_ns,7.35
evb_top,power_mw,45.8801
evb_top,setup_slack_ns,0.363469
evb_top,synth_cells,8613
evb_top,timed_endpoints,17887
evb_top,wire_length_um,1.32504e+06
