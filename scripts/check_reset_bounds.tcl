# Reset port bounds into each clock

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc note {text} {
  puts "resets: $text"
  flush stdout
}
proc fail {text} {
  incr ::failures
  note "FAIL $text"
}
proc finish {} {
  if {$::failures} {
    note "$::failures failures"
    exit 1
  }
  note "PASS"
  exit 0
}

# Inputs
set netlists [setting RESET_NETLISTS {}]
set top [setting RESET_TOP vsch_top]
set sdc [setting RESET_SDC constraints/vsch_top.sdc]
set libs [concat [setting FLOW_SLOW_LIBS {}] [setting RESET_BLOCK_LIBS {}]]
set ports [setting RESET_PORTS {core_rst_n fab_rst_n}]
set mode [setting RESET_MODE func]
if {![llength $netlists] || ![llength $libs]} {
  fail "no netlist or no libraries given (RESET_NETLISTS, FLOW_SLOW_LIBS)"
  finish
}
foreach file [concat $netlists $sdc $libs] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$failures} {
  finish
}

# Read the design
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
note "$top linked from [join $netlists {, }], constraints $sdc"

# Bound of a path delay as the timer reports it, in ps
proc reported_bound {port pin} {
  with_output_to_variable text [list report_checks -from [get_ports $port] -to [get_pins $pin] -digits 2]
  if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\s*$} $text -> bound]} {
    return {}
  }
  return $bound
}

# Read one mode's constraints; each mode takes a session of its own, since
# a second reading would add its exceptions to the first's
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc in mode $mode: $message"
  finish
}
foreach port $ports {
  if {[get_ports -quiet $port] eq ""} {
    fail "$mode: no port $port"
    continue
  }

  # Every end that the port reaches, grouped by the clock that captures it
  set reached [dict create]
  set unclocked {}
  foreach path [find_timing_paths -from [get_ports $port] -unconstrained -group_path_count 100000 \
    -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set clock [get_property $path endpoint_clock]
    if {$clock eq "NULL" || $clock eq ""} {
      lappend unclocked $end
      continue
    }
    if {![$path is_path_delay]} {
      set kind [expr {[$path is_unconstrained] ? "no bound" : "a clock check, not a max delay"}]
      fail "$mode: $port reaches $end on [get_name $clock] with $kind"
      continue
    }
    set bound [expr {([$path data_required_time] + [$path margin]) * 1e12}]
    dict lappend reached [get_name $clock] [list $end $bound]
  }
  if {[llength $unclocked]} {
    note "$mode: $port stops at [llength $unclocked] pins that no clock captures (case analysis), first [lindex $unclocked 0]"
  }
  if {![dict size $reached]} {
    fail "$mode: $port reaches no clocked register"
    continue
  }

  # Each bound must be the capturing clock's period in this mode
  dict for {clock ends} $reached {
    set period [get_property [get_clocks $clock] period]
    set shown [lsearch -glob -index 0 $ends *sync*]
    lassign [lindex $ends [expr {max($shown, 0)}]] first first_bound
    set reported [reported_bound $port $first]
    if {$reported eq ""} {
      fail "$mode: no max_delay line in the report of $port to $first"
      continue
    }
    if {abs($reported - $first_bound) > 0.5} {
      fail "$mode: $port to $first reported [format %.1f $reported] ps, the path end gives [format %.1f $first_bound] ps"
    }
    set wrong {}
    foreach end $ends {
      if {abs([lindex $end 1] - $period) > 0.5} {
        lappend wrong $end
      }
    }
    note [format "%-6s %-11s -> %-9s period %7.1f ps  bound %7.1f ps  %4d ends, first %s" $mode $port $clock $period \
      $reported [llength $ends] $first]
    if {[llength $wrong]} {
      lassign [lindex $wrong 0] end bound
      fail [format "%s: %s into %s bounded by %.1f ps at %s, not the period %.1f ps (%d of %d ends)" $mode $port \
        $clock $bound $end $period [llength $wrong] [llength $ends]]
    }
  }
}
finish
