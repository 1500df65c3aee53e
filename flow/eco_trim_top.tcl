# Top ECO, last step: outputs that the hold repair padded past setup
#
# The timing ECO's rounds time both corners in one session, where some
# vault-link outputs read hold misses at FF that a session of that corner
# alone does not, and their hold repair pads those outputs with delay cells
# that then miss setup at SS. This step runs in a session of the SS corner
# alone, reads each output's hold slack at FF from sessions of that corner
# alone (one a mode), and swaps delay cells on a missing output's path for
# faster cells of the same width. A swap's setup gain at SS also bounds the
# hold that it gives up at FF, where every cell is faster, so the gains on
# one output stay within its hold slack less a margin.

set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
set ::clock_tree_built 1
set eco $::env(ECO_RESULTS)
set ::env(FLOW_SPEF) $::env(ECO_SPEF)
set ::env(FLOW_SCENE) func_ss
source [file join [file dirname [info script]] read_scenes.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

# Setup kept in hand at SS, and hold at FF, in ps
set trim_setup_margin 2.0
set trim_hold_margin 10.0

# The least hold slack of each output over the fast sessions
set hold [dict create]
foreach file $::env(ECO_HOLD_FILES) {
  set f [open $file]
  while {[gets $f line] >= 0} {
    lassign $line port slack
    if {![dict exists $hold $port] || $slack < [dict get $hold $port]} {
      dict set hold $port $slack
    }
  }
  close $f
}
if {![dict size $hold]} {
  error "trim: no hold slack read from $::env(ECO_HOLD_FILES)"
}

proc port_setup {port} {
  set paths [find_timing_paths -path_delay max -to $port -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# Faster cells of the same width: for a delay cell the buffer of its width,
# then the faster flavors of either
proc faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return {}
  }
  set bases [list $base]
  foreach {buffer delay} {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67} {
    if {$base eq $delay} {
      set bases [list $buffer $base]
    }
  }
  set found {}
  foreach other $bases {
    foreach other_flavor {SL L R} {
      set name ${other}_ASAP7_75t_$other_flavor
      if {$name ne $master && [llength [get_lib_cells -quiet */$name]]} {
        lappend found $name
      }
    }
  }
  return $found
}

# The buffers and delay cells that drive an output alone, from the port back
# to the first cell whose output net has another load
proc output_chain {port} {
  set chain {}
  set net [get_nets -of_objects $port]
  # The port's own net has no other load; each net behind it has one
  set others 0
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] != $others} {
      break
    }
    set others 1
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $inst ref_name]
    if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+[a-z0-9]*)_ASAP7_75t_} $master]} {
      break
    }
    lappend chain $inst
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  return $chain
}

set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $trim_setup_margin] {
  set end [get_full_name [get_property $path endpoint]]
  if {[llength [get_ports -quiet $end]]} {
    lappend misses $end
  }
}
puts "trim: [llength $misses] output ports under $trim_setup_margin ps of setup at SS"

set swapped [dict create]
set trimmed 0
foreach name $misses {
  set port [get_ports $name]
  if {![dict exists $hold $name]} {
    puts "trim: $name has no hold slack at FF, left alone"
    continue
  }
  set start [port_setup $port]
  set budget [expr {[dict get $hold $name] - $trim_hold_margin}]
  set chain [output_chain $port]
  set slack $start
  # One swap at a time while the output misses its margin: the least gain
  # that reaches the margin, else the largest, within the hold budget, so
  # that the output keeps as much of its hold slack as it can
  while {$slack < $trim_setup_margin} {
    set best {}
    set best_gain 0.0
    set best_reaches 0
    foreach inst $chain {
      set master [get_property $inst ref_name]
      foreach variant [faster $master] {
        replace_cell $inst $variant
        set gain [expr {[port_setup $port] - $slack}]
        replace_cell $inst $master
        if {$gain < 0.05 || $slack + $gain - $start > $budget} {
          continue
        }
        set reaches [expr {$slack + $gain >= $trim_setup_margin}]
        if {($reaches && (!$best_reaches || $gain < $best_gain)) || (!$reaches && !$best_reaches && $gain > $best_gain)} {
          set best [list $inst $variant]
          set best_gain $gain
          set best_reaches $reaches
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best inst variant
    replace_cell $inst $variant
    dict set swapped [get_full_name $inst] [$block findInst [get_full_name $inst]]
    set slack [port_setup $port]
  }
  puts "trim: $name setup [format %.2f $start] -> [format %.2f $slack] ps at SS, hold [format %.2f [dict get $hold $name]] ps at FF less at most [format %.2f [expr {$slack - $start}]]"
  if {$slack > $start} {
    incr trimmed
  }
}
puts "trim: [dict size $swapped] cells swapped on $trimmed outputs"

# Route the swapped cells' nets again
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set touched [dict create]
dict for {name inst} $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
route_again [dict values $touched] $eco/${to_stage}_drc.rpt
detailed_route -check_only -output_drc $eco/${to_stage}_drc.rpt
puts "eco: [detailed_route_num_drvs] router violations after fill"
set antennas [check_antennas -report_file $eco/${to_stage}_antenna.rpt]
puts "eco: $antennas antenna violations"
check_wiring
puts "eco: [count_unrouted $block] unrouted nets"
puts "eco: [dict size $swapped] cells of the same width swapped"

write_db $eco/$to_stage.odb
write_def $eco/$to_stage.def
write_verilog $eco/$to_stage.v
