# Partition views for the top

set from_stage 8_route
set spef_stage 9_final
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
  set from_stage $::env(FLOW_VIEW_STAGE)
  set spef_stage $::env(FLOW_VIEW_STAGE)
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] read.tcl]
source $::env(FLOW_RC_TCL)

# Read the parasitics around the constraints, so that the reference pin is
# chosen on routed wires and the port loads are timed
read_spef $results/$spef_stage.spef
read_sdc $::env(FLOW_SDC)
read_spef $results/$spef_stage.spef

# Write the abstract and one corner's timing view; each corner takes a
# session of its own, since with several loaded every view would get the
# slow clock-to-output
set views $results/views
set corner $::env(FLOW_VIEW_CORNER)
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
