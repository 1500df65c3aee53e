# Scan chain stitching

set from_stage 5_place
source [file join [file dirname [info script]] read.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC_TCL)
set_dont_use $::env(FLOW_DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]

# Set the chain limits
set max_chain_length 700
set max_chain_spread 0.10

# Look up drivers, sinks and outputs
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x\d+_ASAP7} $master_name]
}

proc is_lockup {master_name} {
  return [regexp {^D[HL]Lx\d+_ASAP7} $master_name]
}

# Trace a clock pin back to its port through buffers, inverters and clock
# gates, and return the port and the number of inversions
proc clock_source {net} {
  global clock_sources
  set start [$net getName]
  if {[info exists clock_sources($start)]} {
    return $clock_sources($start)
  }
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_sources($start) [list [$bterm getName] $inversions]
        return $clock_sources($start)
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [input_net $inst CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[string match INV* $master]} {
      set net [input_net $inst A]
      incr inversions
    } else {
      error "scan: clock net [$net getName] is driven by $master, which the stitch cannot trace"
    }
    if {$net eq "NULL"} {
      error "scan: clock input of [$inst getName] is unconnected"
    }
  }
}

# Name a flop's domain by its clock port and active edge
proc flop_domain {inst} {
  set net [input_net $inst CLK]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  lassign [clock_source $net] port inversions
  set falling [string match SDFL* [[$inst getMaster] getName]]
  if {($falling + $inversions) % 2} {
    return "$port fall"
  }
  return "$port rise"
}

# Collect the scan flops with their places and domains
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  lappend flops [list $inst $x $y [flop_domain $inst]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan: no scan flops"
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "scan: $flop_count flops in [llength $domains] domains: [join $domains {, }]"

# Mark synchronizer first stages by name, and by a data input taken straight
# from a flop of another domain
set sync_pattern {*_sync.meta*}
array set domain_of {}
foreach flop $flops {
  set domain_of([[lindex $flop 0] getName]) [lindex $flop 3]
}
array set sync_first {}
foreach flop $flops {
  lassign $flop inst x y domain
  set name [$inst getName]
  if {[string match $sync_pattern $name]} {
    set sync_first($name) 1
    continue
  }
  set net [input_net $inst D]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $source A]
      continue
    }
    if {[is_scan_flop $master] && $domain_of([$source getName]) ne $domain} {
      set sync_first($name) 1
    }
    break
  }
}
puts "scan: [array size sync_first] synchronizer first stages"

# Find the chain ports that the level owns. A scan_in whose net already
# reaches a hardened block belongs to that block's chain.
proc port_index {name} {
  if {![regexp {\[(\d+)\]$} $name -> index]} {
    return 0
  }
  return $index
}

