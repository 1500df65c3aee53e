# Database, both corners and both modes

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)

# Name the functional scenes before any library is read. Hardened blocks
# bring a timing view for each corner.
set slow_libs $::env(FLOW_SLOW_LIBS)
set fast_libs $::env(FLOW_FAST_LIBS)
if {[info exists ::env(FLOW_BLOCK_FAST_LIBS)]} {
  lappend slow_libs {*}$::env(FLOW_BLOCK_LIBS)
  lappend fast_libs {*}$::env(FLOW_BLOCK_FAST_LIBS)
}

# One mode at one corner, as sign-off times them: a stage that names its
# scene loads only that corner's libraries and that mode's constraints, so
# that the top's port budgets count from this corner's mean arrival as a
# number, and reads the parasitics first, since the mean is taken on them
if {[info exists ::env(FLOW_SCENE)]} {
  lassign [split $::env(FLOW_SCENE) _] scene_mode scene_corner
  if {$scene_mode ni {func shift} || $scene_corner ni {ss ff} || ![info exists ::env(FLOW_SPEF)]} {
    error "read_scenes: scene $::env(FLOW_SCENE) is not a mode and corner, or has no parasitics"
  }
  read_db $results/$from_stage.odb
  foreach lib [expr {$scene_corner eq "ss" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
  }
  read_spef $::env(FLOW_SPEF)
  set ::env(SIGNOFF_MODE) $scene_mode
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_RC_TCL)
  set_dont_use $::env(FLOW_DONT_USE)
  source [file join [file dirname [info script]] $level.tcl]
  return
}

define_corners func_ss func_ff
read_db $results/$from_stage.odb
foreach lib $slow_libs {
  read_liberty -corner func_ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner func_ff $lib
}

# Parasitics given to the stage go in before the constraints, so that the
# port budgets' reference register is chosen on them
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
}

# Read each mode's constraints; the shift scenes reuse the corners' libraries
proc read_mode_constraints {} {
  foreach mode {func shift} {
    set_mode $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(FLOW_SDC)
  }
  if {"shift_ss" ni [lmap scene [get_scenes] {get_name $scene}]} {
    define_scene shift_ss -mode shift -liberty $::slow_libs
    define_scene shift_ff -mode shift -liberty $::fast_libs
  }
  set_mode func
}
read_mode_constraints

# read_spef annotates only the scenes that exist, so the shift scenes, made
# with the constraints, get the parasitics once more; without them they
# timed wires as unloaded (shift-mode hold read -42.6 ps where sign-off
# passed, run top-13)
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
}
source $::env(FLOW_RC_TCL)
set_dont_use $::env(FLOW_DONT_USE)

source [file join [file dirname [info script]] $level.tcl]
