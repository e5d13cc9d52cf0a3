name,figure,value
beacon_group,bench_active_paths,512
beacon_group,bench_epoch_latency_cycles,287
beacon_group,bench_epoch_latency_spread_cycles,0
beacon_group,bench_frame_cycles,260
beacon_group,cell_area_um2,254613
beacon_group,core_area_um2,1.0538e+06
beacon_group,die_area_um2,1.07041e+06
beacon_group,excepted_endpoints,0
beacon_group,exceptions,6
beacon_group,hold_slack_ns,0.060666
beacon_group,period_ns,7.512
beacon_group,power_mw,13.173
beacon_group,setup_slack_ns,0.704771
beacon_group,synth_cells,9787
beacon_group,timed_endpoints,18990
beacon_group,wire_length_um,791669
beacon_group_eco,bench_active_paths,512
beacon_group_eco,bench_epoch_latency_cycles,287
beacon_group_eco,bench_epoch_latency_spread_cycles,0
beacon_group_eco,bench_frame_cycles,260
beacon_group_eco,cell_area_um2,258031
beacon_group_eco,core_area_um2,1.0538e+06
beacon_group_eco,die_area_um2,1.07041e+06
beacon_group_eco,excepted_endpoints,0
beacon_group_eco,exceptions,6
beacon_group_eco,hold_slack_ns,0.052949
beacon_group_eco,period_ns,7.512
beacon_group_eco,power_mw,13.2006
beacon_group_eco,setup_slack_ns,0.704371
beacon_group_eco,synth_cells,9808
beacon_group_eco,timed_endpoints,18679
beacon_group_eco,wire_length_um,793539
beacon_group_recovery,bench_active_paths,512
beacon_group_recovery,bench_epoch_latency_cycles,287
beacon_group_recovery,bench_epoch_latency_spread_cycles,0
beacon_group_recovery,bench_frame_cycles,260
beacon_group_recovery,cell_area_um2,261996
beacon_group_recovery,core_area_um2,1.0538e+06
beacon_group_recovery,die_area_um2,1.07041e+06
beacon_group_recovery,excepted_endpoints,0
beacon_group_recovery,exceptions,6
beacon_group_recovery,hold_slack_ns,0.046694
beacon_group_recovery,period_ns,7.512
beacon_group_recovery,power_mw,12.1956
beacon_group_recovery,setup_slack_ns,0.685071
beacon_group_recovery,synth_cells,9962
beacon_group_recovery,timed_endpoints,18847
beacon_group_recovery,wire_length_um,799518
fayette_core,bench_active_paths,512
fayette_core,bench_epoch_latency_cycles,287
fayette_core,bench_epoch_latency_spread_cycles,0
fayette_core,bench_frame_cycles,260
fayette_core,cell_area_um2,520384
fayette_core,core_area_um2,5.65714e+06
fayette_core,die_area_um2,5.86594e+06
fayette_core,excepted_endpoints,1118
fayette_core,exceptions,14
fayette_core,hold_slack_ns,0.067884
fayette_core,max_delays_ns,7.512
fayette_core,period_ns,7.512
fayette_core,power_mw,58.3233
fayette_core,sample_rate_ksps,512
fayette_core,setup_slack_ns,1.62837
fayette_core,synth_cells,23086
fayette_core,timed_endpoints,25489
fayette_core,wire_length_um,2.24678e+06
fayette_core_eco,bench_active_paths,512
fayette_core_eco,bench_epoch_latency_cycles,287
fayette_core_eco,bench_epoch_latency_spread_cycles,0
fayette_core_eco,bench_frame_cycles,260
fayette_core_eco,cell_area_um2,527390
fayette_core_eco,core_area_um2,5.65714e+06
fayette_core_eco,die_area_um2,5.86594e+06
fayette_core_eco,excepted_endpoints,1118
fayette_core_eco,exceptions,14
fayette_core_eco,hold_slack_ns,0.067881
fayette_core_eco,max_delays_ns,7.512
fayette_core_eco,period_ns,7.512
fayette_core_eco,power_mw,58.4616
fayette_core_eco,sample_rate_ksps,512
fayette_core_eco,setup_slack_ns,1.62634
fayette_core_eco,synth_cells,23086
fayette_core_eco,timed_endpoints,25489
fayette_core_eco,wire_length_um,2.25072e+06
fayette_core_metal,bench_active_paths,512
fayette_core_metal,bench_epoch_latency_cycles,287
fayette_core_metal,bench_epoch_latency_spread_cycles,0
fayette_core_metal,bench_frame_cycles,260
fayette_core_metal,cell_area_um2,527390
fayette_core_metal,core_area_um2,5.65714e+06
fayette_core_metal,die_area_um2,5.86594e+06
fayette_core_metal,excepted_endpoints,1118
fayette_core_metal,exceptions,14
fayette_core_metal,hold_slack_ns,0.067889
fayette_core_metal,max_delays_ns,7.512
fayette_core_metal,period_ns,7.512
fayette_core_metal,power_mw,58.4617
fayette_core_metal,sample_rate_ksps,512
fayette_core_metal,setup_slack_ns,1.62634
fayette_core_metal,synth_cells,23142
fayette_core_metal,timed_endpoints,25489
fayette_core_metal,wire_length_um,2.25218e+06
fayette_core_recovery,bench_active_paths,512
fayette_core_recovery,bench_epoch_latency_cycles,287
fayette_core_recovery,bench_epoch_latency_spread_cycles,0
fayette_core_recovery,bench_frame_cycles,260
fayette_core_recovery,cell_area_um2,527390
fayette_core_recovery,core_area_um2,5.65714e+06
fayette_core_recovery,die_area_um2,5.86594e+06
fayette_core_recovery,excepted_endpoints,1118
fayette_core_recovery,exceptions,14
fayette_core_recovery,hold_slack_ns,0.067906
fayette_core_recovery,max_delays_ns,7.512
fayette_core_recovery,period_ns,7.512
fayette_core_recovery,power_mw,54.4419
fayette_core_recovery,sample_rate_ksps,512
fayette_core_recovery,setup_slack_ns,1.62634
fayette_core_recovery,synth_cells,23099
fayette_core_recovery,timed_endpoints,25489
fayette_core_recovery,wire_length_um,2.25262e+06
