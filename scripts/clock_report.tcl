# Clock arrival across the hierarchy

set tag clock

# Record each slew limit that the constraints put on clock paths, with its
# mode, before the constraints are read
set clock_slew_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lsearch -inline -regexp $args {^[0-9.]+$}]
    lappend ::clock_slew_limits [list $::env(SIGNOFF_MODE) $value]
  }
  constraint_set_max_transition {*}$args
}
source [file join [file dirname [info script]] flat_read.tcl]

# Registers on both sides of the boundary must share one mean arrival, so
# the top's registers at a partition and the partition's own may differ by
# no more than this (ps)
set tolerance [setting FLAT_CLOCK_TOLERANCE 30.0]

# Early and late arrival of the core clock's rising edge at a pin
proc arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no core_clk arrival at [get_full_name $pin] in $scene"
    return {}
  }
  return [list $early $late]
}

# Least, mean and greatest of the midway arrival over a set of clock pins
proc arrival_spread {scene pins} {
  set values {}
  foreach pin $pins {
    set times [arrival $scene $pin]
    if {[llength $times]} {
      lappend values [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] [llength $values]]
}

# Clock pin of the register that owns a data pin, or nothing
proc owner_clock_pin {data_pin} {
  set name "[get_full_name [get_cells -of_objects $data_pin]]/CLK"
  if {[dict exists $::register_clock_pins $name]} {
    return [dict get $::register_clock_pins $name]
  }
  return {}
}

# Pins of a clock's network: from its source through buffers and clock
# gates down to the register clock pins
proc clock_network {clock} {
  set frontier [get_property $clock sources]
  set found [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier -trace_arcs all] {
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      dict set found $name $pin
      if {[string match */GCLK $name]} {
        lappend next $pin
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# Arrivals and the clock slew limit in each mode that the session reads.
# Clock gates are held open in shift mode and the tree is the same, so the
# arrivals of both modes compare the same registers, which are collected in
# the first mode read.
set table $reports/clock_arrival.rpt
set out [open $table w]
puts $out [format "%-8s %-8s %9s %9s %9s %9s %9s %9s %9s" scene partition pin tree_min tree_mean tree_max \
  boundary top error]
foreach mode $modes {
  set scenes [read_mode $mode]
  if {![info exists register_clock_pins]} {
    # Register clock pins of the core clock's rising edge, by name; clock gates
    # and SRAMs are no registers of the tree
    set register_clock_pins [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} continue
      dict set register_clock_pins [get_full_name $pin] $pin
    }
    note "[dict size $register_clock_pins] register clock pins on core_clk"

    # Collect, for each partition, the clock pins of its own registers, of its
    # boundary registers, and of the top's registers that launch into it or
    # capture from it; link ports are followed apart
    foreach part $partitions {
      set inputs [get_pins -filter "direction == input && name != core_clk" $part/*]
      set outputs [get_pins -filter "direction == output" $part/*]
      set own($part) {}
      dict for {name pin} $register_clock_pins {
        if {[string match $part/* $name]} {
          lappend own($part) $pin
        }
      }
      set inner [dict create]
      set outer [dict create]
      set link_registers 0
      foreach pin [get_fanout -from $inputs -endpoints_only] {
        set clock_pin [owner_clock_pin $pin]
        if {$clock_pin ne "" && [string match $part/* [get_full_name $clock_pin]]} {
          dict set inner [get_full_name $clock_pin] $clock_pin
        }
      }
      foreach pin [get_fanin -to $inputs -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_clock_pins $name] && ![string match u_part* $name]} {
          dict set outer $name $pin
        }
      }
      foreach pin [get_fanin -to $outputs -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_clock_pins $name] && [string match $part/* $name]} {
          dict set inner $name $pin
        }
      }
      foreach pin [get_fanout -from $outputs -endpoints_only] {
        set clock_pin [owner_clock_pin $pin]
        if {$clock_pin ne "" && ![string match u_part* [get_full_name $clock_pin]]} {
          dict set outer [get_full_name $clock_pin] $clock_pin
        }
      }

      # Count clocked cells on the link paths, which should meet only the top's
      # port buffers between the partition and the ports
      set links [get_pins -quiet $part/vl*]
      foreach pin [concat [get_fanin -to $links -startpoints_only] [get_fanout -from $links -endpoints_only]] {
        set name [get_full_name $pin]
        if {![string match u_part* $name] && ([dict exists $register_clock_pins $name] || [owner_clock_pin $pin] ne "")} {
          incr link_registers
        }
      }
      set inner_pins($part) [dict values $inner]
      set outer_pins($part) [dict values $outer]
      note "$part: [llength $own($part)] registers, [llength $inner_pins($part)] at its boundary,\
        [llength $outer_pins($part)] top registers facing it, $link_registers clocked cells on its link paths"
      if {![llength $inner_pins($part)] || ![llength $outer_pins($part)]} {
        fail "$part: no boundary registers found on one side"
      }
    }
  }

  # Compare the arrivals at each corner
  foreach scene $scenes {
    note "$scene: arrivals in ps (pin, partition tree from its pin, boundary registers, top registers facing them)"
    set worst_error {}
    foreach part $partitions {
      set times [arrival $scene [get_pins $part/core_clk]]
      set tree [arrival_spread $scene $own($part)]
      set inner [arrival_spread $scene $inner_pins($part)]
      set outer [arrival_spread $scene $outer_pins($part)]
      if {![llength $times] || ![llength $tree] || ![llength $inner] || ![llength $outer]} {
        fail "$scene $part: arrivals missing"
        continue
      }
      set pin [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      set insertion [expr {[lindex $inner 1] - $pin}]
      set offset [expr {[lindex $outer 1] - $pin}]
      set error [expr {[lindex $outer 1] - [lindex $inner 1]}]
      note [format "%-8s %-8s pin %7.1f  tree %6.1f to %6.1f mean %6.1f  boundary %7.1f  top %7.1f (min %7.1f max %7.1f)" \
        $scene $part $pin [expr {[lindex $tree 0] - $pin}] [expr {[lindex $tree 2] - $pin}] [expr {[lindex $tree 1] - $pin}] \
        [lindex $inner 1] [lindex $outer 1] [lindex $outer 0] [lindex $outer 2]]
      note [format "%-8s %-8s pin early by %6.1f against an insertion delay of %6.1f: error %6.1f (tolerance %.1f)" \
        $scene $part $offset $insertion $error $tolerance]
      puts $out [format "%-8s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $scene $part $pin \
        [expr {[lindex $tree 0] - $pin}] [expr {[lindex $tree 1] - $pin}] [expr {[lindex $tree 2] - $pin}] \
        [lindex $inner 1] [lindex $outer 1] $error]
      if {$worst_error eq "" || abs($error) > abs([lindex $worst_error 0])} {
        set worst_error [list $error $part]
      }
      if {abs($error) > $tolerance} {
        fail "$scene $part: top registers at [format %.1f [lindex $outer 1]] ps against the partition's boundary registers\
          at [format %.1f [lindex $inner 1]] ps, [format %.1f $error] ps apart"
      }
    }
    if {$worst_error ne ""} {
      note [format "%s: largest error %.1f ps at %s against a tolerance of %.1f ps" $scene {*}$worst_error $tolerance]
    }
  }

  # Hold every clock-tree pin to the clock slew limit of the mode, if the
  # constraints set one
  set limit {}
  foreach entry $clock_slew_limits {
    if {[lindex $entry 0] eq $mode && ($limit eq "" || [lindex $entry 1] < $limit)} {
      set limit [lindex $entry 1]
    }
  }
  if {$limit eq ""} {
    note "$mode: the constraints set no slew limit on clock paths, so clock slew is neither measured nor checked"
    continue
  }
  set pins {}
  foreach clock [all_clocks] {
    lappend pins {*}[clock_network $clock]
  }
  note "$mode: [llength $pins] clock network pins against a slew limit of $limit ps"
  foreach scene $scenes {
    set worst 0.0
    set worst_pin {}
    set over 0
    foreach pin $pins {
      with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
      set values [regexp -all -inline {[-0-9.]+:[-0-9.]+} $text]
      if {![llength $values]} {
        fail "$scene: no slew at [get_full_name $pin]"
        continue
      }
      set slew [tcl::mathfunc::max {*}[split [join $values :] :]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
      }
    }
    note [format "%s: worst clock slew %.1f ps at %s against %s ps, %d pins over" $scene $worst $worst_pin $limit $over]
    if {$over} {
      fail "$scene: $over clock pins over the $limit ps slew limit, worst [format %.1f $worst] ps at $worst_pin"
    }
  }
}

close $out
note "table in $table"
finish
