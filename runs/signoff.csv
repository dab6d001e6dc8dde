name,figure,value
home_agent,bench_cycles,5000
home_agent,bench_lines_per_cycle,0.5
home_agent,bench_mean_holding_cycles,157.886
home_agent,bench_reads_only_lines_per_cycle,0.2735
home_agent,bench_reads_wbotoi_lines_per_cycle,0.433
home_agent,bench_requests_per_cycle,0.283
home_agent,cell_area_um2,11475
home_agent,core_area_um2,22890.5
home_agent,die_area_um2,24252.6
home_agent,excepted_endpoints,8
home_agent,exceptions,5
home_agent,hold_slack_ns,0.012198
home_agent,max_delays_ns,2.25
home_agent,period_ns,1.25
home_agent,power_mw,69.0957
home_agent,setup_slack_ns,0.058836
home_agent,synth_cells,56748
home_agent,timed_endpoints,57512
home_agent,wire_length_um,700382