proc reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      return 1
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set output [output_iterm [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_block [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

set own_ports {}
set block_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set index [port_index $name]
  set out_name [regsub {^scan_in} $name scan_out]
  if {[$block findBTerm $out_name] eq "NULL"} {
    error "scan: $name has no matching $out_name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [reaches_block $net]} {
    lappend block_ports [list $index $name $out_name]
  } else {
    lappend own_ports [list $index $name $out_name]
  }
}
set chain_count [llength $own_ports]
set needed [expr {($flop_count + $max_chain_length - 1) / $max_chain_length}]
puts "scan: $chain_count own chain ports, $needed needed for $max_chain_length flops a chain"
if {$chain_count < $needed} {
  error "scan: $flop_count flops need $needed chains of at most $max_chain_length, but the level has $chain_count own scan_in ports"
}

# Order the ports along their edge, so that chain k lies in the k-th strip
proc port_position {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "scan: port $name is not placed"
}
set own_ports [lsort -command {apply {{a b} {
  lassign [port_position [lindex $a 1]] xa ya
  lassign [port_position [lindex $b 1]] xb yb
  if {$xa != $xb} { return [expr {$xa < $xb ? -1 : 1}] }
  if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
  return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $own_ports]

# Serpentine a set of flops by rows: up the west half, down the east half,
# so that both ends of the chain lie at the bottom of its strip
proc serpentine {flops ascending} {
  set rows {}
  foreach y [lsort -integer -unique [lmap flop $flops {lindex $flop 2}]] {
    lappend rows $y
  }
  if {!$ascending} {
    set rows [lreverse $rows]
  }
  set order {}
  set east 0
  foreach y $rows {
    set row [lsort -integer -index 1 [lmap flop $flops {
      if {[lindex $flop 2] != $y} continue
      set flop
    }]]
    if {$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc loop_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  return [concat [serpentine [lrange $flops 0 $half-1] 1] [serpentine [lrange $flops $half end] 0]]
}

# Rank the falling-edge flops of a clock ahead of its rising ones, so that
# no bit is lost where the two edges meet
proc domain_rank {a b} {
  lassign $a clock_a edge_a
  lassign $b clock_b edge_b
  if {$clock_a ne $clock_b} {
    return [string compare $clock_a $clock_b]
  }
  return [string compare $edge_a $edge_b]
}

# Group flops by the net on their clock pin and, on an ungated net, by the
# hardened block column that they stand over, west to east. The top's tree
# gives each gate and each column a subtree of its own, and a chain that
# hops between subtrees takes hold cells on most hops in shift mode (about
# 7,500 at the top in run top-07).
if {![info exists scan_order_by_clock]} {
  set scan_order_by_clock 0
}
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend column_edges [[$inst getBBox] xMax]
  }
}
set column_edges [lsort -integer $column_edges]

proc clock_groups {flops} {
  global column_edges
  array set groups {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set net [input_net $inst CLK]
    set key [$net getName]
    if {[llength [$net getBTerms]]} {
      set column 0
      foreach edge $column_edges {
        if {[lindex $flop 1] < $edge} break
        incr column
      }
      append key " $column"
    }
    lappend groups($key) $flop
  }
  set ranked {}
  foreach key [array names groups] {
    set xs [lmap flop $groups($key) {lindex $flop 1}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $key]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {set groups([lindex $entry 1])}]
}

# Cut the flops into strips of equal count from west to east
set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$base_length + ($k < $longer)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Loop through each domain of the strip in turn, and inside a domain
  # through each clock group where the level groups them
  set order {}
  foreach domain [lsort -command domain_rank [lsort -unique [lmap flop $strip {lindex $flop 3}]]] {
    set members [lmap flop $strip {
      if {[lindex $flop 3] ne $domain} continue
      set flop
    }]
    if {!$scan_order_by_clock} {
      lappend order {*}[loop_order $members]
      continue
    }
    foreach group [clock_groups $members] {
      lappend order {*}[loop_order $group]
    }
  }

  # Move a synchronizer first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  set tail $last
  while {$tail >= 0 && [info exists sync_first([[lindex $order $tail 0] getName])]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "scan: chain $k holds only synchronizer first stages"
  }
  if {$tail < $last} {
    if {[lindex $order $tail 3] ne [lindex $order $last 3]} {
      error "scan: chain $k would end on a synchronizer first stage"
    }
    set keep [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] [list $keep]]
  }
  lappend chains $order
}

# Place the cells that the stitch adds
proc vt_suffix {master_name} {
  regexp {_ASAP7_75t_(\w+)$} $master_name -> vt
  return $vt
}

proc place_near {inst target} {
  set box [$target getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Remove repair buffers and tie cells that drove only the old scan inputs
proc sweep_net {net} {
  while {$net ne "NULL" && [llength [net_sinks $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|TIE)} $master]} {
      set next [input_net $inst A]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $next
    } else {
      return
    }
  }
}

# Stitch each chain from its scan_in to its scan_out
set lockups 0
set swept {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $own_ports $k] index in_name out_name
  set order [lindex $chains $k]
  set in_bterm [$block findBTerm $in_name]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $in_bterm connect $previous
  }
  set previous_flop NULL
  set previous_domain [lindex $order 0 3]
  set crossings 0
  lassign [port_position $in_name] last_x last_y
  set wire 0
  foreach flop $order {
    lassign $flop inst x y domain
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y

    # Pass a change of clock through a latch clocked by the launching flop
    if {$domain ne $previous_domain} {
      set launch_edge [lindex $previous_domain 1]
      set vt [vt_suffix [[$previous_flop getMaster] getName]]
      if {$launch_edge eq "rise"} {
        set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
      } else {
        set latch_master [$db findMaster DHLx1_ASAP7_75t_$vt]
      }
      if {$latch_master eq "NULL"} {
        error "scan: no lockup latch of Vt $vt"
      }
      set latch_name scan_lockup_${index}_$crossings
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set latch_net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [input_net $previous_flop CLK]
      [$latch findITerm Q] connect $latch_net
      place_near $latch $previous_flop
      set previous $latch_net
      set previous_domain $domain
      incr crossings
      incr lockups
    }

    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$old ne "NULL"} {
      lappend swept [$old getName]
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_flop $inst
  }

  # Drive scan_out from a buffer of its own in place of the RTL's tie
  set out_bterm [$block findBTerm $out_name]
  set tie_net [$out_bterm getNet]
  if {$tie_net ne "NULL"} {
    set driver [net_driver $tie_net]
    if {$driver ne "NULL" && ![regexp {^(BUF|HB|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
      error "scan: $out_name is driven by [[$driver getInst] getName], not by a tie"
    }
    $out_bterm disconnect
    if {[$tie_net getName] eq $out_name} {
      $tie_net rename ${out_name}_tie
    }
    sweep_net $tie_net
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_bterm connect $out_net
  set vt [vt_suffix [[$previous_flop getMaster] getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_near $buffer $previous_flop
  lassign [port_position $out_name] out_x out_y
  set wire [expr {$wire + abs($out_x - $last_x) + abs($out_y - $last_y)}]
  set chain_wire($index) [expr {$wire / double([$block getDefUnits])}]
}
foreach name [lsort -unique $swept] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep_net $net
  }
}
puts "scan: $chain_count chains stitched with $lockups lockup latches"

# Trace a chain back from its scan_out, counting flops, inversions and
# clock changes
proc trace_chain {out_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $out_name] getNet]
  set length 0
  set inversions 0
  set crossings 0
  set first ""
  set last ""
  set domain ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $length [expr {$inversions % 2}] $crossings $first $last]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: $out_name is broken at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $length [expr {$inversions % 2}] $crossings $first $last]
    } elseif {[is_scan_flop $master]} {
      incr length
      incr inversions
      if {$last eq ""} {
        set last [$inst getName]
      }
      set first [$inst getName]
      set flop_domain [flop_domain $inst]
      if {$domain ne "" && [lindex $flop_domain 0] ne [lindex $domain 0]} {
        error "scan: $out_name changes clock at [$inst getName] without a lockup latch"
      }
      set domain $flop_domain
      set net [input_net $inst SI]
    } elseif {[is_lockup $master]} {
      incr crossings
      set domain ""
      set net [input_net $inst D]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [input_net $inst A]
    } else {
      error "scan: $out_name passes through $master at [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "scan: $out_name is open at [$inst getName]"
    }
  }
}

