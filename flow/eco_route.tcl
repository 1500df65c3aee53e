# Routing steps shared by the ECOs and the detailed route

# Legalize only the given cells: every other placed cell is locked meanwhile
proc legalize_only {block names} {
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the given nets again, on a global route opened by
# global_route -start_incremental, and fill the rows again
proc route_again {nets drc_report} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
  puts "eco: [detailed_route_num_drvs] router violations"
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
}

# Signal nets of two or more pins without a wire
proc count_unrouted {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return $unrouted
}
