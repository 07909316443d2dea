name,figure,value
snn_array,bench_short_packets_per_cycle,0.39
snn_array,bench_updates_per_cycle,31.79
snn_array,cell_area_um2,9445.52
snn_array,core_area_um2,256385
snn_array,die_area_um2,256385
snn_array,excepted_endpoints,32
snn_array,exceptions,3
snn_array,hold_slack_ns,-0.023482
snn_array,period_ns,0.889
snn_array,power_mw,531.446
snn_array,setup_slack_ns,-0.064296
snn_array,synth_cells,41546
snn_array,timed_endpoints,77676
snn_array,wire_length_um,968240
snn_core,bench_core_updates_per_cycle,31.88
snn_core,cell_area_um2,6366.05
snn_core,core_area_um2,24191.1
snn_core,die_area_um2,25572.2
snn_core,excepted_endpoints,4
snn_core,exceptions,3
snn_core,hold_slack_ns,0.008551
snn_core,period_ns,0.889
snn_core,power_mw,65.232
snn_core,setup_slack_ns,0.006403
snn_core,synth_cells,41899
snn_core,timed_endpoints,32139
snn_core,wire_length_um,286974
