name,figure,value
dlp_part,bench_sustained_clusters_per_crossing,14
dlp_part,bench_worst_latency_crossings,7.75
dlp_part,cell_area_um2,299149
dlp_part,core_area_um2,790353
dlp_part,die_area_um2,813650
dlp_part,excepted_endpoints,0
dlp_part,exceptions,5
dlp_part,hold_slack_ns,0.016613
dlp_part,period_ns,6.666
dlp_part,power_mw,23.9498
dlp_part,setup_slack_ns,0.616676
dlp_part,synth_cells,11730
dlp_part,timed_endpoints,15048
dlp_part,wire_length_um,1.30065e+06
dlp_top,bench_sustained_clusters_per_crossing,14
dlp_top,bench_worst_latency_crossings,7.75
dlp_top,cell_area_um2,987538
dlp_top,core_area_um2,5.79792e+06
dlp_top,die_area_um2,5.87702e+06
dlp_top,excepted_endpoints,192
dlp_top,exceptions,13
dlp_top,hold_slack_ns,0.04553
dlp_top,max_delays_ns,21
dlp_top,period_ns,6.666
dlp_top,power_mw,184.763
dlp_top,setup_slack_ns,0.101346
dlp_top,synth_cells,41308
dlp_top,timed_endpoints,49777
dlp_top,wire_length_um,4.56646e+06
