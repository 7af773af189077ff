name,figure,value
dbp_bank,bench_cycles,20569
dbp_bank,bench_mbist_cycles,5912
dbp_bank,bench_ntc_per_kcycle,1000
dbp_bank,bench_pred_latency_cycles,7
dbp_bank,bench_req_per_kcycle,1000
dbp_bank,cell_area_um2,2663.5
dbp_bank,core_area_um2,8154.01
dbp_bank,die_area_um2,10398.9
dbp_bank,excepted_endpoints,0
dbp_bank,exceptions,2
dbp_bank,hold_slack_ns,0.004728
dbp_bank,period_ns,0.909
dbp_bank,power_mw,19.2567
dbp_bank,setup_slack_ns,0.028464
dbp_bank,synth_cells,15621
dbp_bank,timed_endpoints,21984
dbp_bank,wire_length_um,148061
dbp_bank_1g2,bench_cycles,20569
dbp_bank_1g2,bench_mbist_cycles,5912
dbp_bank_1g2,bench_ntc_per_kcycle,1000
dbp_bank_1g2,bench_pred_latency_cycles,7
dbp_bank_1g2,bench_req_per_kcycle,1000
dbp_bank_1g2,cell_area_um2,2665.12
dbp_bank_1g2,core_area_um2,8154.01
dbp_bank_1g2,die_area_um2,10398.9
dbp_bank_1g2,excepted_endpoints,16
dbp_bank_1g2,exceptions,3
dbp_bank_1g2,hold_slack_ns,0.010159
dbp_bank_1g2,period_ns,0.833
dbp_bank_1g2,power_mw,20.9379
dbp_bank_1g2,setup_slack_ns,0.045938
dbp_bank_1g2,synth_cells,15754
dbp_bank_1g2,timed_endpoints,25345
dbp_bank_1g2,wire_length_um,147836
dbp_bank_1g2_r1,bench_cycles,20569
dbp_bank_1g2_r1,bench_mbist_cycles,5912
dbp_bank_1g2_r1,bench_ntc_per_kcycle,1000
dbp_bank_1g2_r1,bench_pred_latency_cycles,7
dbp_bank_1g2_r1,bench_req_per_kcycle,1000
dbp_bank_1g2_r1,cell_area_um2,2673.02
dbp_bank_1g2_r1,core_area_um2,8154.01
dbp_bank_1g2_r1,die_area_um2,10398.9
dbp_bank_1g2_r1,excepted_endpoints,16
dbp_bank_1g2_r1,exceptions,3
dbp_bank_1g2_r1,hold_slack_ns,0.011223
dbp_bank_1g2_r1,period_ns,0.833
dbp_bank_1g2_r1,power_mw,21.0618
dbp_bank_1g2_r1,setup_slack_ns,0.022301
dbp_bank_1g2_r1,synth_cells,15579
dbp_bank_1g2_r1,timed_endpoints,25152
dbp_bank_1g2_r1,wire_length_um,143377
dbp_bank_wide,bench_cycles,20569
dbp_bank_wide,bench_mbist_cycles,5912
dbp_bank_wide,bench_ntc_per_kcycle,1000
dbp_bank_wide,bench_pred_latency_cycles,7
dbp_bank_wide,bench_req_per_kcycle,1000
dbp_bank_wide,cell_area_um2,2688.14
dbp_bank_wide,core_area_um2,9032.28
dbp_bank_wide,die_area_um2,10595.6
dbp_bank_wide,excepted_endpoints,16
dbp_bank_wide,exceptions,3
dbp_bank_wide,hold_slack_ns,0.011391
dbp_bank_wide,period_ns,0.909
dbp_bank_wide,power_mw,19.2904
dbp_bank_wide,setup_slack_ns,0.059745
dbp_bank_wide,synth_cells,15561
dbp_bank_wide,timed_endpoints,25345
dbp_bank_wide,wire_length_um,143993
lenham_dbp,bench_cycles,20569
lenham_dbp,bench_mbist_cycles,5912
lenham_dbp,bench_ntc_per_kcycle,1000
lenham_dbp,bench_pred_latency_cycles,7
lenham_dbp,bench_req_per_kcycle,1000
lenham_dbp,cell_area_um2,1510.55
lenham_dbp,core_area_um2,4192.97
lenham_dbp,die_area_um2,46883.7
lenham_dbp,excepted_endpoints,84
lenham_dbp,exceptions,6
lenham_dbp,hold_slack_ns,0.015879
lenham_dbp,max_delays_ns,0.909
lenham_dbp,period_ns,0.909
lenham_dbp,power_mw,81.0288
lenham_dbp,setup_slack_ns,0.026189
lenham_dbp,synth_cells,6457
lenham_dbp,timed_endpoints,13191
lenham_dbp,wire_length_um,95314.7
lenham_dbp_1g2,bench_cycles,20569
lenham_dbp_1g2,bench_mbist_cycles,5912
lenham_dbp_1g2,bench_ntc_per_kcycle,1000
lenham_dbp_1g2,bench_pred_latency_cycles,7
lenham_dbp_1g2,bench_req_per_kcycle,1000
lenham_dbp_1g2,cell_area_um2,1568.79
lenham_dbp_1g2,core_area_um2,4192.97
lenham_dbp_1g2,die_area_um2,46883.7
lenham_dbp_1g2,excepted_endpoints,164
lenham_dbp_1g2,exceptions,7
lenham_dbp_1g2,hold_slack_ns,0.007587
lenham_dbp_1g2,max_delays_ns,0.833
lenham_dbp_1g2,period_ns,0.833
lenham_dbp_1g2,power_mw,88.0762
lenham_dbp_1g2,setup_slack_ns,0.025483
lenham_dbp_1g2,synth_cells,6502
lenham_dbp_1g2,timed_endpoints,15085
lenham_dbp_1g2,wire_length_um,97568.2
lenham_dbp_1g2_r1,bench_cycles,20569
lenham_dbp_1g2_r1,bench_mbist_cycles,5912
lenham_dbp_1g2_r1,bench_ntc_per_kcycle,1000
lenham_dbp_1g2_r1,bench_pred_latency_cycles,7
lenham_dbp_1g2_r1,bench_req_per_kcycle,1000
lenham_dbp_1g2_r1,cell_area_um2,1557.48
lenham_dbp_1g2_r1,core_area_um2,4192.97
lenham_dbp_1g2_r1,die_area_um2,46883.7
lenham_dbp_1g2_r1,excepted_endpoints,160
lenham_dbp_1g2_r1,exceptions,5
lenham_dbp_1g2_r1,hold_slack_ns,0.01351
lenham_dbp_1g2_r1,period_ns,0.833
lenham_dbp_1g2_r1,power_mw,88.7726
lenham_dbp_1g2_r1,setup_slack_ns,0.01229
lenham_dbp_1g2_r1,synth_cells,6496
lenham_dbp_1g2_r1,timed_endpoints,15084
lenham_dbp_1g2_r1,wire_length_um,95797.5
lenham_dbp_eco,bench_cycles,20569
lenham_dbp_eco,bench_mbist_cycles,5912
lenham_dbp_eco,bench_ntc_per_kcycle,1000
lenham_dbp_eco,bench_pred_latency_cycles,7
lenham_dbp_eco,bench_req_per_kcycle,1000
lenham_dbp_eco,cell_area_um2,1503.45
lenham_dbp_eco,core_area_um2,4192.97
lenham_dbp_eco,die_area_um2,46883.7
lenham_dbp_eco,excepted_endpoints,80
lenham_dbp_eco,exceptions,4
lenham_dbp_eco,hold_slack_ns,0.013843
lenham_dbp_eco,period_ns,0.909
lenham_dbp_eco,power_mw,80.9335
lenham_dbp_eco,setup_slack_ns,0.032696
lenham_dbp_eco,synth_cells,6465
lenham_dbp_eco,timed_endpoints,13190
lenham_dbp_eco,wire_length_um,96945.6
lenham_dbp_wide,bench_cycles,20569
lenham_dbp_wide,bench_mbist_cycles,5912
lenham_dbp_wide,bench_ntc_per_kcycle,1000
lenham_dbp_wide,bench_pred_latency_cycles,7
lenham_dbp_wide,bench_req_per_kcycle,1000
lenham_dbp_wide,cell_area_um2,1346.91
lenham_dbp_wide,core_area_um2,2827.82
lenham_dbp_wide,die_area_um2,45592.2
lenham_dbp_wide,excepted_endpoints,164
lenham_dbp_wide,exceptions,7
lenham_dbp_wide,hold_slack_ns,0.010803
lenham_dbp_wide,max_delays_ns,0.909
lenham_dbp_wide,period_ns,0.909
lenham_dbp_wide,power_mw,80.7305
lenham_dbp_wide,setup_slack_ns,0.04169
lenham_dbp_wide,synth_cells,6519
lenham_dbp_wide,timed_endpoints,15085
lenham_dbp_wide,wire_length_um,73500.2
