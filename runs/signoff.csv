name,figure,value
htp_way,bench_cycles,6352
htp_way,bench_fullrate_end_ns,4461.3
htp_way,bench_fullrate_start_ns,2199.1
htp_way,bench_lookup_rate_pct,100
htp_way,cell_area_um2,3681.04
htp_way,core_area_um2,8024.37
htp_way,die_area_um2,11496
htp_way,excepted_endpoints,0
htp_way,exceptions,4
htp_way,hold_slack_ns,0.009977
htp_way,period_ns,0.943
htp_way,power_mw,25.2503
htp_way,setup_slack_ns,0.06886
htp_way,synth_cells,24223
htp_way,timed_endpoints,32163
htp_way,wire_length_um,220269
