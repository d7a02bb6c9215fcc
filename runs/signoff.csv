name,figure,value
dlp_part,bench_cycles,8000
dlp_part,cell_area_um2,280994
dlp_part,core_area_um2,790353
dlp_part,die_area_um2,813650
dlp_part,excepted_endpoints,0
dlp_part,exceptions,5
dlp_part,hold_slack_ns,0.065625
dlp_part,period_ns,6.666
dlp_part,power_mw,13.7337
dlp_part,setup_slack_ns,0.570514
dlp_part,synth_cells,10493
dlp_part,timed_endpoints,15206
dlp_part,wire_length_um,851345
dlp_part_175,bench_cycles,8000
dlp_part_175,cell_area_um2,280994
dlp_part_175,core_area_um2,790353
dlp_part_175,die_area_um2,813650
dlp_part_175,excepted_endpoints,0
dlp_part_175,exceptions,5
dlp_part_175,hold_slack_ns,0.065625
dlp_part_175,period_ns,5.714
dlp_part_175,power_mw,16.0232
dlp_part_175,setup_slack_ns,0.279298
dlp_part_175,synth_cells,10493
dlp_part_175,timed_endpoints,15206
dlp_part_175,wire_length_um,851345
dlp_top,bench_bursts_clusters_per_crossing,15.503
dlp_top,bench_bursts_packets_run_dry,0
dlp_top,bench_latency_sweep_worst_idle_latency_cycles,35
dlp_top,bench_lone_lane_backlog_peak_words,200
dlp_top,bench_lone_lane_largest_backlog_read_words,200
dlp_top,bench_run_dry_rotated_clusters_per_crossing,14
dlp_top,bench_run_dry_rotated_worst_latency_crossings,8.75
dlp_top,bench_run_dry_split_clusters_per_crossing,14
dlp_top,bench_run_dry_split_worst_latency_crossings,8.25
dlp_top,bench_run_dry_sweep_packets_run_dry,0
dlp_top,bench_seven_lane_clusters_per_crossing,12
dlp_top,bench_seven_lane_worst_latency_crossings,8.25
dlp_top,bench_sustained_clusters_per_crossing,14
dlp_top,bench_worst_latency_crossings,8.25
dlp_top,cell_area_um2,1.03898e+06
dlp_top,core_area_um2,5.84761e+06
dlp_top,die_area_um2,5.89362e+06
dlp_top,excepted_endpoints,244
dlp_top,exceptions,13
dlp_top,hold_slack_ns,0.026282
dlp_top,max_delays_ns,21
dlp_top,period_ns,6.666
dlp_top,power_mw,112.996
dlp_top,setup_slack_ns,0.596488
dlp_top,synth_cells,37566
dlp_top,timed_endpoints,53457
dlp_top,wire_length_um,4.32544e+06
dlp_top_175,bench_bursts_clusters_per_crossing,15.503
dlp_top_175,bench_bursts_packets_run_dry,0
dlp_top_175,bench_latency_sweep_worst_idle_latency_cycles,35
dlp_top_175,bench_lone_lane_backlog_peak_words,200
dlp_top_175,bench_lone_lane_largest_backlog_read_words,199
dlp_top_175,bench_run_dry_rotated_clusters_per_crossing,14
dlp_top_175,bench_run_dry_rotated_worst_latency_crossings,8.75
dlp_top_175,bench_run_dry_split_clusters_per_crossing,14
dlp_top_175,bench_run_dry_split_worst_latency_crossings,8.25
dlp_top_175,bench_run_dry_sweep_packets_run_dry,0
dlp_top_175,bench_seven_lane_clusters_per_crossing,12
dlp_top_175,bench_seven_lane_worst_latency_crossings,8.25
dlp_top_175,bench_sustained_clusters_per_crossing,14
dlp_top_175,bench_worst_latency_crossings,8.25
dlp_top_175,cell_area_um2,1.03898e+06
dlp_top_175,core_area_um2,5.84761e+06
dlp_top_175,die_area_um2,5.89362e+06
dlp_top_175,excepted_endpoints,244
dlp_top_175,exceptions,13
dlp_top_175,hold_slack_ns,0.026282
dlp_top_175,max_delays_ns,19.5
dlp_top_175,period_ns,5.714
dlp_top_175,power_mw,131.531
dlp_top_175,setup_slack_ns,0.02549
dlp_top_175,synth_cells,37566
dlp_top_175,timed_endpoints,53457
dlp_top_175,wire_length_um,4.32544e+06
