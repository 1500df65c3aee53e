# Top clock tree

set from_stage 5_stitch
source [file join [file dirname [info script]] read_scenes.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
source $::env(FLOW_PNR_SETTINGS)

# Rename nets that share their name with an instance, because a Verilog
# netlist can't hold both (the scan_en tree's nets, in run top-11)
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "cts: $renamed nets renamed apart from instances of the same name"

# Release the strip's fence, so that repair can put link hold buffers there
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Estimate clock wires on the layer that the tree will use
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Find the partitions and the columns of the band above them; a column runs
# to the middle of each channel, as the band regions did
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_part(\d+)$} [$inst getName] -> number]} {
    lappend partitions [list $number $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set column_centre {}
set column_edge {}
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  lappend column_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend column_edge [$box xMax]
}
set columns [llength $partitions]
set partition_top [[[lindex $partitions 0 1] getBBox] yMax]
set core [$block getCoreArea]
set tree_y [expr {($partition_top + [$core yMax]) / 2}]

# Column of a point: the first whose east edge, moved to the middle of the
# channel, lies east of it
proc column_of {x} {
  global column_edge columns partition_channel units
  for {set q 0} {$q < $columns - 1} {incr q} {
    if {$x < [lindex $column_edge $q] + $partition_channel * $units / 2} {
      return $q
    }
  }
  return [expr {$columns - 1}]
}

# Collect the nets of the trunk and the halving tree as they are built
set trunk_nets {}

# Chain clock buffers from a net to a point, evenly spaced along the band,
# and return the net that the last one drives
proc clock_chain {net x_from x_to name} {
  global db block clock_tree_buffer clock_segment tree_y units trunk_nets
  set master [$db findMaster $clock_tree_buffer]
  set length [expr {abs($x_to - $x_from) / double($units)}]
  set count [expr {max(1, round($length / $clock_segment))}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {round($x_from + ($x_to - $x_from) * $k / double($count))}]
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    set output [odb::dbNet_create $block ${name}_${k}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$x - $width / 2}] $tree_y
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $output
    set net $output
  }
  return $net
}

# Collect the sinks of each clock net before the tree is built
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
puts "cts: [llength $sinks] sinks on core_clk"

# Run the trunk unloaded from the west pin to the middle of the band, at
# the channel between the two middle partitions
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set middle [expr {([lindex $column_centre [expr {$columns / 2 - 1}]] + [lindex $column_centre [expr {$columns / 2}]]) / 2}]

# Buffer the clock right inside its pin. Without this the port's driver took
# the first trunk segment alone, 380 ps at SS in run top-06.
set entry_x [expr {max([$pin_box xMax], [$core xMin]) + 2 * $units}]
set entry_net [clock_chain $clock_net $entry_x $entry_x clock_entry]
set root_net [clock_chain $entry_net $entry_x $middle clock_trunk]

# Split the band in halves down to one leaf above each partition column,
# with the same buffers and wire on every branch
proc clock_split {net x first last name} {
  global column_centre leaf_net
  if {$first == $last} {
    set leaf_net($first) [clock_chain $net $x [lindex $column_centre $first] ${name}]
    return
  }
  set half [expr {($first + $last + 1) / 2}]
  foreach {low high} [list $first [expr {$half - 1}] $half $last] side {west east} {
    set low_x [lindex $column_centre $low]
    set high_x [lindex $column_centre $high]
    set target [expr {($low_x + $high_x) / 2}]
    if {$low == $high} {
      set leaf_net($low) [clock_chain $net $x $low_x ${name}_$side]
    } else {
      clock_split [clock_chain $net $x $target ${name}_$side] $target $low $high ${name}_$side
    }
  }
}
clock_split $root_net $middle 0 [expr {$columns - 1}] clock_tree

