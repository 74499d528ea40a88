name,figure,value
tdec_port,bench_blocks_per_cycle,16
tdec_port,cell_area_um2,6968.28
tdec_port,core_area_um2,12958.7
tdec_port,die_area_um2,13277.4
tdec_port,excepted_endpoints,2194
tdec_port,exceptions,12
tdec_port,hold_slack_ns,0.006315
tdec_port,max_delays_ns,0.941
tdec_port,period_ns,0.941
tdec_port,power_mw,30.8847
tdec_port,setup_slack_ns,0.024372
tdec_port,synth_cells,32922
tdec_port,timed_endpoints,45875
tdec_port,wire_length_um,357818
tdec_top,bench_blocks_per_cycle,16
tdec_top,cell_area_um2,5436.53
tdec_top,core_area_um2,143042
tdec_top,die_area_um2,143933
tdec_top,die_aspect,2.00636
tdec_top,excepted_endpoints,54
tdec_top,exceptions,10
tdec_top,hold_slack_ns,0.007404
tdec_top,max_delays_ns,0.941
tdec_top,period_ns,0.941
tdec_top,power_mw,430.748
tdec_top,setup_slack_ns,0.000779
tdec_top,synth_cells,23250
tdec_top,timed_endpoints,47077
tdec_top,wire_length_um,611958
