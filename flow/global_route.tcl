# Global route

set from_stage 6_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]
set block [ord::get_db_block]

# Route globally, keeping the congestion report even on overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $results/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}

# Repair slew on the test nets with their case analysis lifted. Both modes
# hold scan_en and test_mode constant, so repair_design passes their trees
# by, while sign-off still limits the slew on them (run part-06).
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
repair_design
read_mode_constraints
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $results/7_grt_congestion.rpt
estimate_parasitics -global_routing

# Check the antenna rules on the global routes
set antennas [check_antennas -report_file $results/7_grt_antenna.rpt]
puts "grt: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $results/7_grt_antenna.rpt
}

# Report slack over all scenes, then each scene's
puts "grt: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 5 > $results/7_grt_$scene.rpt
}
report_design_area

write_db $results/7_grt.odb
write_def $results/7_grt.def
write_guides $results/7_grt.guide
