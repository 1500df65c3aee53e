# Early IR drop estimate

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
file mkdir $out
set supply 0.7
set activity 0.5
if {[info exists ::env(IR_ACTIVITY)]} {
  set activity $::env(IR_ACTIVITY)
}
puts "ir_estimate: $level from $::env(IR_DB), activity $activity, results in $out"

# Read the layout at the typical corner, which is where power is judged
read_db $::env(IR_DB)
set block_libs {}
if {[info exists ::env(IR_BLOCK_LIBS)]} {
  set block_libs $::env(IR_BLOCK_LIBS)
}
foreach lib [concat $::env(FLOW_TYPICAL_LIBS) $block_libs] {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints $level.sdc]
source $::env(FLOW_RC_TCL)
set block [ord::get_db_block]

# Give M8 and M9 the kit's resistance, which the platform leaves out, so
# that the grid solver can run (PSM-0021)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Read the routed parasitics, or estimate them from the placement
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  puts "ir_estimate: parasitics from $::env(IR_SPEF)"
  read_spef $::env(IR_SPEF)
} else {
  puts "ir_estimate: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Set a virus-like activity: every data net switches at the given rate,
# and every clock gate is held open, as in the power virus
set_power_activity -global -activity $activity -duty 0.5
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name != CLK"]
if {[llength $gate_enables]} {
  set_power_activity -pins $gate_enables -activity 0 -duty 1
}
puts "ir_estimate: [llength $gate_enables] clock gate inputs held open"

# Report the cells' power; macros get their power for IR below
report_power
set groups [sta::design_power [sta::cmd_scene]]
set cell_mw [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19])}]

# Give each SRAM its power for IR, and each partition the estimate of its
# own run
set sram_mw {fakeram_256x128 3.0 fakeram_256x64 2.0}
set macro_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set power [dict get $sram_mw $master]
  } elseif {[[$inst getMaster] isBlock]} {
    if {![info exists ::env(IR_PART_MW)]} {
      error "ir_estimate: [$inst getName] is a hardened block, and IR_PART_MW gives no power for it"
    }
    set power $::env(IR_PART_MW)
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set macro_mw [expr {$macro_mw + $power}]
  incr macro_count
}
puts "ir_estimate: cells [format %.2f $cell_mw] mW from Liberty, $macro_count macros [format %.2f $macro_mw] mW as given"
set power_file [open $out/power.txt w]
puts $power_file "level $level"
puts $power_file "activity $activity"
puts $power_file "cells_mw [format %.3f $cell_mw]"
puts $power_file "macros $macro_count"
puts $power_file "macros_mw [format %.3f $macro_mw]"
puts $power_file "total_mw [format %.3f [expr {$cell_mw + $macro_mw}]]"
close $power_file

# Write the feed points of each rail: the bump points of the top's
# configuration, or a point every 5.4 um along each of the partition's M6
# supply pins, where the top's M7 straps land
proc bump_points {file net} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> list]} {
    error "ir_estimate: no sources.$net in $file"
  }
  set points {}
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    lappend points [list $x $y 1.6]
  }
  if {![llength $points]} {
    error "ir_estimate: sources.$net in $file holds no M9 point"
  }
  return $points
}

proc pin_points {block net layer step} {
  set units [$block getDbUnitsPerMicron]
  set points {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set width [expr {([$box yMax] - [$box yMin]) / double($units)}]
        for {set x [expr {[$box xMin] / double($units) + $step / 2}]} {$x < [$box xMax] / double($units)} {set x [expr {$x + $step}]} {
          lappend points [list $x $y $width]
        }
      }
    }
  }
  if {![llength $points]} {
    error "ir_estimate: $net has no $layer pin to feed"
  }
  return $points
}

# Solve each rail and write its pin voltages
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {[info exists ::env(IR_BUMPS)]} {
    set points [bump_points $::env(IR_BUMPS) $net]
  } else {
    set points [pin_points $block $net M6 5.4]
  }
  set handle [open $out/$net.sources.csv w]
  foreach point $points {
    lassign $point x y size
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $handle
  puts "ir_estimate: $net fed at [llength $points] points"
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.sources.csv -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt
}
puts "ir_estimate: done"
