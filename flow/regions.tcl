# Placement regions

# Make one fenced region and group for each unit. Boxes are in microns, a
# dict from unit to {x1 y1 x2 y2}.
proc region_create {block boxes} {
  set units [$block getDefUnits]
  foreach name [dict keys $boxes] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [dict get $boxes $name] x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
      [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
    odb::dbGroup_create $region $name
  }
}

# Put each cell into the group that a dict from cell name to unit names
proc region_assign {block units} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $units $name]} {
      continue
    }
    set group [$block findGroup [dict get $units $name]]
    if {$group eq "NULL"} {
      error "regions: no region [dict get $units $name] for $name"
    }
    $group addInst $inst
  }
}

# Put each cell that has no group yet (repair, tree and scan cells) into the
# region where it stands. A cell outside every region, over a block or a
# channel, joins the nearest region of a cell that it connects to, so that a
# band net stays in the band and a link net in the strip.
proc region_assign_new_cells {block} {
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home ""
    foreach entry $boxes {
      lassign $entry name x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set home $name
        break
      }
    }
    if {$home eq ""} {
      set neighbours {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict set neighbours [$group getName] 1
          }
        }
      }
      set best_distance inf
      foreach entry $boxes {
        lassign $entry name x1 y1 x2 y2
        if {[dict size $neighbours] && ![dict exists $neighbours $name]} {
          continue
        }
        set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
        set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
        if {$dx + $dy < $best_distance} {
          set home $name
          set best_distance [expr {$dx + $dy}]
        }
      }
    }
    [$block findGroup $home] addInst $inst
    incr added
  }
  return $added
}

# Row area inside a box, in um2
proc region_row_area {block x1 y1 x2 y2} {
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  set units [$block getDefUnits]
  return [expr {$area / $units / $units}]
}

# Print the cells, cell area and utilization of each region's rows, and
# return the highest utilization
proc region_report {block} {
  set units [$block getDefUnits]
  set highest 0.0
  foreach region [$block getRegions] {
    set free 0.0
    foreach box [$region getBoundaries] {
      set free [expr {$free + [region_row_area $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
    set area 0.0
    set count 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        incr count
      }
    }
    set utilization [expr {$area / $free}]
    set highest [expr {max($highest, $utilization)}]
    puts [format "regions: %-8s %6d cells, %7.1f um2 in %7.1f um2 of rows, %4.1f%%" \
      [$region getName] $count $area $free [expr {100.0 * $utilization}]]
  }
  return $highest
}
