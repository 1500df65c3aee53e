# Hold slack of every output port of the top, in a session of one mode at
# the fast corner, and the hold that slower cells would give the outputs
# short of a target, for the ECO's output trim

set from_stage $::env(ECO_FROM)
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]

source [file join [file dirname [info script]] eco_outputs.tcl]

# Hold slack kept at FF on the outputs. The block's mean clock arrival over
# every register, the partitions' included, lies about 8 ps later at FF than
# the top's own, from which sign-off and this session count the port
# budgets (809.6 against 801.4 ps in flat timing of run top-22), so an
# output needs that much more hold here, and 3 ps in hand.
set pad_hold_target 12.0

proc port_hold {port} {
  set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $::env(ECO_HOLD_FILE) w]
set ports 0
set short 0
foreach port [get_ports -filter "direction == output"] {
  set slack [port_hold $port]
  if {$slack eq ""} {
    continue
  }
  set name [get_full_name $port]
  puts $out "$name [format %.2f $slack]"
  incr ports

  # Try each slower cell of the same width on a short output's chain, and
  # write the hold that it gives here, for the trim to pad from
  if {$slack < $pad_hold_target} {
    incr short
    set need [expr {$pad_hold_target - $slack}]
    set chain [output_chain $port]
    if {![llength $chain]} {
      puts "trim: $name hold [format %.2f $slack] ps, no buffer or delay cell drives it alone"
    }
    foreach inst $chain {
      set master [get_property $inst ref_name]
      foreach variant [slower $master] {
        replace_cell $inst $variant
        set gain [expr {[port_hold $port] - $slack}]
        replace_cell $inst $master
        puts $out "pad $name [get_full_name $inst] $variant [format %.2f $gain] [format %.2f $need]"
      }
    }
  }
}
close $out
puts "trim: $::env(FLOW_SCENE) hold slack of $ports output ports written, $short under $pad_hold_target ps"
