# Output chains of the top and the cells that can take their cells' places

# Faster cells of the same width: for a delay cell the buffer of its width,
# then the faster flavors of either
proc faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return {}
  }
  set bases [list $base]
  foreach {buffer delay} {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67} {
    if {$base eq $delay} {
      set bases [list $buffer $base]
    }
  }
  set found {}
  foreach other $bases {
    foreach other_flavor {SL L R} {
      set name ${other}_ASAP7_75t_$other_flavor
      if {$name ne $master && [llength [get_lib_cells -quiet */$name]]} {
        lappend found $name
      }
    }
  }
  return $found
}

# The buffers and delay cells that drive an output alone, from the port back
# to the first cell whose output net has another load
proc output_chain {port} {
  set chain {}
  set net [get_nets -of_objects $port]
  # The port's own net has no other load; each net behind it has one
  set others 0
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] != $others} {
      break
    }
    set others 1
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $inst ref_name]
    if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+[a-z0-9]*)_ASAP7_75t_} $master]} {
      break
    }
    lappend chain $inst
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  return $chain
}

# Slower cells of the same width: the slower flavors of the cell, and for a
# buffer the delay cell of its width in each flavor
proc slower {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return {}
  }
  set order {SL L R}
  set found {}
  foreach other_flavor [lrange $order [expr {[lsearch $order $flavor] + 1}] end] {
    set name ${base}_ASAP7_75t_$other_flavor
    if {[llength [get_lib_cells -quiet */$name]]} {
      lappend found $name
    }
  }
  foreach {buffer delay} {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67} {
    if {$base eq $buffer} {
      foreach other_flavor $order {
        set name ${delay}_ASAP7_75t_$other_flavor
        if {[llength [get_lib_cells -quiet */$name]]} {
          lappend found $name
        }
      }
    }
  }
  return $found
}
