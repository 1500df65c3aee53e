# Final timing on extracted parasitics

set from_stage 8_route
set final_name 9_final
if {[info exists ::env(FLOW_FINAL_STAGE)]} {
  lassign $::env(FLOW_FINAL_STAGE) from_stage final_name
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]

# A session of one scene reports only that scene, on the parasitics given
if {[info exists ::env(FLOW_SCENE)]} {
  set scene $::env(FLOW_SCENE)
  set report $results/${final_name}_$scene.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
  report_checks -path_delay max -format slack_only >> $report
  report_checks -path_delay min -format slack_only >> $report
  foreach side {max min} {
    puts "final: $scene $side slack [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
  }
  report_tns -digits 1
  report_tns -min -digits 1
  puts "final: $scene mean register clock arrival [format %.1f [mean_clock_arrival core_clk]] ps"
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  exit
}

# Extract the routed wires, unless the stage brings its parasitics; the kit
# has one set of rules for every corner
if {![info exists ::env(FLOW_SPEF)]} {
  set_extraction_rules_file $::env(FLOW_RCX_RULES)
  extract_parasitics
  write_spef $results/$final_name.spef
  read_spef $results/$final_name.spef
}

# Report each mode at each corner
foreach scene {func_ss func_ff shift_ss shift_ff} {
  set report $results/${final_name}_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > $report
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} >> $report
  report_checks -path_delay max -scenes $scene -format slack_only >> $report
  report_checks -path_delay min -scenes $scene -format slack_only >> $report
  # Take the worst slack over every path group. The first path that
  # find_timing_paths returns belongs to the first group only, which on the
  # top is the crossing bounds (+288.8 ps where the clock's paths missed).
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    puts "final: $scene $side slack [format %.1f [expr {$worst * 1e12}]] ps"
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Report the clock tree at each corner
foreach scene {func_ss func_ff} {
  puts "final: $scene mean register clock arrival [format %.1f [mean_clock_arrival core_clk $scene]] ps"
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_verilog $results/$final_name.v
