name,figure,value
pcl_slice,bench_cycles,21858
pcl_slice,bench_init_cycles,259
pcl_slice,bench_latency_cycles,11
pcl_slice,bench_mlookups_per_s,1060.4
pcl_slice,bench_traffic_end_ns,20382.9
pcl_slice,bench_traffic_start_ns,18026.4
pcl_slice,cell_area_um2,1948.27
pcl_slice,core_area_um2,22989.3
pcl_slice,die_area_um2,23649
pcl_slice,excepted_endpoints,3416
pcl_slice,exceptions,10
pcl_slice,hold_slack_ns,0.0044
pcl_slice,multicycles,5
pcl_slice,period_ns,0.943
pcl_slice,power_mw,51.482
pcl_slice,setup_slack_ns,0.008155
pcl_slice,synth_cells,8972
pcl_slice,timed_endpoints,6670
pcl_slice,wire_length_um,248835
sortie_pcl,bench_cycles,21858
sortie_pcl,bench_init_cycles,259
sortie_pcl,bench_latency_cycles,11
sortie_pcl,bench_mlookups_per_s,1060.4
sortie_pcl,bench_traffic_end_ns,20382.9
sortie_pcl,bench_traffic_start_ns,18026.4
sortie_pcl,cell_area_um2,6536.45
sortie_pcl,core_area_um2,157248
sortie_pcl,die_area_um2,159641
sortie_pcl,excepted_endpoints,10372
sortie_pcl,exceptions,22
sortie_pcl,hold_slack_ns,0.006795
sortie_pcl,max_delays_ns,0.943
sortie_pcl,multicycles,5
sortie_pcl,period_ns,0.943
sortie_pcl,power_mw,249.162
sortie_pcl,setup_slack_ns,0.005165
sortie_pcl,synth_cells,23042
sortie_pcl,timed_endpoints,32652
sortie_pcl,wire_length_um,771382
