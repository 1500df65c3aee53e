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

# Place the partitions in one row above the south strip. Each one starts on
# a pitch of the pin layer's tracks, because the partition's pins lie on its
# own tracks of that layer and the router finds no way into a pin between
# the top's tracks.
set row_y [expr {$core_margin + $strip_rows * $row_height}]
set track_pitch [expr {[[[ord::get_db_tech] findLayer $north_layer] getPitch] / 1000.0}]
set partition_x {}
foreach entry $partitions {
  lassign $entry number inst
  set x [expr {$core_margin + $end_margin + $number * ($partition_width + $partition_channel)}]
  set x [expr {round($x / $track_pitch) * $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partition_x $x
  puts "macros: [$inst getName] at [format %.3f $x] [format %.3f $row_y]"
}

# Put each link pin straight below the partition pin that it feeds, so that
# a link crosses the strip on one short vertical wire
set link_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^vl\d+_} [$bterm getName]]} {
    continue
  }
  set partition_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq "NULL"} {
    error "pins: [$bterm getName] reaches no partition pin"
  }
  lassign [$partition_pin getAvgXY] found x y
  place_pin -pin_name [$bterm getName] -layer $south_layer -location [list [expr {$x / 1000.0}] 0] \
    -force_to_die_boundary
  incr link_pins
}
puts "pins: $link_pins link pins below their partition pins"

# Lookup ports above their partition, the rest on the west edge with the
# clocks at the band, where their trees start
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  lsort -dictionary $names
}
# Spread each port's lookup pins evenly, in name order, over the middle of
# its partition's width
set die_top [expr {$core_height + 2 * $core_margin}]
foreach entry $partitions x $partition_x {
  set number [lindex $entry 0]
  lassign $lookup_pin_span low high
  set names [port_names lk${number}_*]
  set first [expr {$x + $low * $partition_width}]
  set pitch [expr {($high - $low) * $partition_width / [llength $names]}]
  set k 0
  foreach name $names {
    set pin_x [expr {$first + ($k + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $north_layer -location [list $pin_x $die_top] -force_to_die_boundary
    incr k
  }
  puts "pins: [llength $names] lookup pins of port $number from [format %.1f $first] um, [format %.3f $pitch] um apart"
}
set band_bottom [expr {$row_y + $partition_height + $macro_halo}]
set band_top [expr {$core_margin + $core_height}]
set_io_pin_constraint -pin_names {core_clk fab_clk} \
  -region left:[format %.3f $band_bottom]-[format %.3f $band_top]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp [port_names $west_patterns] {_clk$}] -region left:*
place_pins -hor_layers $west_layers -ver_layers $north_layer -min_distance 2 -min_distance_in_tracks

# Buffer every port that switches. Link buffers go to the south strip and
# the others beside the registers that they feed; placement places them.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
buffer_ports -buffer_cell $port_buffer
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Band regions
#
# Every top cell is fenced to the unit that it serves: stop q in the band
# above partition q, the west end (control) or the south strip (link).
# Registers and clock gates carry RTL names; the logic between them takes the
# unit of the nearest register or block that it feeds, else of one that
# feeds it.
source [file join [file dirname [info script]] regions.tcl]

# Name the unit of an instance or port, or return an empty string
proc band_unit {name} {
  # the database escapes the brackets of flattened names
  set name [string map {\\ {}} $name]
  if {[regexp {^u_part(\d+)$} $name -> q]} {
    return stop$q
  }
  if {[regexp {g_stop\[(\d+)\]} $name -> q]} {
    return stop$q
  }
  if {[regexp {^u_ctrl\.u_(bus|reset)\.(forward_valid|return_valid|tree_q)\[(\d+)\]} $name -> unit signal q] && $q < 8} {
    return stop$q
  }
  if {[regexp {^u_ctrl\.} $name]} {
    return control
  }
  if {[regexp {^lk(\d+)_} $name -> p]} {
    return stop$p
  }
  if {[regexp {^(vl\d+_|scan_in|scan_out)} $name]} {
    return link
  }
  if {[regexp {^(ahb_|fab_clk$|fab_rst_n$|core_rst_n$)} $name]} {
    return control
  }
  return ""
}

# Clocks, test controls and wide fan-outs tie every unit together, so the
# walk does not pass them
proc band_net_is_global {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 1
  }
  if {[regexp {^(core_clk|fab_clk|scan_en|test_mode)$} [$net getName]]} {
    return 1
  }
  return [expr {[$net getITermCount] > 64}]
}

# Label each standard cell with its unit, as a dict from cell name to unit
proc band_label_cells {block} {
  set units [dict create]
  set frontier {}

  # Seed registers, clock gates and the partitions by name
  foreach inst [$block getInsts] {
    set unit [band_unit [$inst getName]]
    if {$unit ne ""} {
      dict set units [$inst getName] $unit
      lappend frontier $inst
    }
  }

  # Seed the cells on the ports' nets
  foreach bterm [$block getBTerms] {
    set unit [band_unit [$bterm getName]]
    set net [$bterm getNet]
    if {$unit eq "" || $net eq "NULL" || [band_net_is_global $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $units [$inst getName]]} {
        dict set units [$inst getName] $unit
        lappend frontier $inst
      }
    }
  }

  # Walk back from each labelled cell to the logic that feeds it, nearest first
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $units [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [band_net_is_global $net]} {
          continue
        }
        foreach source [$net getITerms] {
          set driver [$source getInst]
          if {[$source isOutputSignal] && ![dict exists $units [$driver getName]]} {
            dict set units [$driver getName] $unit
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }

  # Walk forward to the logic that feeds nothing labelled
  set open {}
  foreach inst [$block getInsts] {
    if {![dict exists $units [$inst getName]] && ![$inst isFixed]} {
      lappend open $inst
    }
  }
  set changed 1
  while {$changed && [llength $open]} {
    set changed 0
    set left {}
    foreach inst $open {
      set unit ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {[$source isOutputSignal] && [dict exists $units [[$source getInst] getName]]} {
            set unit [dict get $units [[$source getInst] getName]]
            break
          }
        }
        if {$unit ne ""} {
          break
        }
      }
      if {$unit eq ""} {
        lappend left $inst
      } else {
        dict set units [$inst getName] $unit
        set changed 1
      }
    }
    set open $left
  }

  # Leave what is still unconnected with the west end
  foreach inst $open {
    dict set units [$inst getName] control
  }

  # Keep only the standard cells
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict unset units [$inst getName]
    }
  }
  return $units
}

