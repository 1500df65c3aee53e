# Kit and block views

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)

# Read the layout views, or the database of the stage before
if {$from_stage eq "synthesis"} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_BLOCK_LEFS)] {
    read_lef $lef
  }
} else {
  read_db $results/$from_stage.odb
}

# Time at the slow corner, unless the stage names another
set corner_libs $::env(FLOW_SLOW_LIBS)
if {[info exists ::env(FLOW_LIBS)]} {
  set corner_libs $::env(FLOW_LIBS)
}
foreach lib [concat $corner_libs $::env(FLOW_BLOCK_LIBS)] {
  read_liberty $lib
}

source [file join [file dirname [info script]] $level.tcl]
