# Top ECO: pins over their slew limit, for the last step to buffer
#
# The router's own timer reads a long net's slew at its far end close to
# the slew at its driver: on one net of 307 um of low metal (run top-22) it
# read 309 ps at the load, where OpenSTA read 590 ps on the same
# parasitics, so neither the flow's repair nor the ECO saw the limit broken.
# This session times the database that the last step starts from in
# OpenSTA, on its OpenRCX extraction, one mode at the slow corner, and
# writes each net with a pin over its limit as
#   net NAME PIN SLEW_PS LIMIT_PS
# with the worst pin of the net. An empty list is written as a comment
# line only. A report line that is not understood stops the session.

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
# The constraints and this report are in ps and fF
set_cmd_units -time ps -capacitance fF
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)

# Parasitics around the constraints, as the flow reads them, so that the
# port budgets' reference register is chosen on the routed wires
read_spef $::env(SLEW_SPEF)
set ::env(SIGNOFF_MODE) $::env(SLEW_MODE)
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)

set report $::env(SLEW_FILE).rpt
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 6 > $report

set worst [dict create]
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] \
    || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    error "slew: cannot read the report line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "slew: the report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    error "slew: $name lies on no net"
  }
  set net_name [get_full_name $net]
  set slew_ps $slew
  set limit_ps $limit
  if {![dict exists $worst $net_name] || $slew_ps > [lindex [dict get $worst $net_name] 1]} {
    dict set worst $net_name [list $name $slew_ps $limit_ps]
  }
}
close $handle

set out [open $::env(SLEW_FILE) w]
puts $out "# pins over their slew limit, mode $::env(SLEW_MODE) at the slow corner, on $::env(SLEW_SPEF)"
dict for {net_name entry} $worst {
  lassign $entry name slew_ps limit_ps
  puts $out [format "net %s %s %.1f %.1f" $net_name $name $slew_ps $limit_ps]
  puts [format "slew: %s at %s %.1f ps, limit %.1f ps" $net_name $name $slew_ps $limit_ps]
}
close $out
puts "slew: [dict size $worst] nets with a pin over its slew limit in mode $::env(SLEW_MODE)"
