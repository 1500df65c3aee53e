# Placement

set from_stage 4_pdn
source [file join [file dirname [info script]] read.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC_TCL)
set_dont_use $::env(FLOW_DONT_USE)

# Estimate clock wires on M5, as the tree will run there
set_wire_rc -clock -layer M5

# Spread the cells, driven by slack. Where regions fence every row, cells
# that the placer adds would find no room outside them, so it adds none and
# repair_design buffers instead.
set block [ord::get_db_block]
set fenced [llength [$block getRegions]]
if {$fenced} {
  source [file join [file dirname [info script]] regions.tcl]
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
} else {
  global_placement -timing_driven -density $place_density
}
estimate_parasitics -placement

# Mend slew, load and fan-out, then legalize
repair_design
if {$fenced} {
  puts "regions: [region_assign_new_cells $block] repair cells joined the region where they stand"
}

# Repair setup where the level asks for it, on paths that cross a stop pitch
if {[info exists place_repair_setup] && $place_repair_setup} {
  repair_timing -setup
  if {$fenced} {
    puts "regions: [region_assign_new_cells $block] setup repair cells joined the region where they stand"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Release the regions that only global placement needs, so that later
# stages legalize their new cells beside the old ones
if {$fenced} {
  region_report $block
  foreach region [$block getRegions] {
    if {[$region getName] ni $kept_regions} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
}

# Report slack at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $results/5_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/5_place_paths.rpt

write_db $results/5_place.odb
write_def $results/5_place.def
