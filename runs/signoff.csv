name,figure,value
tdec_port,bench_blocks_per_cycle,16
tdec_port,cell_area_um2,6949.54
tdec_port,core_area_um2,12958.7
tdec_port,die_area_um2,13277.4
tdec_port,excepted_endpoints,2194
tdec_port,exceptions,12
tdec_port,hold_slack_ns,0.005216
tdec_port,max_delays_ns,0.941
tdec_port,period_ns,0.941
tdec_port,power_mw,31.4179
tdec_port,setup_slack_ns,0.037303
tdec_port,synth_cells,33036
tdec_port,timed_endpoints,45805
tdec_port,wire_length_um,376625
