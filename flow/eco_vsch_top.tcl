# Top timing ECO on the routed database

# The routed top is timed here on OpenRCX's extraction of its DEF, which
# sign-off also uses; the router's own extraction had put the mean register
# clock arrival 56 ps early at FF and 60 ps early at SS, so the flow's last
# repair met hold and setup that sign-off found missed (run top-13).
set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
set ::clock_tree_built 1
set eco $::env(ECO_RESULTS)
set ::env(FLOW_SPEF) $::env(ECO_SPEF)
source [file join [file dirname [info script]] read_scenes.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

# Margins kept in hand for sign-off, which reads each corner in a session of
# its own and so picks the port budgets' reference register per corner; here
# one register serves both corners, within 1.4 ps of either mean
set eco_setup_margin 3
set eco_hold_margin 3
# Swaps may take the other side's slack down to this floor
set eco_swap_floor 1.0

proc report_scenes {label} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    set line "eco: $label $scene"
    foreach side {max min} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set count [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
      append line " $side [format %.1f [expr {$worst * 1e12}]] ps ($count ends)"
    }
    puts $line
  }
}
report_scenes start

# Each cell's master before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Cells of the same width that can take a cell's place: the other threshold
# voltages, and for a buffer the kit's delay cell of its width too
proc variants {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return {}
  }
  set bases [list $base]
  foreach {buffer delay} {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67} {
    if {$base eq $buffer} {
      lappend bases $delay
    } elseif {$base eq $delay} {
      lappend bases $buffer
    }
  }
  set found {}
  foreach other $bases {
    foreach flavor {R L SL} {
      set name ${other}_ASAP7_75t_$flavor
      if {$name ne $master && [[ord::get_db] findMaster $name] ne "NULL"} {
        lappend found $name
      }
    }
  }
  return $found
}

# Settle one end by choosing a variant for each cell on its worst late and
# early paths together. The link inputs' window between the slow corner's
# setup and the fast corner's hold is a few picoseconds wide: a lower
# threshold voltage alone loses the setup that it gains to hold, while a
# delay cell in a faster flavor keeps the fast delay and sheds part of the
# slow one, and one in a slower flavor adds fast delay for little slow
# delay. Each variant's gain on either side is timed alone, the best
# combination is taken from the gains added up, and it stays only if the
# end then stands better and no path through a changed cell falls under
# the floor or below where it stood. Where the base cell changes, its pins
# move and its nets are routed again.
proc side_cells {end_pin side cells_name} {
  upvar $cells_name cells
  set path [lindex [find_timing_paths -path_delay $side -to $end_pin] 0]
  if {$path eq ""} {
    return
  }
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {![dict exists $cells $name] && ![[$::block findInst $name] isDoNotTouch] \
      && [llength [variants [get_property $inst ref_name]]]} {
      dict set cells $name [list $inst $pin]
    }
  }
}

proc balance {setup hold} {
  expr {min($setup - $::eco_setup_margin, $hold - $::eco_hold_margin)}
}