# Rebuild the scan enable tree. Repair strings long buffer chains on a net of
# this size (31 levels at the top), so the sinks are clustered by place instead
# and a buffer drives each cluster, level by level up to the port.
set tree_fanout 24
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tree_sinks {}
set tree_nets [list [list $scan_enable_net 0]]
set old_buffers 0
while {[llength $tree_nets]} {
  set next {}
  foreach entry $tree_nets {
    lassign $entry net inverted
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend next [list [[output_iterm $inst] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        $iterm disconnect
        odb::dbInst_destroy $inst
        incr old_buffers
      } elseif {$inverted} {
        error "scan: [$inst getName] takes scan_en inverted"
      } else {
        set box [$iterm getBBox]
        lappend tree_sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        $iterm disconnect
      }
    }
    if {$net ne $scan_enable_net} {
      odb::dbNet_destroy $net
    }
  }
  set tree_nets $next
}

# Split a set of pins in halves across its longer side until each part fits
proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [clusters [lrange $items 0 $half-1] $size] [clusters [lrange $items $half end] $size]]
}

set tree_level 0
set tree_buffers 0
set items $tree_sinks
while {[llength $items] > $tree_fanout} {
  set drivers {}
  foreach group [clusters $items $tree_fanout] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]] / [llength $group])}]
    set name scan_en_buffer_${tree_level}_$tree_buffers
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr tree_buffers
  }
  set items $drivers
  incr tree_level
}
foreach item $items {
  [lindex $item 0] connect $scan_enable_net
}
puts "scan: scan_en tree rebuilt with $tree_buffers buffers in $tree_level levels for [llength $tree_sinks] pins, $old_buffers buffers removed"

