name,figure,value
beacon_group,bench_active_paths,512
beacon_group,bench_epoch_latency_cycles,287
beacon_group,bench_epoch_latency_spread_cycles,0
beacon_group,bench_frame_cycles,260
beacon_group,cell_area_um2,247061
beacon_group,core_area_um2,819354
beacon_group,die_area_um2,1.07775e+06
beacon_group,excepted_endpoints,0
beacon_group,exceptions,4
beacon_group,hold_slack_ns,0.044394
beacon_group,period_ns,7.512
beacon_group,power_mw,12.9267
beacon_group,setup_slack_ns,0.958045
beacon_group,synth_cells,9787
beacon_group,timed_endpoints,12660
beacon_group,wire_length_um,711102
