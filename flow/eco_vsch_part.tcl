# Partition hot-spot ECO

set from_stage 8_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set eco $::env(ECO_RESULTS)
file mkdir $eco

# Read the hot squares of the IR estimate
set squares {}
set handle [open $::env(ECO_HOT_SQUARES)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
    error "eco: cannot read the hot square '$line'"
  }
  set square [lmap value [lrange $line 1 4] {expr {round($value * $units)}}]
  if {$square ni $squares} {
    lappend squares $square
  }
}
close $handle
puts "eco: [llength $squares] hot squares from $::env(ECO_HOT_SQUARES)"

proc inside {x y box} {
  lassign $box x_low y_low x_high y_high
  expr {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high}
}

proc overlaps {first second} {
  lassign $first a_low b_low a_high b_high
  lassign $second c_low d_low c_high d_high
  expr {$a_low < $c_high && $c_low < $a_high && $b_low < $d_high && $d_low < $b_high}
}

# Keep the new straps clear of the SRAMs and their halo
set halo [expr {round($macro_halo * $units)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
puts "eco: [llength $macro_boxes] macros kept clear"

# Take the fill out, so that moved cells find room
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Move clock buffers apart where several stand in one hot square: each goes
# 2.25 times as far from the group's centre, and only they are legalized.
# On the partition of run part-11, twice as far left the scheduler's gate
# cluster at 0.502% on VSS, and 2.5 times lengthened four clock pins'
# wires past the clock slew limit at TT (61.3 ps); three times cost 8 ps of
# hold at FF in an earlier trial.
set spread 2.25
set clock_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_buffers $inst
      break
    }
  }
}
set moved {}
foreach square $squares {
  set group {}
  foreach inst $clock_buffers {
    lassign [$inst getLocation] x y
    if {$inst ni $moved && [inside $x $y $square]} {
      lappend group $inst
    }
  }
  if {[llength $group] < 2} {
    continue
  }
  set centre_x 0.0
  set centre_y 0.0
  foreach inst $group {
    lassign [$inst getLocation] x y
    set centre_x [expr {$centre_x + $x / double([llength $group])}]
    set centre_y [expr {$centre_y + $y / double([llength $group])}]
  }
  foreach inst $group {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($centre_x + $spread * ($x - $centre_x))}] [expr {round($centre_y + $spread * ($y - $centre_y))}]
    lappend moved $inst
  }
}
legalize_only $block [dict create {*}[concat {*}[lmap inst $moved {list [$inst getName] $inst}]]]
puts "eco: [llength $moved] clock buffers moved apart"

# Collect the M5 straps of each supply net and the special shapes of both
set straps {VDD {} VSS {}}
set special_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        lappend special_boxes [list $net_name via $rect $box]
        continue
      }
      set layer [[$box getTechLayer] getName]
      lappend special_boxes [list $net_name $layer $rect $box]
      if {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend straps $net_name $rect
      }
    }
  }
}

# Join hot squares that stand one above the other, up to two squares
# apart, into runs, so that no two new straps meet at an M6 strap
set runs {}
foreach square [lsort -integer -index 0 [lsort -integer -index 1 $squares]] {
  lassign $square x_low y_low x_high y_high
  set last [lindex $runs end]
  set reach [expr {2 * ($y_high - $y_low)}]
  if {[llength $last] && [lindex $last 0] == $x_low && [lindex $last 2] == $x_high && [lindex $last 3] + $reach >= $y_low} {
    lset runs end 3 [expr {max([lindex $last 3], $y_high)}]
  } else {
    lappend runs $square
  }
}
puts "eco: [llength $runs] runs of hot squares"

