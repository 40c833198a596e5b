name,figure,value
rfd_lane,bench_tile_cycles,1131
rfd_lane,bench_worst_tile_cycles,1163
rfd_lane,cell_area_um2,5361.14
rfd_lane,core_area_um2,10165.2
rfd_lane,die_area_um2,10165.2
rfd_lane,excepted_endpoints,0
rfd_lane,exceptions,2
rfd_lane,hold_slack_ns,0.008374
rfd_lane,period_ns,0.943
rfd_lane,power_mw,26.8747
rfd_lane,setup_slack_ns,0.002267
rfd_lane,synth_cells,30377
rfd_lane,timed_endpoints,18690
rfd_lane,wire_length_um,190020
