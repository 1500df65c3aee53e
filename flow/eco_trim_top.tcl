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
# one output stay within its hold slack less a margin. It then pads the
# outputs that the fast sessions found short of their hold target with a
# slower cell of the same width, by the hold that those sessions measured.
# Last, it puts a buffer half way along the routed wire of each net that
# OpenSTA found over its slew limit (flow/eco_slew.tcl), since the router's
# own timer reads a long net's far end close to its driver.

set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
set ::clock_tree_built 1
set eco $::env(ECO_RESULTS)
set ::env(FLOW_SPEF) $::env(ECO_SPEF)
set ::env(FLOW_SCENE) func_ss
source [file join [file dirname [info script]] read_scenes.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_outputs.tcl]
set block [ord::get_db_block]

# Setup kept in hand at SS, and hold at FF, in ps
set trim_setup_margin 2.0
set trim_hold_margin 10.0

# The least hold slack of each output over the fast sessions, and for the
# outputs short of the hold target the least hold that each slower cell
# gives over those sessions, with the most that any session needs
set hold [dict create]
set pad_gain [dict create]
set pad_need [dict create]
foreach file $::env(ECO_HOLD_FILES) {
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[lindex $line 0] eq "pad"} {
      lassign $line - port inst variant gain need
      set key [list $port $inst $variant]
      if {![dict exists $pad_gain $key] || $gain < [dict get $pad_gain $key]} {
        dict set pad_gain $key $gain
      }
      if {![dict exists $pad_need $port] || $need > [dict get $pad_need $port]} {
        dict set pad_need $port $need
      }
      continue
    }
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

# Pad the outputs short of the hold target at FF: one slower cell of the same
# width on the output's chain, the one of least hold that reaches the need,
# else of most hold, as long as the output keeps its setup margin here
set pad_setup_margin 10.0
set padded 0
dict for {name need} $pad_need {
  set port [get_ports $name]
  set start [port_setup $port]
  set best {}
  set best_gain 0.0
  set best_reaches 0
  dict for {key gain} $pad_gain {
    lassign $key port_name inst_name variant
    if {$port_name ne $name || $gain < 0.05 || [dict exists $swapped $inst_name]} {
      continue
    }
    set inst [get_cells $inst_name]
    set master [get_property $inst ref_name]
    replace_cell $inst $variant
    set setup [port_setup $port]
    replace_cell $inst $master
    if {$setup < $pad_setup_margin} {
      continue
    }
    set reaches [expr {$gain >= $need}]
    if {($reaches && (!$best_reaches || $gain < $best_gain)) || (!$reaches && !$best_reaches && $gain > $best_gain)} {
      set best [list $inst $variant]
      set best_gain $gain
      set best_reaches $reaches
    }
  }
  if {![llength $best]} {
    puts "trim: $name short of [format %.2f $need] ps of hold at FF, no slower cell fits, left alone"
    continue
  }
  lassign $best inst variant
  set from [get_property $inst ref_name]
  replace_cell $inst $variant
  dict set swapped [get_full_name $inst] [$block findInst [get_full_name $inst]]
  incr padded
  puts "trim: $name [get_full_name $inst] $from -> $variant, hold +[format %.2f $best_gain] ps at FF against [format %.2f $need] short, setup [format %.2f $start] -> [format %.2f [port_setup $port]] ps at SS"
}
puts "trim: $padded outputs padded"

