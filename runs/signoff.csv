name,figure,value
hqr_node,bench_job_interval_cycles,416
hqr_node,bench_node_busy_cycles,404
hqr_node,bench_node_latency_cycles,407
hqr_node,bench_refl_first_cycles,42
hqr_node,bench_refl_last_cycles,397
hqr_node,cell_area_um2,10402.3
hqr_node,core_area_um2,18232.3
hqr_node,die_area_um2,18820.3
hqr_node,excepted_endpoints,0
hqr_node,exceptions,1
hqr_node,hold_slack_ns,0.006462
hqr_node,latency_over_interval,-9
hqr_node,latency_spread,0
hqr_node,period_ns,1
hqr_node,power_mw,21.1525
hqr_node,setup_slack_ns,0.011657
hqr_node,synth_cells,73200
hqr_node,timed_endpoints,39764
hqr_node,wire_length_um,520378
hqr_top,bench_chain_latency_cycles,3260
hqr_top,bench_job_interval_cycles,416
hqr_top,bench_rows_tready_duty_percent,63
hqr_top,cell_area_um2,6706.46
hqr_top,core_area_um2,503734
hqr_top,die_area_um2,507279
hqr_top,excepted_endpoints,300
hqr_top,exceptions,5
hqr_top,hold_slack_ns,0.000515
hqr_top,max_delays_ns,1
hqr_top,period_ns,1
hqr_top,power_mw,280.342
hqr_top,setup_slack_ns,0.018431
hqr_top,synth_cells,32775
hqr_top,timed_endpoints,40776
hqr_top,wire_length_um,644588
