name,figure,value
tdec_port,bench_blocks_per_cycle,16
tdec_port,cell_area_um2,6973.12
tdec_port,core_area_um2,12958.7
tdec_port,die_area_um2,13277.4
tdec_port,excepted_endpoints,2194
tdec_port,exceptions,12
tdec_port,hold_slack_ns,0.006134
tdec_port,max_delays_ns,0.941
tdec_port,period_ns,0.941
tdec_port,power_mw,30.8049
tdec_port,setup_slack_ns,0.034323
tdec_port,synth_cells,32948
tdec_port,timed_endpoints,45835
tdec_port,wire_length_um,368133
tdec_port_eco,bench_blocks_per_cycle,16
tdec_port_eco,cell_area_um2,6973.12
tdec_port_eco,core_area_um2,12958.7
tdec_port_eco,die_area_um2,13277.4
tdec_port_eco,excepted_endpoints,2194
tdec_port_eco,exceptions,12
tdec_port_eco,hold_slack_ns,0.006137
tdec_port_eco,max_delays_ns,0.941
tdec_port_eco,period_ns,0.941
tdec_port_eco,power_mw,30.8096
tdec_port_eco,setup_slack_ns,0.036373
tdec_port_eco,synth_cells,32909
tdec_port_eco,timed_endpoints,45835
tdec_port_eco,wire_length_um,368426
tdec_top,bench_blocks_per_cycle,16
tdec_top,cell_area_um2,5459.38
tdec_top,core_area_um2,143042
tdec_top,die_area_um2,143933
tdec_top,die_aspect,2.00636
tdec_top,excepted_endpoints,54
tdec_top,exceptions,10
tdec_top,hold_slack_ns,0.005547
tdec_top,max_delays_ns,0.941
tdec_top,period_ns,0.941
tdec_top,power_mw,430.042
tdec_top,setup_slack_ns,0.030153
tdec_top,synth_cells,23123
tdec_top,timed_endpoints,47077
tdec_top,wire_length_um,602940
