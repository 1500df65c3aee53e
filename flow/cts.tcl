# Clock tree

set from_stage 5_stitch
source [file join [file dirname [info script]] read_scenes.tcl]
set block [ord::get_db_block]

# Rename nets that share their name with an instance, because a Verilog
# netlist can't hold both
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

# Put a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Estimate clock wires on the layer that the tree will use
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net. The tree builder would give
# the macros a tree of their own, clocked well ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: SRAM [$inst getName] has no clock"
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock net"

# Build the register tree
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Collect the nets of the tree that no clock gate stands behind, with the
# number of inversions from the clock port
proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found [list [list $start 0]]
  set queue $found
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set step 0
        } elseif {[string match INV* $master]} {
          set step 1
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
    lappend found {*}$next
    set queue $next
  }
  return $found
}

# Find the register leaf net whose driver is nearest to a pin
proc nearest_leaf {leaves iterm} {
  lassign [$iterm getAvgXY] ok x y
  set best NULL
  set best_distance 1e30
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  return $best
}

# Collect the upright leaf nets of the register tree
set leaves {}
foreach entry [ungated_clock_nets core_clk] {
  lassign $entry net inversions
  if {$inversions % 2} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^SDF|^DFF} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $net
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts: the register tree has no ungated leaf"
}

# Give each SRAM a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so that the macro is clocked with the
# registers around it
set index 0
foreach entry $sram_clocks {
  lassign $entry inst old_net
  set pin [$inst findITerm clk]
  set leaf_buffer [[nearest_leaf $leaves $pin] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $pin connect $feed
  lassign [$pin getAvgXY] ok x y
  set box [$inst getBBox]
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set location [list [expr {$x / 1000.0 + $outward * ($macro_halo + 1.0)}] [expr {$y / 1000.0 - 1.0}]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list [$inst getName]/clk] \
    -location $location -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts "cts: [$inst getName] clocked beside its pin from [$feed getName], the feed of [$leaf_buffer getName]"
  incr index
}

# Legalize the tree's cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree before repair
report_cts
report_clock_latency -digits 1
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
repair_timing -hold -hold_margin $hold_margin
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
