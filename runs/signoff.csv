name,figure,value
rfd_lane,bench_tile_cycles,1130
rfd_lane,bench_worst_tile_cycles,1132
rfd_lane,cell_area_um2,5387.65
rfd_lane,core_area_um2,10165.2
rfd_lane,die_area_um2,10165.2
rfd_lane,excepted_endpoints,0
rfd_lane,exceptions,1
rfd_lane,hold_slack_ns,0.010801
rfd_lane,period_ns,0.943
rfd_lane,power_mw,26.986
rfd_lane,setup_slack_ns,0.003406
rfd_lane,synth_cells,30993
rfd_lane,timed_endpoints,23501
rfd_lane,wire_length_um,190352
rfd_top,bench_tile_cycles,1130
rfd_top,bench_worst_tile_cycles,1132
rfd_top,cell_area_um2,11318.3
rfd_top,core_area_um2,64481.2
rfd_top,die_area_um2,64481.2
rfd_top,excepted_endpoints,997
rfd_top,exceptions,16
rfd_top,hold_slack_ns,0.00888
rfd_top,max_delays_ns,0.943
rfd_top,period_ns,0.943
rfd_top,power_mw,156.879
rfd_top,setup_slack_ns,0.00383
rfd_top,synth_cells,63084
rfd_top,timed_endpoints,52862
rfd_top,wire_length_um,546693
