# Partition outline, macros and pins

# Sum cell and macro area, counting each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: cells [format %.1f $cell_area] um2 with scan, macros [format %.1f $macro_area] um2"

# Size the core at the target utilization
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_TRACKS_TCL)

# Core edges
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Find the key and context SRAM of each vault
set sram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $key_master $context_master]} continue
  set side [expr {[string match $west_vault_pattern [$inst getName]] ? "west" : "east"}]
  set kind [expr {$master eq $key_master ? "key" : "context"}]
  if {[dict exists $sram $side $kind]} {
    error "macros: two $kind SRAMs on the $side side ([dict get $sram $side $kind], [$inst getName])"
  }
  dict set sram $side $kind [$inst getName]
}
foreach side {west east} {
  foreach kind {key context} {
    if {![dict exists $sram $side $kind]} {
      error "macros: no $kind SRAM on the $side side"
    }
  }
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# Key SRAMs stand at the outer edges and context SRAMs face them across the
# node-logic channel. Pins are on the macro's west edge in R0, so the east
# key and the west context SRAM are R0, and the other two are mirrored.
lassign [macro_size [dict get $sram east key]] key_width key_height
lassign [macro_size [dict get $sram east context]] context_width context_height
set east_key_x [expr {$core_right - $key_width}]
set east_context_x [expr {$east_key_x - $node_channel - $context_width}]
set west_key_x $core_left
set west_context_x [expr {$core_left + $key_width + $node_channel}]
set needed [expr {2 * ($key_width + $node_channel + $context_width)}]
if {$core_right - $core_left < $needed} {
  error "macros: the core is [expr {$core_right - $core_left}] um wide and the SRAM columns need $needed um"
}
set key_y [expr {$core_top - $key_height}]
set context_y [expr {$core_top - $context_height}]
place_macro -macro_name [dict get $sram east key] -location [list $east_key_x $key_y] -orientation R0
place_macro -macro_name [dict get $sram east context] -location [list $east_context_x $context_y] -orientation MY
place_macro -macro_name [dict get $sram west key] -location [list $west_key_x $key_y] -orientation MY
place_macro -macro_name [dict get $sram west context] -location [list $west_context_x $context_y] -orientation R0
foreach side {west east} {
  foreach kind {key context} {
    set inst [$block findInst [dict get $sram $side $kind]]
    $inst setPlacementStatus FIRM
    puts "macros: $side $kind [$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
}

# Pins by edge, in data-flow order
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
foreach region $pin_regions {
  lassign $region edge from to patterns
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  set names [lsort -dictionary $names]
  set begin [format %.3f [expr {$from * $die_width}]]
  set end [format %.3f [expr {$to * $die_width}]]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  puts "pins: [llength $names] on $edge $begin-$end"
}
place_pins -hor_layers M4 -ver_layers $north_layer -min_distance 2 -min_distance_in_tracks