# Keep the trunk and the halving tree as built, on M6 and M7, where no
# repair step may resize, move or take out their buffers. With a BUFx12
# every 84 um on M4 the tree took 0.56 ps/um at SS, and a BUFx24 every
# 150 um on M6 takes 0.41. The leaf nets and their drivers are left free,
# because the tree builder completes them and delay buffers even out the
# columns there.
set leaf_names [lmap q [lsort -integer [array names leaf_net]] {$leaf_net($q) getName}]

# Route them as a rule of their own, on the trunk's layers.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
# create_ndr only warns on a value that it can't read and then keeps the
# layer's minimum, as it did with the five-fold width meant for runs top-01
# to top-13. Stop unless each width and spacing stands in the rule.
set trunk_ndr [$block findNonDefaultRule clock_trunk]
foreach {values getter} [list $clock_trunk_width getWidth $clock_trunk_spacing getSpacing] {
  foreach {layer value} $values {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "clock_trunk: no layer $layer"
    }
    set rule [$trunk_ndr getLayerRule $tech_layer]
    if {$rule eq "NULL" || [$rule $getter] != [ord::microns_to_dbu $value]} {
      error "clock_trunk: $layer $getter is not $value um"
    }
  }
}
set trunk_buffers {}
foreach net $trunk_nets {
  set name [$net getName]
  if {$name in $leaf_names} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend trunk_buffers [[$iterm getInst] getName]
    }
  }
  set_net_routing -layers $clock_trunk_layers [get_nets $name]
  assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [get_cells $trunk_buffers]
puts "cts: [llength $trunk_buffers] trunk and tree buffers, [expr {[llength $trunk_nets] - [llength $leaf_names]}] nets on [join $clock_trunk_layers]"

# Hang each sink on the leaf of its column: the partition's clock pin, the
# stop's registers and clock gates, and the west end's core registers on
# column 0
set leaf_sinks [lrepeat $columns 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> q
  } else {
    lassign [$iterm getAvgXY] found x y
    set q [column_of $x]
  }
  $iterm disconnect
  $iterm connect $leaf_net($q)
  lset leaf_sinks $q [expr {[lindex $leaf_sinks $q] + 1}]
}
detailed_placement
for {set q 0} {$q < $columns} {incr q} {
  puts "cts: leaf $q at [format %.1f [expr {[lindex $column_centre $q] / double($units)}]] um drives [lindex $leaf_sinks $q] sinks"
}

# List the nets that the tree builder completes: each leaf, the fabric
# clock, and every net behind a clock gate, which it would leave unbuffered
set tree_nets {}
for {set q 0} {$q < $columns} {incr q} {
  lappend tree_nets [$leaf_net($q) getName]
}
lappend tree_nets [[[$block findBTerm fab_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $tree_nets] nets for the tree builder"

# Build the trees behind the clock gates first, then those under the leaves
# and of the fabric clock, so that each leaf's tree is balanced against the
# gated trees as built. In one pass the registers on a leaf came up to
# 260 ps ahead of those behind gates. A partition pin counts with its own
# insertion delay from the partition's timing view, so the builder reaches
# it that much earlier than the stop's registers.
set root_count [expr {$columns + 1}]
clock_tree_synthesis -clk_nets [lrange $tree_nets $root_count end] -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr
clock_tree_synthesis -clk_nets [lrange $tree_nets 0 [expr {$root_count - 1}]] -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]

# Report where the trunk and the halving tree reach each leaf
foreach q [lsort -integer [array names leaf_net]] {
  foreach iterm [$leaf_net($q) getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      puts "cts: leaf $q driver output at [format %.1f [get_property $pin arrival_max_rise]] ps"
    }
  }
}

