# Partition views for the top

set from_stage 5_place
source [file join [file dirname [info script]] read.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC_TCL)
estimate_parasitics -placement

# Write the abstract and the slow-corner timing view
set views $results/views
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_timing_model -library_name ${level}_ss -cell_name $level $views/${level}_ss.lib
