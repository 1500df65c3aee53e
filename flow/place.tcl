# Placement

set from_stage 4_pdn
source [file join [file dirname [info script]] read.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC_TCL)
set_dont_use $::env(FLOW_DONT_USE)

# Estimate clock wires on M5, as the tree will run there
set_wire_rc -clock -layer M5

# Spread the cells, driven by slack
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Mend slew, load and fan-out, then legalize
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $results/5_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/5_place_paths.rpt

write_db $results/5_place.odb
write_def $results/5_place.def