# Legalize the tree's cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Read a partition's internal clock latency from its timing view: the mean
# of the shortest and longest way from its clock pin, at a sharp edge
proc internal_latency {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set pin [string first {pin("core_clk")} $text]
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind" $text $pin]
    if {$start < 0 || ![regexp -start $start {values\("([-\d.]+)} $text -> value]} {
      error "cts: no $kind on core_clk in $liberty"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}

# Mean late arrival at the clock pins of each column's registers
proc column_arrivals {} {
  global columns
  set sums [lrepeat $columns 0.0]
  set counts [lrepeat $columns 0]
  foreach cell [get_cells -filter "ref_name =~ SDF*"] {
    set pin [get_pins [get_full_name $cell]/CLK]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set q [column_of $x]
    lset sums $q [expr {[lindex $sums $q] + [get_property $pin arrival_max_rise]}]
    lset counts $q [expr {[lindex $counts $q] + 1}]
  }
  return [lmap sum $sums count $counts {expr {$sum / $count}}]
}

# Even out the columns. The builder completes each leaf alone, so a leaf
# whose registers come early gets tree buffers after it until its mean
# arrival meets the latest column's; lookup port registers stand in every
# column and count from one mean arrival.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [column_arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  for {set q 0} {$q < $columns} {incr q} {
    set early [expr {$latest - [lindex $arrivals $q]}]
    puts "cts: round $round column $q registers [format %.1f [lindex $arrivals $q]] ps, early by [format %.1f $early] ps"
    set count [expr {int(round($early / $leaf_step_estimate))}]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $leaf_delay_buffer -net [$leaf_net($q) getName] \
        -location [list [expr {[lindex $column_centre $q] / double($units)}] [expr {$tree_y / double($units)}]] \
        -buffer_name clock_leaf_delay_$q -net_name clock_leaf_delay_$q
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}

# Reach each partition pin earlier than the stop's registers by the
# partition's own latency, so that registers on both sides of the boundary
# share one mean arrival. The builder leaves the pins early, and a chain of
# the partition's own tree buffers before each pin takes up the rest, so the
# offset scales with the corner as the partition's tree does.
set latency [internal_latency [lindex $::env(FLOW_BLOCK_LIBS) 0]]
puts "cts: partition clock latency [format %.1f $latency] ps at the slow corner"
set step_estimate 25.0
set master [$db findMaster $pin_delay_buffer]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [column_arrivals]
  set added 0
  for {set q 0} {$q < $columns} {incr q} {
    set pin [get_pins u_part$q/core_clk]
    set early [expr {[lindex $arrivals $q] - $latency - [get_property $pin arrival_max_rise]}]
    puts "cts: round $round column $q registers [format %.1f [lindex $arrivals $q]] ps, partition pin early by [format %.1f $early] ps"
    set count [expr {int(round($early / $step_estimate))}]
    for {set k 0} {$k < $count} {incr k} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $pin_delay_buffer -load_pins [list u_part$q/core_clk] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 2.0}]] \
        -buffer_name clock_pin_delay_$q -net_name clock_pin_delay_$q
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}

# Report the tree before repair
report_cts
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Take the port delays from the tree's mean arrival in both modes
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair limits, setup and hold at both corners and in both modes
repair_design
repair_timing -setup
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
# The lookup inputs' ingress registers sit behind their request gates, about
# 100 ps after the mean arrival, and need that much hold delay with 300 ps
# of setup slack to spare. Without leave to cost setup the repair took its
# cells back where the rows around the ingress are packed, and the top
# missed hold by 122.6 ps after routing; with leave it also padded the
# result ready inputs' long paths into the result queue counters, and setup
# fell to -210 ps at global route. Those paths are held untouched here.
set ready_cone [get_nets -of_objects [get_ports lk*_res_ready]]
foreach pin [get_fanout -from [get_ports lk*_res_ready] -flat] {
  if {[get_property $pin direction] eq "output"} {
    lappend ready_cone {*}[get_nets -of_objects $pin]
  }
}
set_dont_touch $ready_cone
puts "cts: [llength $ready_cone] nets behind lk*_res_ready held in hold repair"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
unset_dont_touch $ready_cone
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack over all scenes, then each scene's
puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 5 > $results/6_cts_$scene.rpt
}
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area

write_db $results/6_cts.odb
write_def $results/6_cts.def
