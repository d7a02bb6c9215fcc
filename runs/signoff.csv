name,figure,value
dlp_part,bench_cycles,8000
dlp_part,cell_area_um2,294073
dlp_part,core_area_um2,790353
dlp_part,die_area_um2,813650
dlp_part,excepted_endpoints,0
dlp_part,exceptions,5
dlp_part,hold_slack_ns,0.050657
dlp_part,period_ns,6.666
dlp_part,power_mw,25.2727
dlp_part,setup_slack_ns,0.339479
dlp_part,synth_cells,11730
dlp_part,timed_endpoints,15048
dlp_part,wire_length_um,1.26174e+06
dlp_top,bench_sustained_clusters_per_crossing,14
dlp_top,bench_worst_latency_crossings,7.75
dlp_top,cell_area_um2,990269
dlp_top,core_area_um2,5.79792e+06
dlp_top,die_area_um2,5.87702e+06
dlp_top,excepted_endpoints,192
dlp_top,exceptions,13
dlp_top,hold_slack_ns,0.053172
dlp_top,max_delays_ns,21
dlp_top,period_ns,6.666
dlp_top,power_mw,190.361
dlp_top,setup_slack_ns,0.664277
dlp_top,synth_cells,41351
dlp_top,timed_endpoints,49777
dlp_top,wire_length_um,4.52201e+06
