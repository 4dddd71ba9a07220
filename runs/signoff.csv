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
evb_part,cell_area_um2,500618
evb_part,core_area_um2,923580
evb_part,die_area_um2,1.17011e+06
evb_part,excepted_endpoints,8464
evb_part,exceptions,6
evb_part,hold_slack_ns,0.0608
evb_part,max_delays_ns,18.94
evb_part,period_ns,7.35
evb_part,power_mw,41.714
evb_part,setup_slack_ns,0.793281
evb_part,synth_cells,20331
evb_part,timed_endpoints,25719
evb_part,wire_length_um,1.57133e+06
