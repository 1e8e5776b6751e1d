name,figure,value
htp_top,bench_bist_cycles,41909
htp_top,bench_cycles,14357
htp_top,bench_fullrate_end_ns,9936.6
htp_top,bench_fullrate_start_ns,7673.4
htp_top,bench_latency_cycles,11
htp_top,bench_lookup_rate_pct,100
htp_top,cell_area_um2,4855.33
htp_top,core_area_um2,111492
htp_top,die_area_um2,111492
htp_top,excepted_endpoints,33672
htp_top,exceptions,22
htp_top,hold_slack_ns,0.006864
htp_top,max_delays_ns,33.443
htp_top,own_power_mw,12.7793
htp_top,period_ns,0.943
htp_top,power_mw,164.761
htp_top,setup_slack_ns,0.052106
htp_top,synth_cells,19204
htp_top,timed_endpoints,73625
htp_top,wire_length_um,579948
htp_way,bench_cycles,6352
htp_way,bench_fullrate_end_ns,4461.3
htp_way,bench_fullrate_start_ns,2199.1
htp_way,bench_lookup_rate_pct,100
htp_way,cell_area_um2,3062.98
htp_way,core_area_um2,8024.37
htp_way,die_area_um2,11496
htp_way,excepted_endpoints,0
htp_way,exceptions,4
htp_way,hold_slack_ns,0.009316
htp_way,own_power_mw,6.9936
htp_way,period_ns,0.943
htp_way,power_mw,18.9977
htp_way,setup_slack_ns,0.06727
htp_way,synth_cells,17680
htp_way,timed_endpoints,31497
htp_way,wire_length_um,164547
