# Top outline, macros and pins

# Find the partitions, in the order of their number
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp {(\d+)$} [$inst getName] -> number]} {
    error "floorplan: partition [$inst getName] has no number"
  }
  lappend partitions [list $number $inst]
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $partition_count} {
  error "floorplan: [llength $partitions] partitions, not $partition_count"
}
set master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$master getWidth] / 1000.0}]
set partition_height [expr {[$master getHeight] / 1000.0}]

# Size the strip from the partition row and the bands
set core_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_channel + 2 * $end_margin}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set partition_rows [expr {round($partition_height / $row_height)}]
set core_height [expr {($strip_rows + $partition_rows + $band_rows) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: partition $partition_width x $partition_height um, die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_TRACKS_TCL)

# Place the partitions in one row above the south strip
set row_y [expr {$core_margin + $strip_rows * $row_height}]
set partition_x {}
foreach entry $partitions {
  lassign $entry number inst
  set x [expr {$core_margin + $end_margin + $number * ($partition_width + $partition_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partition_x $x
  puts "macros: [$inst getName] at [format %.3f $x] [format %.3f $row_y]"
}

# Lookup ports above their partition, vault links below it
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  lsort -dictionary $names
}
foreach entry $partitions x $partition_x {
  set number [lindex $entry 0]
  set middle [expr {$x + $partition_width / 2}]
  set_io_pin_constraint -pin_names [port_names lk${number}_*] \
    -region top:[format %.3f $x]-[format %.3f [expr {$x + $partition_width}]]
  set west [expr {2 * $number}]
  set east [expr {2 * $number + 1}]
  set_io_pin_constraint -pin_names [port_names vl${west}_*] \
    -region bottom:[format %.3f $x]-[format %.3f $middle]
  set_io_pin_constraint -pin_names [port_names vl${east}_*] \
    -region bottom:[format %.3f $middle]-[format %.3f [expr {$x + $partition_width}]]
}
set_io_pin_constraint -pin_names [port_names $west_patterns] -region left:*
place_pins -hor_layers $west_layers -ver_layers $north_layer -min_distance 2 -min_distance_in_tracks
