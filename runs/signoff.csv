name,figure,value
home_agent,bench_cycles,4992
home_agent,bench_lines_per_cycle,0.5
home_agent,bench_mean_holding_cycles,154.814
home_agent,bench_reads_only_lines_per_cycle,0.27
home_agent,bench_reads_wbotoi_lines_per_cycle,0.4641
home_agent,bench_requests_per_cycle,0.2848
home_agent,cell_area_um2,10791.7
home_agent,core_area_um2,22890.5
home_agent,die_area_um2,24252.6
home_agent,excepted_endpoints,8
home_agent,exceptions,5
home_agent,hold_slack_ns,0.01396
home_agent,max_delays_ns,2.25
home_agent,period_ns,1.25
home_agent,power_mw,68.8963
home_agent,setup_slack_ns,0.064518
home_agent,synth_cells,58465
home_agent,timed_endpoints,57990
home_agent,wire_length_um,707038
home_agent_7200,bench_cycles,4998
home_agent_7200,bench_lines_per_cycle,0.5
home_agent_7200,bench_mean_holding_cycles,155.936
home_agent_7200,bench_reads_only_lines_per_cycle,0.27
home_agent_7200,bench_reads_wbotoi_lines_per_cycle,0.4376
home_agent_7200,bench_requests_per_cycle,0.2843
home_agent_7200,cell_area_um2,10728.3
home_agent_7200,core_area_um2,22890.5
home_agent_7200,die_area_um2,24252.6
home_agent_7200,excepted_endpoints,8
home_agent_7200,exceptions,5
home_agent_7200,hold_slack_ns,0.01208
home_agent_7200,max_delays_ns,2.111
home_agent_7200,period_ns,1.111
home_agent_7200,power_mw,74.6883
home_agent_7200,setup_slack_ns,0.038507
home_agent_7200,synth_cells,58863
home_agent_7200,timed_endpoints,58114
home_agent_7200,wire_length_um,710239
home_agent_7200_b0,bench_cycles,4998
home_agent_7200_b0,bench_lines_per_cycle,0.5
home_agent_7200_b0,bench_mean_holding_cycles,155.936
home_agent_7200_b0,bench_reads_only_lines_per_cycle,0.27
home_agent_7200_b0,bench_reads_wbotoi_lines_per_cycle,0.4376
home_agent_7200_b0,bench_requests_per_cycle,0.2843
home_agent_7200_b0,cell_area_um2,10668.2
home_agent_7200_b0,core_area_um2,22890.5
home_agent_7200_b0,die_area_um2,24252.6
home_agent_7200_b0,excepted_endpoints,8
home_agent_7200_b0,exceptions,5
home_agent_7200_b0,hold_slack_ns,0.003028
home_agent_7200_b0,max_delays_ns,2.111
home_agent_7200_b0,period_ns,1.111
home_agent_7200_b0,power_mw,47.0347
home_agent_7200_b0,setup_slack_ns,0.04397
home_agent_7200_b0,synth_cells,59395
home_agent_7200_b0,timed_endpoints,58134
home_agent_7200_b0,wire_length_um,703007
home_agent_7200_eco,bench_cycles,4998
home_agent_7200_eco,bench_lines_per_cycle,0.5
home_agent_7200_eco,bench_mean_holding_cycles,155.936
home_agent_7200_eco,bench_reads_only_lines_per_cycle,0.27
home_agent_7200_eco,bench_reads_wbotoi_lines_per_cycle,0.4376
home_agent_7200_eco,bench_requests_per_cycle,0.2843
home_agent_7200_eco,cell_area_um2,10817.5
home_agent_7200_eco,core_area_um2,22890.5
home_agent_7200_eco,die_area_um2,24252.6
home_agent_7200_eco,excepted_endpoints,8
home_agent_7200_eco,exceptions,5
home_agent_7200_eco,hold_slack_ns,0.013562
home_agent_7200_eco,max_delays_ns,2.111
home_agent_7200_eco,period_ns,1.111
home_agent_7200_eco,power_mw,75.2059
home_agent_7200_eco,setup_slack_ns,0.047959
home_agent_7200_eco,synth_cells,58905
home_agent_7200_eco,timed_endpoints,58118
home_agent_7200_eco,wire_length_um,720862
home_agent_e80,bench_cycles,5066
home_agent_e80,bench_lines_per_cycle,0.5
home_agent_e80,bench_mean_holding_cycles,241.47
home_agent_e80,bench_reads_only_lines_per_cycle,0.5
home_agent_e80,bench_reads_wbotoi_lines_per_cycle,0.5
home_agent_e80,bench_requests_per_cycle,0.2838
home_agent_e80,cell_area_um2,15865.3
home_agent_e80,core_area_um2,33862.8
home_agent_e80,die_area_um2,35515.3
home_agent_e80,excepted_endpoints,8
home_agent_e80,exceptions,5
home_agent_e80,hold_slack_ns,0.007193
home_agent_e80,max_delays_ns,2.25
home_agent_e80,period_ns,1.25
home_agent_e80,power_mw,58.705
home_agent_e80,setup_slack_ns,0.040199
home_agent_e80,synth_cells,88982
home_agent_e80,timed_endpoints,80564
home_agent_e80,wire_length_um,1.16689e+06
home_agent_eco,bench_cycles,4992
home_agent_eco,bench_lines_per_cycle,0.5
home_agent_eco,bench_mean_holding_cycles,154.814
home_agent_eco,bench_reads_only_lines_per_cycle,0.27
home_agent_eco,bench_reads_wbotoi_lines_per_cycle,0.4641
home_agent_eco,bench_requests_per_cycle,0.2848
home_agent_eco,cell_area_um2,10792
home_agent_eco,core_area_um2,22890.5
home_agent_eco,die_area_um2,24252.6
home_agent_eco,excepted_endpoints,8
home_agent_eco,exceptions,5
home_agent_eco,hold_slack_ns,0.01396
home_agent_eco,max_delays_ns,2.25
home_agent_eco,period_ns,1.25
home_agent_eco,power_mw,68.8967
home_agent_eco,setup_slack_ns,0.064431
home_agent_eco,synth_cells,58473
home_agent_eco,timed_endpoints,57990
home_agent_eco,wire_length_um,707065
