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
vsch_part_eco,bench_cycles,4821
vsch_part_eco,bench_first_request_wait_max,2195
vsch_part_eco,bench_follow_on_wait_max,1928
vsch_part_eco,bench_follow_on_waits_over_5000,0
vsch_part_eco,bench_hash_node_rate_pct,46.7
vsch_part_eco,bench_node_rate_pct,98.7
vsch_part_eco,bench_virus_window1_end_ns,2063
vsch_part_eco,bench_virus_window1_start_ns,1111
vsch_part_eco,bench_virus_window2_end_ns,3187
vsch_part_eco,bench_virus_window2_start_ns,2235
vsch_part_eco,cell_area_um2,10338.1
vsch_part_eco,core_area_um2,22055.5
vsch_part_eco,die_area_um2,22736.6
vsch_part_eco,excepted_endpoints,0
vsch_part_eco,exceptions,4
vsch_part_eco,hold_slack_ns,0.01105
vsch_part_eco,period_ns,0.952
vsch_part_eco,power_mw,40.6675
vsch_part_eco,setup_slack_ns,0.03136
vsch_part_eco,synth_cells,59022
vsch_part_eco,timed_endpoints,54566
vsch_part_eco,wire_length_um,476028
