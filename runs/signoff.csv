name,figure,value
snn_array,bench_short_packets_per_cycle,0.39
snn_array,bench_updates_per_cycle,31.79
snn_array,cell_area_um2,8443.56
snn_array,core_area_um2,241084
snn_array,die_area_um2,241084
snn_array,excepted_endpoints,16
snn_array,exceptions,3
snn_array,hold_slack_ns,-0.130873
snn_array,period_ns,0.889
snn_array,power_mw,526.617
snn_array,setup_slack_ns,-0.263701
snn_array,synth_cells,40527
snn_array,timed_endpoints,62208
snn_array,wire_length_um,949731
snn_core,bench_core_updates_per_cycle,31.88
snn_core,cell_area_um2,6359.43
snn_core,core_area_um2,24191.1
snn_core,die_area_um2,25572.2
snn_core,excepted_endpoints,4
snn_core,exceptions,4
snn_core,hold_slack_ns,0.003669
snn_core,period_ns,0.889
snn_core,power_mw,65.1954
snn_core,setup_slack_ns,0.006009
snn_core,synth_cells,41899
snn_core,timed_endpoints,26110
snn_core,wire_length_um,289126
