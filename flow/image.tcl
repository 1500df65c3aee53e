# Pictures of a layout

source [file join [file dirname [info script]] $::env(FLOW_LEVEL).tcl]
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set width 800
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# A layout wider than about 500 um draws its cells under a pixel, so such a
# picture can show the placement density in their place
set heat_map {}
if {[info exists ::env(IMAGE_HEAT_MAP)]} {
  set heat_map [list -display_option [list "Heat Maps/$::env(IMAGE_HEAT_MAP)" true]]
}

# Draw the cells, macros and wiring without the supply grid and fill, or
# else route the placed layout globally with the flow's layers and draw the
# congestion of each gcell
if {![info exists ::env(IMAGE_CONGESTION)]} {
  save_image -width $width {*}$heat_map \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE_PNG)
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  save_image -width $width \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
}