proc settle {end_pin} {
  global refitted trials eco_swap_floor
  set setup [get_property $end_pin slack_max]
  set hold [get_property $end_pin slack_min]
  set before [balance $setup $hold]
  if {$before >= 0} {
    return 0
  }
  set cells [dict create]
  side_cells $end_pin max cells
  side_cells $end_pin min cells

  # Gains of each variant alone
  set front [list [list 0.0 0.0 {}]]
  dict for {name cell} $cells {
    lassign $cell inst pin
    set master [get_property $inst ref_name]
    set options [list [list 0.0 0.0 {}]]
    foreach variant [variants $master] {
      replace_cell $inst $variant
      incr trials
      lappend options [list [expr {[get_property $end_pin slack_max] - $setup}] \
        [expr {[get_property $end_pin slack_min] - $hold}] [list $name $variant]]
    }
    replace_cell $inst $master

    # Combinations that no other beats on both sides
    set grown {}
    foreach point $front {
      foreach option $options {
        set choices [lindex $point 2]
        if {[llength [lindex $option 2]]} {
          lappend choices [lindex $option 2]
        }
        lappend grown [list [expr {[lindex $point 0] + [lindex $option 0]}] \
          [expr {[lindex $point 1] + [lindex $option 1]}] $choices]
      }
    }
    set front {}
    set best_hold -1e9
    foreach point [lsort -real -decreasing -index 0 $grown] {
      if {[lindex $point 1] > $best_hold + 0.05} {
        lappend front $point
        set best_hold [lindex $point 1]
      }
    }
    set front [lrange $front 0 199]
  }

  # The combination that leaves the end best off
  set chosen {}
  set score $before
  foreach point $front {
    set estimate [balance [expr {$setup + [lindex $point 0]}] [expr {$hold + [lindex $point 1]}]]
    if {$estimate > $score + 0.3} {
      set chosen [lindex $point 2]
      set score $estimate
    }
  }
  if {![llength $chosen]} {
    return 0
  }

  # Apply it, and keep it only if it holds up
  set undo {}
  foreach choice $chosen {
    lassign $choice name variant
    lassign [dict get $cells $name] inst pin
    lappend undo [list $inst [get_property $inst ref_name] $pin [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  foreach choice $chosen {
    lassign $choice name variant
    replace_cell [lindex [dict get $cells $name] 0] $variant
  }
  set kept [expr {[balance [get_property $end_pin slack_max] [get_property $end_pin slack_min]] > $before + 0.2}]
  # A weaker variant, such as a delay cell in a buffer's place, must not
  # break a slew or capacitance limit that held before (run top-13 broke 57)
  if {$kept && ([sta::max_slew_violation_count] > $::eco_slew_count \
    || [sta::max_capacitance_violation_count] > $::eco_cap_count)} {
    set kept 0
    incr ::eco_limit_refusals
  }
  foreach change $undo {
    lassign $change inst master pin late early
    if {[get_property $pin slack_max] < min($eco_swap_floor, $late) || [get_property $pin slack_min] < min($eco_swap_floor, $early)} {
      set kept 0
    }
  }
  if {!$kept} {
    foreach change $undo {
      replace_cell [lindex $change 0] [lindex $change 1]
    }
    return 0
  }
  foreach change $undo {
    lassign $change inst master
    regexp {^(.*)_ASAP7_75t_} $master -> old_base
    regexp {^(.*)_ASAP7_75t_} [get_property $inst ref_name] -> new_base
    if {$old_base ne $new_base} {
      dict set refitted [get_full_name $inst] [$::block findInst [get_full_name $inst]]
    }
  }
  return 1
}

# Settle the late ends first, then the early ones
proc settle_all {label} {
  global trials refitted started eco_setup_margin eco_hold_margin
  set settled 0
  set ends [find_timing_paths -path_delay max -scenes func_ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  lappend ends {*}[find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin -slack_min -20.0]
  foreach end_path $ends {
    incr settled [settle [get_property $end_path endpoint]]
  }
  puts "eco: $label, $settled of [llength $ends] ends settled, $trials trials in [expr {[clock seconds] - $started}] s, [dict size $refitted] cells refitted, $::eco_limit_refusals refused for a slew or capacitance limit"
  report_scenes $label
}
# Slew and capacitance limits broken before any change; a swap may add none
proc count_limits {label} {
  set ::eco_slew_count [sta::max_slew_violation_count]
  set ::eco_cap_count [sta::max_capacitance_violation_count]
  puts "eco: $label, $::eco_slew_count pins over their slew limit, $::eco_cap_count over their capacitance limit"
}
count_limits start
set eco_limit_refusals 0
set refitted [dict create]
set trials 0
set started [clock seconds]
settle_all "swaps before hold repair"

# Hold next, by delay cells that keep the setup slack. The fast flavor of
# the kit's delay cells leaves the most setup for a given hold delay, which
# the link inputs need.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set eco_hold_cells [string map {_ASAP7_75t_R _ASAP7_75t_SL} $hold_cells]
unset_dont_use $eco_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $eco_hold_cells
count_limits "after hold repair"
settle_all "swaps after hold repair"
count_limits "after the swaps"

# Legalize the new and resized cells only
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne [$master getName]} {
    set before [[ord::get_db] findMaster [dict get $masters $name]]
    if {[$before getWidth] != [$master getWidth]} {
      dict set changed $name $inst
    }
  }
}
legalize_only $block $changed
puts "eco: [dict size $changed] cells added or resized"

# Route again every net of a new or resized cell
set touched [dict create]
dict for {name inst} [dict merge $changed $refitted] {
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

# Count the cells that kept their width but changed master; the fill laid
# again takes the names of the fill removed, so it is left out
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master && ![dict exists $changed $name] \
    && ![string match FILLER* $master]} {
    incr swaps
  }
}
puts "eco: $swaps cells of the same width swapped"
report_scenes estimated
report_design_area

write_db $eco/$to_stage.odb
write_def $eco/$to_stage.def
write_verilog $eco/$to_stage.v
