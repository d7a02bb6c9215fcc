name,figure,value
dlp_part,bench_cycles,8000
dlp_part,cell_area_um2,291946
dlp_part,core_area_um2,790353
dlp_part,die_area_um2,813650
dlp_part,excepted_endpoints,0
dlp_part,exceptions,5
dlp_part,hold_slack_ns,0.062117
dlp_part,period_ns,6.666
dlp_part,power_mw,14.6977
dlp_part,setup_slack_ns,0.161528
dlp_part,synth_cells,10372
dlp_part,timed_endpoints,15206
dlp_part,wire_length_um,1.21137e+06
dlp_top,bench_sustained_clusters_per_crossing,14
dlp_top,bench_worst_latency_crossings,7.75
dlp_top,cell_area_um2,989283
dlp_top,core_area_um2,5.79792e+06
dlp_top,die_area_um2,5.87702e+06
dlp_top,excepted_endpoints,192
dlp_top,exceptions,13
dlp_top,hold_slack_ns,0.019219
dlp_top,max_delays_ns,21
dlp_top,period_ns,6.666
dlp_top,power_mw,112.766
dlp_top,setup_slack_ns,0.33831
dlp_top,synth_cells,35132
dlp_top,timed_endpoints,50108
dlp_top,wire_length_um,4.50461e+06
