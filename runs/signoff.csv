name,figure,value
vsch_part,cell_area_um2,7123.95
vsch_part,core_area_um2,17084.3
vsch_part,die_area_um2,17665.1
vsch_part,excepted_endpoints,0
vsch_part,exceptions,4
vsch_part,hold_slack_ns,0.012459
vsch_part,period_ns,0.952
vsch_part,setup_slack_ns,0.028263
vsch_part,synth_cells,36288
vsch_part,timed_endpoints,40614
vsch_part,wire_length_um,321645