# Sum the cell area of each unit, in um2
set units [band_label_cells $block]
set unit_area [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $units [$inst getName]]} {
    continue
  }
  set unit [dict get $units [$inst getName]]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
}

# Give stop q the band above partition q, out to the middle of each channel.
# The west end takes the west part of column 0, in the share of the column's
# cell area that it holds, so both fill their rows alike.
set core_left [expr {$core_margin}]
set core_right [expr {$core_margin + $core_width}]
set strip_top [expr {$row_y - $macro_halo}]
set boxes [dict create]
foreach entry $partitions x $partition_x {
  set number [lindex $entry 0]
  set left [expr {$number == 0 ? $core_left : $x - $partition_channel / 2}]
  set right [expr {$number == $partition_count - 1 ? $core_right : $x + $partition_width + $partition_channel / 2}]
  dict set boxes stop$number [list $left $band_bottom $right $band_top]
}
lassign [dict get $boxes stop0] left bottom right top
set control_share [expr {[dict get $unit_area control] / ([dict get $unit_area control] + [dict get $unit_area stop0])}]
set control_right [expr {$left + ceil(($right - $left) * $control_share / $site_width) * $site_width}]
dict set boxes control [list $left $bottom $control_right $top]
dict set boxes stop0 [list $control_right $bottom $right $top]
dict set boxes link [list $core_left $core_margin $core_right $strip_top]
region_create $block $boxes
region_assign $block $units

# Stop when a region's rows cannot take its cells with room for repair and
# the clock tree
set highest [region_report $block]
if {$highest > $region_max_utilization} {
  error "regions: a region is [format %.1f [expr {100 * $highest}]]% full, over the [expr {100 * $region_max_utilization}]% that placement needs"
}