# Add an M5 strap in the middle of each gap between two straps of a net
# over a run, reaching the M6 straps above and below it, with the via
# stacks of its left neighbour at every rail and M6 strap it crosses
set added {}
set new_shapes {}
foreach square $runs {
  lassign $square square_x_low square_y_low square_x_high square_y_high
  foreach net_name {VDD VSS} {
    set columns [lsort -integer -index 0 [lmap rect [dict get $straps $net_name] {
      lassign $rect x_low y_low x_high y_high
      if {$y_low > $square_y_low || $y_high < $square_y_high} {
        continue
      }
      list $x_low $x_high $y_low $y_high
    }]]
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
      lassign $left left_low left_high
      set width [expr {$left_high - $left_low}]
      set middle [expr {(($left_low + $left_high) / 2 + ([lindex $right 0] + [lindex $right 1]) / 2) / 2}]
      if {$middle < $square_x_low || $middle >= $square_x_high} {
        continue
      }

      # Reach the nearest M6 strap of the net on each side of the square
      set low [lindex $left 2]
      set high [lindex $left 3]
      foreach item $special_boxes {
        lassign $item owner layer rect
        if {$owner ne $net_name || $layer ne "M6"} {
          continue
        }
        set centre [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]
        if {$centre <= $square_y_low && $centre > $low} {
          set low [lindex $rect 1]
        }
        if {$centre >= $square_y_high && $centre < $high} {
          set high [lindex $rect 3]
        }
      }
      set strap [list [expr {$middle - $width / 2}] $low [expr {$middle - $width / 2 + $width}] $high]

      # Leave out a strap that would touch an SRAM's halo or another special shape
      set blocked 0
      foreach macro $macro_boxes {
        if {[overlaps $strap $macro]} {
          set blocked 1
        }
      }
      foreach item $special_boxes {
        lassign $item owner layer rect
        if {$layer eq "M5" && [overlaps [list [expr {[lindex $strap 0] - 72}] $low [expr {[lindex $strap 2] + 72}] $high] $rect]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }

      # Draw the strap and copy the left neighbour's vias and patches
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      set left_centre [expr {($left_low + $left_high) / 2}]
      set shift [expr {$middle - $left_centre}]
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] {*}$strap STRIPE
      lappend new_shapes [list M5 {*}$strap]
      foreach item $special_boxes {
        lassign $item owner layer rect box
        lassign $rect x_low y_low x_high y_high
        if {$owner ne $net_name || ($x_low + $x_high) / 2 != $left_centre || $y_low < $low || $y_high > $high} {
          continue
        }
        if {$layer eq "via"} {
          lassign [$box getViaXY] via_x via_y
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y STRIPE
          foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            lappend new_shapes [list $layer [expr {$x_low + $shift}] $y_low [expr {$x_high + $shift}] $y_high]
          }
        } elseif {$layer in {M3 M4}} {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {$x_low + $shift}] $y_low [expr {$x_high + $shift}] $y_high [$box getWireShapeType]
          lappend new_shapes [list $layer [expr {$x_low + $shift}] $y_low [expr {$x_high + $shift}] $y_high]
        }
      }
      lappend added [list $net_name $middle]
    }
  }
}
puts "eco: [llength $added] M5 straps added, [llength $new_shapes] shapes with their vias"

# Find the signal wires that the new shapes touch, through a map of 2 um bins
set bin [expr {2 * $units}]
set spacing 50
set bins [dict create]
foreach shape $new_shapes {
  lassign $shape layer x_low y_low x_high y_high
  set rect [list [expr {$x_low - $spacing}] [expr {$y_low - $spacing}] [expr {$x_high + $spacing}] [expr {$y_high + $spacing}]]
  for {set column [expr {[lindex $rect 0] / $bin}]} {$column <= [lindex $rect 2] / $bin} {incr column} {
    for {set row [expr {[lindex $rect 1] / $bin}]} {$row <= [lindex $rect 3] / $bin} {incr row} {
      dict lappend bins "$layer,$column,$row" $rect
    }
  }
}
set touched {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set hit 0
    foreach layer $layers {
      for {set column [expr {[lindex $rect 0] / $bin}]} {$column <= [lindex $rect 2] / $bin && !$hit} {incr column} {
        for {set row [expr {[lindex $rect 1] / $bin}]} {$row <= [lindex $rect 3] / $bin && !$hit} {incr row} {
          if {![dict exists $bins "$layer,$column,$row"]} {
            continue
          }
          foreach other [dict get $bins "$layer,$column,$row"] {
            if {[overlaps $rect $other]} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      lappend touched $net
      break
    }
  }
}
puts "eco: [llength $touched] signal nets touch the new shapes"

# Route again each net that a strap touches or whose clock buffer moved
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
route_again $touched $eco/10_eco_drc.rpt

# Check the grid and the wiring
check_power_grid -net VDD
check_power_grid -net VSS
check_wiring
set antennas [check_antennas -report_file $eco/10_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

write_db $eco/10_eco.odb
write_def $eco/10_eco.def
write_verilog $eco/10_eco.v

# Time every mode at both corners on extracted wires
set_extraction_rules_file $::env(FLOW_RCX_RULES)
extract_parasitics
write_spef $eco/10_eco.spef
read_spef $eco/10_eco.spef
foreach scene {func_ss func_ff shift_ss shift_ff} {
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
    if {[llength $path]} {
      puts "eco: $scene $side slack [format %.1f [get_property [lindex $path 0] slack]] ps"
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
