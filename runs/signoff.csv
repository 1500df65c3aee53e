name,figure,value
vsch_part,bench_cycles,4499
vsch_part,bench_hash_node_rate_pct,31.7
vsch_part,bench_node_rate_pct,96
vsch_part,bench_virus_window1_end_ns,2350
vsch_part,bench_virus_window1_start_ns,1398
vsch_part,bench_virus_window2_end_ns,3473
vsch_part,bench_virus_window2_start_ns,2521
vsch_part,cell_area_um2,10042.9
vsch_part,core_area_um2,21691.7
vsch_part,die_area_um2,22365.5
vsch_part,excepted_endpoints,0
vsch_part,exceptions,4
vsch_part,hold_slack_ns,0.015699
vsch_part,period_ns,0.952
vsch_part,power_mw,40.604
vsch_part,setup_slack_ns,0.03149
vsch_part,synth_cells,58165
vsch_part,timed_endpoints,52270
vsch_part,wire_length_um,479687
