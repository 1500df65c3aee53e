# Detailed route

set from_stage 7_grt
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

# Route on the guides of the global route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $results/8_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations after the first route"

# Repair on extracted wires, routing each round again
set_extraction_rules_file $::env(FLOW_RCX_RULES)
repair_routed_timing -hold_margin $hold_margin -route_args [list -output_drc $results/8_route_drc.rpt]

# Fill every row gap
filler_placement $filler_cells
global_connect
check_placement -verbose

# Count what is left: router markers, antennas and wiring faults
detailed_route -check_only -output_drc $results/8_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
set antennas [check_antennas -report_file $results/8_route_antenna.rpt]
puts "route: $antennas antenna violations"
check_wiring

puts "route: [count_unrouted $block] unrouted nets"

# Save the layout before extraction, which drops the router's patches
write_db $results/8_route.odb
write_def $results/8_route.def

# Report slack on extracted wires
extract_parasitics -for_timing
puts "route: extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
