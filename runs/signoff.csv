name,figure,value
dbp_bank,bench_cycles,20569
dbp_bank,bench_mbist_cycles,5912
dbp_bank,bench_ntc_per_kcycle,1000
dbp_bank,bench_pred_latency_cycles,7
dbp_bank,bench_req_per_kcycle,1000
dbp_bank,cell_area_um2,2672.34
dbp_bank,core_area_um2,8167.66
dbp_bank,die_area_um2,10412.6
dbp_bank,excepted_endpoints,0
dbp_bank,exceptions,2
dbp_bank,hold_slack_ns,0.008344
dbp_bank,period_ns,0.909
dbp_bank,power_mw,19.3082
dbp_bank,setup_slack_ns,0.036046
dbp_bank,synth_cells,15476
dbp_bank,timed_endpoints,21918
dbp_bank,wire_length_um,144318
lenham_dbp,bench_cycles,20569
lenham_dbp,bench_mbist_cycles,5912
lenham_dbp,bench_ntc_per_kcycle,1000
lenham_dbp,bench_pred_latency_cycles,7
lenham_dbp,bench_req_per_kcycle,1000
lenham_dbp,cell_area_um2,1459.24
lenham_dbp,core_area_um2,4192.97
lenham_dbp,die_area_um2,46939
lenham_dbp,excepted_endpoints,80
lenham_dbp,exceptions,4
lenham_dbp,hold_slack_ns,0.011794
lenham_dbp,period_ns,0.909
lenham_dbp,power_mw,81.038
lenham_dbp,setup_slack_ns,0.030428
lenham_dbp,synth_cells,6453
lenham_dbp,timed_endpoints,13166
lenham_dbp,wire_length_um,93905.3
