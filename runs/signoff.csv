name,figure,value
tdec_port,cell_area_um2,7206.49
tdec_port,core_area_um2,13145.2
tdec_port,die_area_um2,13462.6
tdec_port,hold_slack_ns,6.9e-05
tdec_port,period_ns,0.941
tdec_port,setup_slack_ns,0.020079
