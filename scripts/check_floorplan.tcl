# Floorplan and scan check

# Read the layout and the level's flow settings
set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_DEF)
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $layout
source [file join [file dirname [info script]] .. flow $level.tcl]
set block [ord::get_db_block]
set failures 0
puts "check: $level from $layout"

# Read the open items; a miss listed there is reported as open
set open_items {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
      lappend open_items $key
    }
  }
  close $handle
}

proc verdict {ok name text} {
  global failures level open_items
  set key "${level}_[string map {" " _} $name]"
  if {$ok} {
    puts "  pass  $name: $text"
  } elseif {$key in $open_items} {
    puts "  OPEN  $name: $text (listed as $key)"
  } else {
    puts "  FAIL  $name: $text"
    incr failures
  }
}
proc microns {value} {
  expr {$value / 1000.0}
}

# Measure utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match SDF* $name]} {
    incr flops
  } elseif {[regexp {^DFF|^DHL|^DLL} $name] && ![string match DLLx1* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "vsch_part"} {
  set target [expr {100.0 * $target_utilization}]
  set tolerance 3.0
  verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
    "[format %.1f $utilization]% against $target% within $tolerance points"
} else {
  puts "  note  utilization: [format %.1f $utilization]% (no target at the top)"
}

# Keep standard cells out of each macro's halo
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * 1000) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] halos "$intruders cells within $macro_halo um of [llength $macros] macros"

# Find the edge of a port's pin
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
    [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]
  list [lindex [lsort -integer -index 1 $gaps] 0 0] [microns $x] [microns $y] [[$box getTechLayer] getName]
}

# Hold pins to their edge, region and layer
set die [$block getDieArea]
set die_width [microns [$die dx]]
set misplaced {}
set checked 0
if {$level eq "vsch_part"} {
  foreach region $pin_regions {
    lassign $region edge from to patterns
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set wanted 1 }
      }
      if {!$wanted || [$bterm getSigType] in {POWER GROUND}} continue
      incr checked
      lassign [pin_edge $bterm] side x y layer
      set inside [expr {$side eq $edge && $x >= $from * $die_width - 0.01 && $x <= $to * $die_width + 0.01}]
      if {!$inside} {
        lappend misplaced "$name ($side [format %.2f $x])"
      }
    }
  }
} else {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge left
    if {[string match lk* $name]} { set edge top }
    if {[string match vl* $name]} { set edge bottom }
    incr checked
    lassign [pin_edge $bterm] side x y layer
    if {$side ne $edge} {
      lappend misplaced "$name ($side)"
    }
  }
}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
verdict [expr {[llength $misplaced] == 0 && $checked == $signals}] pins \
  "$checked of $signals signal pins checked, [llength $misplaced] off their edge or region [lrange $misplaced 0 4]"

# Hold pins and routing layers to the level's top layer
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_edge $bterm] side x y layer
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high [$bterm getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high] == 0}] layers "signal pins and wires up to $top_layer, [llength $high] above [lrange $high 0 4]"

# Hold SRAMs to their side, orientation and facing
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set sum [expr {$sum + [lindex [$iterm getAvgXY] 1]}]
    incr count
  }
  expr {$sum / $count < $middle ? "west" : "east"}
}
if {$level eq "vsch_part"} {
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set places {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    set kind [expr {$master eq $key_master ? "key" : "context"}]
    set side [expr {[string match $west_vault_pattern [$macro getName]] ? "west" : "east"}]
    set box [$macro getBBox]
    dict set places $side $kind [list $box [pin_side $macro] [$macro getOrient]]
  }
  foreach side {west east} {
    foreach kind {key context} {
      if {![dict exists $places $side $kind]} {
        verdict 0 "$side $kind" "no such SRAM"
        puts "check: [incr failures 0] checks failed"
        exit 1
      }
    }
  }
  foreach side {west east} {
    lassign [dict get $places $side key] key_box key_pins key_orient
    lassign [dict get $places $side context] context_box context_pins context_orient
    set key_outer [expr {$side eq "west" ? [$key_box xMin] == [$core xMin] : [$key_box xMax] == [$core xMax]}]
    verdict $key_outer "$side key" "stands at the core's outer edge"
    set inward [expr {$side eq "west" ? "east" : "west"}]
    verdict [expr {$key_pins eq $inward}] "$side key facing" "pins face $key_pins ($key_orient)"
    verdict [expr {$context_pins eq $side}] "$side context facing" "pins face $context_pins, toward its key SRAM ($context_orient)"
    set channel [expr {$side eq "west" ? [$context_box xMin] - [$key_box xMax] : [$key_box xMin] - [$context_box xMax]}]
    verdict [expr {abs([microns $channel] - $node_channel) <= 0.5}] "$side node channel" "[format %.2f [microns $channel]] um against $node_channel"
  }
  set west_key [lindex [dict get $places west key] 0]
  set east_key [lindex [dict get $places east key] 0]
  set west_context [lindex [dict get $places west context] 0]
  set east_context [lindex [dict get $places east context] 0]
  set mirror_gap [expr {max(abs(([$west_key xMin] - [$core xMin]) - ([$core xMax] - [$east_key xMax])), \
    abs(([$west_context xMin] - [$core xMin]) - ([$core xMax] - [$east_context xMax])), \
    abs([$west_key yMin] - [$east_key yMin]), abs([$west_context yMin] - [$east_context yMin]))}]
  verdict [expr {$mirror_gap <= 1000}] mirror "west vault mirrors the east within [format %.3f [microns $mirror_gap]] um"
} else {
  set boxes [lsort -integer -index 0 [lmap macro $macros { list [[$macro getBBox] xMin] [[$macro getBBox] xMax] }]]
  set widest 0
  set narrowest 1e9
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set gap [microns [expr {[lindex $right 0] - [lindex $left 1]}]]
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
  }
  verdict [expr {[llength $macros] == $partition_count}] partitions "[llength $macros] of $partition_count placed"
  verdict [expr {$widest <= 10.0 && $narrowest >= 4.0}] channels "between [format %.2f $narrowest] and [format %.2f $widest] um, against 4 to 10"
  set turned {}
  foreach macro $macros {
    if {[$macro getOrient] ne "R0"} { lappend turned [$macro getName] }
  }
  verdict [expr {[llength $turned] == 0}] "partition orientation" "[llength $turned] not R0 $turned"
}

# Hold flops to the scan targets
verdict [expr {[llength $plain_flops] == 0}] "scan flops" "$flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 4]"
# Count the level's own chains from its scan ports, less the partitions' own
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chains
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match {u_part*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
        incr chains -1
      }
    }
  }
}
set per_chain [expr {$chains ? double($flops) / $chains : 0}]
verdict [expr {$chains > 0 && $per_chain <= 700}] "chain length" "[format %.0f $per_chain] flops a chain over $chains chains, at most 700"

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