# Mend the new scan wires, then legalize the added cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check the stitched chains against the plan
set lengths {}
set rows {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $own_ports $k] index in_name out_name
  lassign [trace_chain $out_name] source length inverting crossings first last
  if {$source ne $in_name} {
    error "scan: $out_name traces back to $source, not to $in_name"
  }
  if {$length != [llength [lindex $chains $k]]} {
    error "scan: $out_name holds $length flops, planned [llength [lindex $chains $k]]"
  }
  if {[info exists sync_first($last)]} {
    error "scan: $out_name ends on synchronizer first stage $last"
  }
  lappend lengths $length
  lappend rows [list $index $in_name $out_name $length $inverting $crossings [format %.0f $chain_wire($index)] $first $last]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]

# Balance the level's chains with those of its hardened blocks
set block_lengths $lengths
if {[info exists ::env(FLOW_BLOCK_SCAN_REPORTS)]} {
  foreach path $::env(FLOW_BLOCK_SCAN_REPORTS) {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^length (\d+) to (\d+)} $text -> low high]} {
      error "scan: no chain lengths in $path"
    }
    lappend block_lengths $low $high
  }
}
set block_shortest [tcl::mathfunc::min {*}$block_lengths]
set block_longest [tcl::mathfunc::max {*}$block_lengths]
set block_spread [expr {double($block_longest - $block_shortest) / $block_longest}]

# Report the chains that pass through hardened blocks
foreach port $block_ports {
  lassign $port index in_name out_name
  lassign [trace_chain $out_name] source length inverting crossings first last
  lappend rows [list $index $in_name $out_name block $inverting $crossings - [lindex [split $source /] 0] [lindex [split $source /] 1]]
}

# Measure the scan enable tree
set sinks 0
set buffers 0
set widest 0
set depth 0
set tree_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $tree_nets]} {
  set next {}
  foreach net $tree_nets {
    set fanout [llength [net_sinks $net]]
    set widest [expr {max($widest, $fanout)}]
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[output_iterm $inst] getNet]
      } else {
        incr sinks
      }
    }
  }
  if {[llength $next]} {
    incr depth
  }
  set tree_nets $next
}

# Write the chain report
set report [open $results/scan_chains.rpt w]
puts $report "level $level"
puts $report "flops $flop_count"
puts $report "chains $chain_count"
puts $report "length [format {%d to %d, spread %.1f%%} $shortest $longest [expr {100.0 * $spread}]]"
puts $report "with blocks [format {%d to %d, spread %.1f%%} $block_shortest $block_longest [expr {100.0 * $block_spread}]]"
puts $report "lockups $lockups"
puts $report "scan_en sinks $sinks buffers $buffers levels $depth largest fanout $widest"
puts $report ""
puts $report [format {%-6s %-14s %-14s %-7s %-9s %-9s %-8s %s} chain scan_in scan_out length inverting crossings wire_um {first last}]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row index in_name out_name length inverting crossings wire first last
  puts $report [format {%-6s %-14s %-14s %-7s %-9s %-9s %-8s %s %s} $index $in_name $out_name $length $inverting $crossings $wire $first $last]
}
close $report

# Write the full order, scan_in end first
set order_file [open $results/scan_chains.order w]
for {set k 0} {$k < $chain_count} {incr k} {
  set index [lindex $own_ports $k 0]
  set position 0
  foreach flop [lindex $chains $k] {
    puts $order_file "$index $position [[lindex $flop 0] getName] [join [lindex $flop 3] :]"
    incr position
  }
}
close $order_file

puts "scan: chain length $shortest to $longest, spread [format %.1f [expr {100.0 * $spread}]]%, [format %.1f [expr {100.0 * $block_spread}]]% with the blocks"
puts "scan: scan_en tree of $buffers buffers, $depth levels, largest fanout $widest, $sinks sinks"
if {$longest > $max_chain_length} {
  error "scan: a chain holds $longest flops, over $max_chain_length"
}
if {$block_spread > $max_chain_spread} {
  error "scan: chain lengths $block_shortest to $block_longest spread by more than [expr {100 * $max_chain_spread}]%"
}

write_db $results/5_stitch.odb
write_def $results/5_stitch.def
write_verilog $results/5_stitch.v
