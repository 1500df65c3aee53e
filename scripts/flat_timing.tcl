# Flat timing of the top and its partitions

set tag flat
source [file join [file dirname [info script]] flat_read.tcl]

# Picoseconds from the timer's seconds
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Data inputs and outputs of every partition
set part_inputs {}
set part_outputs {}
foreach part $partitions {
  set inputs($part) [get_pins -filter "direction == input && name != core_clk" $part/*]
  set outputs($part) [get_pins -filter "direction == output" $part/*]
  lappend part_inputs {*}$inputs($part)
  lappend part_outputs {*}$outputs($part)
}
note "[llength $part_inputs] partition data inputs and [llength $part_outputs] outputs"

# Summarize the paths through a set of partition pins: endpoints, the
# worst slack, and how many miss, split by where they start
proc boundary_paths {scene side pins} {
  set paths [find_timing_paths -path_delay $side -through $pins -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set summary [dict create]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set kind [expr {[string first / $start] < 0 ? "port" : "register"}]
    set slack [get_property $path slack]
    dict incr summary $kind,count
    if {![dict exists $summary $kind,worst] || $slack < [dict get $summary $kind,worst]} {
      dict set summary $kind,worst $slack
      dict set summary $kind,path "$start -> [get_full_name [get_property $path endpoint]]"
    }
    if {$slack < 0} {
      dict incr summary $kind,missed
    }
  }
  return $summary
}

# Print one line of a boundary summary, and fail on a miss
proc boundary_line {label summary kind} {
  if {![dict exists $summary $kind,count]} {
    note [format "%-28s %-8s none" $label $kind]
    return
  }
  set missed [expr {[dict exists $summary $kind,missed] ? [dict get $summary $kind,missed] : 0}]
  note [format "%-28s %-8s %6d ends  worst %8.1f ps  %5d under 0  %s" $label $kind \
    [dict get $summary $kind,count] [dict get $summary $kind,worst] $missed [dict get $summary $kind,path]]
  if {$missed} {
    fail "$label from ${kind}s: $missed ends under 0, worst [dict get $summary $kind,worst] ps"
  }
}

# Time each mode at both corners
foreach mode $modes {
  set scenes [read_mode $mode]

  # Worst and total negative slack in each scene
  note "scene     side   worst ps   total negative ps"
  foreach scene $scenes {
    foreach side {max min} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      set name [dict get {max setup min hold} $side]
      note [format "%-9s %-6s %9s %18s" $scene $name [ps $worst] [ps $total]]
      if {$worst < 0} {
        fail "$name slack [ps $worst] ps in $scene, total [ps $total] ps"
      }
    }
    set report $reports/$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $report
    report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $report
  }

  # Check that every output port with a timed driver ends a constrained
  # path, setup or hold, because a port delay that the timer loses drops
  # its paths from every figure here. A scan output ends only hold paths
  # in functional mode.
  foreach scene $scenes {
    set ends [dict create]
    foreach side {max min} {
      foreach path [find_timing_paths -to [all_outputs] -scenes $scene -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $path endpoint]] 1
      }
    }
    set loose {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      if {[dict exists $ends $name]} continue
      set drivers [get_pins -quiet -filter "direction == output" -of_objects [get_nets -quiet -of_objects $port]]
      if {[llength $drivers] && [finite [get_property [lindex $drivers 0] arrival_max]]} {
        lappend loose $name
      }
    }
    if {[llength $loose]} {
      fail "$scene: [llength $loose] timed output ports end no constrained path, first [lrange $loose 0 4]"
    } else {
      note "$scene: [dict size $ends] output ports end constrained paths, the rest are constant or open"
    }
  }

  # Paths that cross a partition boundary, into and out of the partitions
  foreach scene $scenes {
    foreach side {max min} {
      set name [dict get {max setup min hold} $side]
      set into [boundary_paths $scene $side $part_inputs]
      set out [boundary_paths $scene $side $part_outputs]
      foreach kind {register port} {
        boundary_line "$scene $name into partitions" $into $kind
        boundary_line "$scene $name out of partitions" $out $kind
      }
      set report $reports/${scene}_boundary_$name.rpt
      report_checks -path_delay $side -through $part_inputs -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $report
      report_checks -path_delay $side -through $part_outputs -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 >> $report
    }
  }

  # Hold at each partition's input registers, from the top's registers and
  # from the top's ports
  foreach scene $scenes {
    foreach part $partitions {
      set summary [boundary_paths $scene min $inputs($part)]
      foreach kind {register port} {
        boundary_line "$scene hold into $part" $summary $kind
      }
    }
  }
}

# Count the hold buffers that repair put in at each level
set top_holds [llength [get_cells -quiet hold*]]
set part_holds [lmap part $partitions {llength [get_cells -quiet $part/hold*]}]
note "hold buffers: $top_holds at the top, [join $part_holds {, }] in $partitions"

note "reports in $reports"
finish
