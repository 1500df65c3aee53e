# Floorplan

set from_stage synthesis
source [file join [file dirname [info script]] read.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC_TCL)
set block [ord::get_db_block]

# Outline, macros and pins
source [file join [file dirname [info script]] floorplan_$level.tcl]

# Cut rows around macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Limit routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
