name,figure,value
bluebell_rb,bench_core_tags_open_mean,10
bluebell_rb,bench_full_evictions_per_kcycle,296
bluebell_rb,bench_full_inbound_flits_per_kcycle,603
bluebell_rb,bench_full_lookups_per_kcycle,310
bluebell_rb,bench_full_outbound_flits_per_kcycle,610
bluebell_rb,bench_inbound_flits_per_kcycle,964
bluebell_rb,bench_lookups_per_kcycle,964
bluebell_rb,bench_outbound_flits_per_kcycle,963
bluebell_rb,bench_request_latency_cycles,5
bluebell_rb,bench_tracker_occupancy_mean,31
bluebell_rb,cell_area_um2,21780.4
bluebell_rb,core_area_um2,107748
bluebell_rb,die_area_um2,109200
bluebell_rb,excepted_endpoints,4322
bluebell_rb,exceptions,17
bluebell_rb,hold_slack_ns,-0.133913
bluebell_rb,max_delays_ns,18.333
bluebell_rb,period_ns,1.111
bluebell_rb,power_mw,151.696
bluebell_rb,setup_slack_ns,-0.250301
bluebell_rb,synth_cells,132661
bluebell_rb,timed_endpoints,118440
bluebell_rb,wire_length_um,1.87534e+06
