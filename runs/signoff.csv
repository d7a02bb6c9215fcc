name,figure,value
dlp_part,bench_cycles,8000
dlp_part,cell_area_um2,293256
dlp_part,core_area_um2,790353
dlp_part,die_area_um2,813650
dlp_part,excepted_endpoints,0
dlp_part,exceptions,5
dlp_part,hold_slack_ns,0.021628
dlp_part,period_ns,6.666
dlp_part,power_mw,14.695
dlp_part,setup_slack_ns,0.203831
dlp_part,synth_cells,10372
dlp_part,timed_endpoints,15206
dlp_part,wire_length_um,1.22734e+06
dlp_top,bench_sustained_clusters_per_crossing,14
dlp_top,bench_worst_latency_crossings,7.75
dlp_top,cell_area_um2,989381
dlp_top,core_area_um2,5.79792e+06
dlp_top,die_area_um2,5.87702e+06
dlp_top,excepted_endpoints,192
dlp_top,exceptions,13
dlp_top,hold_slack_ns,0.020732
dlp_top,max_delays_ns,21
dlp_top,period_ns,6.666
dlp_top,power_mw,113.279
dlp_top,setup_slack_ns,0.160516
dlp_top,synth_cells,35016
dlp_top,timed_endpoints,50160
dlp_top,wire_length_um,4.48343e+06
dlp_top_lanes,bench_seven_lane_clusters_per_crossing,12
dlp_top_lanes,bench_seven_lane_worst_latency_crossings,7.25
dlp_top_lanes,bench_sustained_clusters_per_crossing,14
dlp_top_lanes,bench_worst_latency_crossings,7.75
dlp_top_lanes,cell_area_um2,989381
dlp_top_lanes,core_area_um2,5.79792e+06
dlp_top_lanes,die_area_um2,5.87702e+06
dlp_top_lanes,excepted_endpoints,192
dlp_top_lanes,exceptions,13
dlp_top_lanes,hold_slack_ns,0.020681
dlp_top_lanes,max_delays_ns,21
dlp_top_lanes,period_ns,6.666
dlp_top_lanes,power_mw,113.532
dlp_top_lanes,setup_slack_ns,0.061734
dlp_top_lanes,synth_cells,35203
dlp_top_lanes,timed_endpoints,50228
dlp_top_lanes,wire_length_um,4.55284e+06