# Nets over their slew limit, from OpenSTA's sessions of each mode
set slew_nets [dict create]
foreach file $::env(ECO_SLEW_FILES) {
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 5 || [lindex $line 0] ne "net"} {
      error "trim: cannot read the slew line '$line' of $file"
    }
    lassign $line - net_name pin slew limit
    dict set slew_nets $net_name "$pin [format %.1f $slew] ps against $limit ps"
  }
  close $f
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# A buffer between each such net's driver and all its loads. On a net of
# one load it goes half way along the routed wire from the driver to the
# load: the nets over the limit are long because the router detoured them,
# and the new halves keep to the old route (run top-23: test_mode's net to
# partition 0 ran 298 um for 75 um between its pins, round partition 0's
# corner, and a buffer at the middle of its pins left 304 um and 375 ps on
# the load's side). Nets of several loads, and wires that do not join both
# pins, take the middle of the driver and the loads' centre. The net is
# then routed afresh in two halves, each with a strong driver.
set slew_buffer BUFx4_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set slew_inserted [dict create]
proc term_centre {term} {
  if {[string match "*dbITerm*" $term]} {
    set box [[$term getInst] getBBox]
  } else {
    set box [$term getBBox]
  }
  return [list [$box xCenter] [$box yCenter]]
}
# The point half way along a net's routed wire between two pins, as
# {x y length} in database units, or {} when the wire does not join them.
# The wire is read as a graph of its points (vias join a point's layers);
# the path is the shortest one from the point nearest the driver to the
# point nearest the load.
proc wire_half_point {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges [dict create]
  set prev {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
      || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set prev {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $prev] && $prev ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $prev 0]) + abs([lindex $point 1] - [lindex $prev 1])}]
        dict lappend edges $prev [list $point $length]
        dict lappend edges $point [list $prev $length]
      } elseif {![dict exists $edges $point]} {
        dict set edges $point {}
      }
      set prev $point
    }
  }
  if {![dict size $edges]} {
    return {}
  }
  proc nearest {edges target} {
    set best {}
    set best_d 0
    foreach point [dict keys $edges] {
      set d [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
      if {![llength $best] || $d < $best_d} {
        set best $point
        set best_d $d
      }
    }
    return $best
  }
  set start [nearest $edges $from]
  set goal [nearest $edges $to]
  # Shortest path over the wire's points
  set dist [dict create $start 0]
  set back [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open]} {
    set here {}
    foreach point $open {
      if {![llength $here] || [dict get $dist $point] < [dict get $dist $here]} {
        set here $point
      }
    }
    set open [lsearch -all -inline -not -exact $open $here]
    dict set done $here 1
    if {$here eq $goal} {
      break
    }
    foreach edge [dict get $edges $here] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set d [expr {[dict get $dist $here] + $length}]
      if {![dict exists $dist $next]} {
        lappend open $next
      }
      if {![dict exists $dist $next] || $d < [dict get $dist $next]} {
        dict set dist $next $d
        dict set back $next $here
      }
    }
  }
  if {![dict exists $done $goal] || $start eq $goal} {
    return {}
  }
  set path [list $goal]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $back [lindex $path 0]]]
  }
  set total [dict get $dist $goal]
  set half [expr {$total / 2.0}]
  set walked 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$walked + $length >= $half} {
      set t [expr {($half - $walked) / double($length)}]
      set x [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}]
      set y [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]
      return [list $x $y $total]
    }
    set walked [expr {$walked + $length}]
  }
  return [list {*}$b $total]
}
dict for {net_name why} $slew_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "trim: slew net $net_name is not in the database"
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {[llength $driver] != 1 || ![llength $loads]} {
    error "trim: slew net $net_name has [llength $driver] drivers and [llength $loads] loads"
  }
  lassign [term_centre [lindex $driver 0]] dx dy
  set lx 0.0
  set ly 0.0
  foreach load $loads {
    lassign [term_centre $load] x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
  }
  set x [expr {($dx + $lx / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($dy + $ly / [llength $loads]) / 2.0 / $dbu}]
  set how "the middle of its pins"
  if {[llength $loads] == 1} {
    set half [wire_half_point $net [list $dx $dy] [term_centre [lindex $loads 0]]]
    if {[llength $half]} {
      lassign $half hx hy length
      set x [expr {$hx / double($dbu)}]
      set y [expr {$hy / double($dbu)}]
      set how "half way along [format %.1f [expr {$length / double($dbu)}]] um of wire"
    }
  }
  set buffer [insert_buffer -buffer_cell $slew_buffer -net [get_nets $net_name] -location [list $x $y] \
    -buffer_name slew_buf -net_name slew_net]
  set name [get_full_name $buffer]
  dict set slew_inserted $name [$block findInst $name]
  puts "trim: $net_name ($why) buffered by $name at ([format %.1f $x], [format %.1f $y]) um, $how"
}
if {[dict size $slew_inserted]} {
  legalize_only $block $slew_inserted
}
puts "trim: [dict size $slew_inserted] nets over their slew limit buffered"

# Route the swapped and new cells' nets again
set touched [dict create]
dict for {name inst} [dict merge $swapped $slew_inserted] {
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
