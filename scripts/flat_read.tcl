# Flat design of both levels

# Setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Progress and failures
set failures {}
proc note {text} {
  puts "$::tag: $text"
  flush stdout
}
proc fail {text} {
  lappend ::failures $text
  puts "$::tag: FAIL $text"
  flush stdout
}

# Print the verdict and leave with its status
proc finish {} {
  if {[llength $::failures]} {
    note "[llength $::failures] failures"
    foreach text $::failures {
      note "  $text"
    }
    exit 1
  }
  note "PASS"
  exit 0
}

# Inputs: each level's final netlist and its parasitics at each corner. The
# kit has one set of extraction rules, so the flow writes one SPEF a level
# and both corners read it unless a corner's file is given.
set top_netlist [setting FLAT_TOP_NETLIST build/flow/vsch_top/9_final.v]
set part_netlist [setting FLAT_PART_NETLIST build/flow/vsch_part/9_final.v]
set top_spef [setting FLAT_TOP_SPEF build/flow/vsch_top/9_final.spef]
set part_spef [setting FLAT_PART_SPEF build/flow/vsch_part/9_final.spef]
set sdc [setting FLAT_SDC constraints/vsch_top.sdc]
set reports [setting FLAT_REPORTS build/timing/flat]
set corners [setting FLAT_CORNERS {ss ff}]
set modes [setting FLAT_MODES {func shift}]
set spef(top,ss) [setting FLAT_TOP_SPEF_SS $top_spef]
set spef(top,ff) [setting FLAT_TOP_SPEF_FF $top_spef]
set spef(part,ss) [setting FLAT_PART_SPEF_SS $part_spef]
set spef(part,ff) [setting FLAT_PART_SPEF_FF $part_spef]
set libs(ss) [setting FLOW_SLOW_LIBS {}]
set libs(ff) [setting FLOW_FAST_LIBS {}]

# Check that every input exists before reading any
set missing 0
foreach corner $corners {
  if {![llength $libs($corner)]} {
    fail "no libraries given for corner $corner"
    incr missing
  }
}
foreach file [lsort -unique [concat $top_netlist $part_netlist $sdc $spef(top,ss) $spef(top,ff) $spef(part,ss) \
  $spef(part,ff) $libs(ss) $libs(ff)]] {
  if {![file readable $file]} {
    fail "missing $file"
    incr missing
  }
}
if {$missing} {
  finish
}
file mkdir $reports

# Read the libraries of each corner
set start [clock seconds]
set first_mode [lindex $modes 0]
define_corners {*}[lmap corner $corners {string cat ${first_mode}_$corner}]
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner ${first_mode}_$corner $lib
  }
}
note "libraries read for [join $corners {, }]"

# Link the top over the partition's netlist
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design vsch_top} message]} {
  fail "vsch_top does not link: $message"
  finish
}
note "linked vsch_top from $top_netlist and $part_netlist ([expr {[clock seconds] - $start}] s)"

# Find the partition instances and check that each holds the partition's
# netlist and that every input is driven from the top
set partitions [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == vsch_part" u_part*] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  fail "found [llength $partitions] vsch_part instances, not 8: $partitions"
}
foreach part $partitions {
  set cells [llength [get_cells -quiet $part/*]]
  if {$cells == 0} {
    fail "$part is an empty box: the partition's netlist did not link"
    continue
  }
  set open {}
  foreach pin [get_pins -filter "direction == input" $part/*] {
    if {[get_nets -quiet -of_objects $pin] eq "" || ![llength [get_fanin -to $pin -pin_levels 1]]} {
      lappend open [get_full_name $pin]
    }
  }
  if {[llength $open]} {
    fail "$part has [llength $open] undriven inputs, first [lrange $open 0 3]"
  }
  note "$part holds $cells cells"
}
if {![llength $partitions]} {
  finish
}

# A time that the timer has set
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Read each level's parasitics into the scenes, the partition's once for
# each instance
proc read_parasitics {scenes} {
  global corners partitions spef start
  foreach scene $scenes corner $corners {
    if {[catch {read_spef -corner $scene $spef(top,$corner)} message]} {
      fail "$spef(top,$corner) in $scene: $message"
    }
    foreach part $partitions {
      if {[catch {read_spef -corner $scene -path $part $spef(part,$corner)} message]} {
        fail "$spef(part,$corner) for $part in $scene: $message"
      }
    }
    note "parasitics read into $scene ([expr {[clock seconds] - $start}] s)"
  }
}

# Read one mode: its constraints, its scenes, each level's parasitics into
# every scene (the partition's once for each instance), and check that every
# driver with a load has parasitics. The modes are read one after the other,
# each timed before the next is read, because reading the shift constraints
# ahead of timing the functional scenes left the scan ports of those scenes
# unconstrained. The flat design holds the partitions' SRAMs, whose
# typical-only views take the same 10% derate as in the partition's own
# constraints. The first mode's scenes exist from the start, so their
# parasitics go in ahead of the constraints, which then take the mean clock
# arrival on the routed wires. A later mode's scenes are made after its
# constraints.
proc read_mode {mode} {
  global corners libs sdc start first_mode
  set scenes [lmap corner $corners {string cat ${mode}_$corner}]
  if {$mode eq $first_mode} {
    read_parasitics $scenes
  }
  set_mode $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc in mode $mode: $message"
    finish
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  if {$mode ne $first_mode} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
    }
    read_parasitics $scenes
  }
  note "constraints of mode $mode read ([expr {[clock seconds] - $start}] s)"

  # Tie cells, drivers without a load and drivers of constant nets are
  # left out, because they time nothing
  foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set lacking {}
    set constants 0
    set unloaded 0
    set untimed 0
    set listed 0
    foreach line [split $text \n] {
      if {[regexp {^Found \d+} $line]} {
        set listed 1
        continue
      }
      set name [string trim $line]
      if {!$listed || $name eq "" || [string match {\[*} $name]} continue
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_nets -quiet -of_objects $pin] eq ""} {
        incr unloaded
        continue
      }
      if {[catch {with_output_to_variable net_text [list report_net $name]}]
        || ![regexp {Number of loads: (\d+)} $net_text -> loads]} {
        fail "annotation in $scene: cannot read the net of $name"
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
        incr constants
      } elseif {$loads == 0} {
        incr unloaded
      } elseif {$pin ne "" && ![finite [get_property $pin arrival_max]]} {
        incr untimed
      } else {
        lappend lacking $name
      }
    }
    if {!$listed} {
      fail "annotation in $scene: no report to read"
    } elseif {[llength $lacking]} {
      fail "annotation in $scene: [llength $lacking] loaded drivers lack parasitics, first [lrange $lacking 0 4]"
    } else {
      note "annotation in $scene: every loaded driver has parasitics ($constants tie outputs, $unloaded unloaded and\
        $untimed constant drivers left out)"
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex $scenes 0]]
  return $scenes
}
