# Hold slack of every output port of the top, in a session of one mode at
# the fast corner, for the ECO's output trim

set from_stage $::env(ECO_FROM)
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]

set out [open $::env(ECO_HOLD_FILE) w]
set ports 0
foreach port [get_ports -filter "direction == output"] {
  set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
  if {[llength $paths]} {
    puts $out "[get_full_name $port] [format %.2f [get_property [lindex $paths 0] slack]]"
    incr ports
  }
}
close $out
puts "trim: $::env(FLOW_SCENE) hold slack of $ports output ports written"
