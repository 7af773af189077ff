name,figure,value
dbp_bank,bench_cycles,20226
dbp_bank,bench_mbist_cycles,5912
dbp_bank,bench_ntc_per_kcycle,1000
dbp_bank,bench_pred_latency_cycles,7
dbp_bank,bench_req_per_kcycle,1000
dbp_bank,cell_area_um2,2694.12
dbp_bank,core_area_um2,7574.02
dbp_bank,die_area_um2,9818.93
dbp_bank,excepted_endpoints,0
dbp_bank,exceptions,3
dbp_bank,hold_slack_ns,0.009909
dbp_bank,period_ns,0.909
dbp_bank,power_mw,19.7589
dbp_bank,setup_slack_ns,0.041295
dbp_bank,synth_cells,15271
dbp_bank,timed_endpoints,21909
dbp_bank,wire_length_um,142242
lenham_dbp,bench_cycles,20226
lenham_dbp,bench_mbist_cycles,5912
lenham_dbp,bench_ntc_per_kcycle,1000
lenham_dbp,bench_pred_latency_cycles,7
lenham_dbp,bench_req_per_kcycle,1000
lenham_dbp,cell_area_um2,1497.29
lenham_dbp,core_area_um2,4192.97
lenham_dbp,die_area_um2,44534
lenham_dbp,excepted_endpoints,80
lenham_dbp,exceptions,4
lenham_dbp,hold_slack_ns,0.011231
lenham_dbp,period_ns,0.909
lenham_dbp,power_mw,83.4608
lenham_dbp,setup_slack_ns,0.019201
lenham_dbp,synth_cells,6403
lenham_dbp,timed_endpoints,13040
lenham_dbp,wire_length_um,93718
