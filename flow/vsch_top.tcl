# Top settings

# Floorplan: the south strip, the partition row and the north band
set partition_master vsch_part
set partition_count 8
set partition_channel 6.048
set strip_rows 24
set band_rows 176
# The west end keeps 8.1 um free beside partition 0 for the scan lines that
# rise from the strip to their pins; with 2.16 um the router stopped at 24
# shorts there (run top-10)
set end_margin 8.1
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set macro_halo 1.08
# rows in the channels are too short for taps, so they are dropped
set row_min_width 14.0
# Cell area over row area of each region at synthesis. Scan flops and
# placement repair added a quarter in the first fenced run, and the tree and
# hold repair come on top.
set region_max_utilization 0.65

# Pins: lookup ports above their partition, links below, the rest on the west edge.
# A port's lookup pins take the middle half of its partition's width, over
# the partition's steering pins, where its ingress is placed; spread over
# the whole width they ended up to 90 um from the ingress, and their wires
# crowded the band above partition 1 in run top-06.
set lookup_pin_span {0.25 0.75}
set north_layer M5
set south_layer M5
set west_layers {M4 M6}
set west_patterns {core_clk fab_clk core_rst_n fab_rst_n ahb_* scan_* test_mode}
set port_buffer BUFx2_ASAP7_75t_L

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 6.0
set m9_width 1.6
set m9_pitch 6.0
# via arrays at the default pitch break the V6 and V8 spacing rules
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Placement. The band regions are near 55% full after repair, and the
# strip keeps its fence for the link and scan buffers after placement.
set place_density 0.65

# Repair setup at placement, because the band's lane and ready paths span a
# stop pitch and the placer alone leaves them about 250 ps short
set place_repair_setup 1
set kept_regions {link}

# Clock tree. The trunk and the halving tree have a strong buffer every
# 150 um on M6 and M7, and the tree builder completes each column below its
# leaf. SLVT serves the few trunk buffers, where the slow corner's stage delay
# counts most.
set clock_tree_buffer BUFx24_ASAP7_75t_SL
set clock_segment 150.0
set clock_trunk_layers M6-M7
# The trunk keeps the layers' minimum width. At five times that width (run
# top-14) the router narrowed part of each stage to the minimum, OpenRCX
# gave the wider wire no lower resistance, a stage still took 60 to 65 ps
# at SS, and the routed top missed setup by 79.4 ps on OpenRCX's extraction
# (18.6 ps at the minimum width).
set clock_trunk_width {M6 0.032 M7 0.032}
set clock_trunk_spacing {M6 0 M7 0}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 70
# The builder would give every net above the registers double spacing here,
# where the band's M6 has no tracks to spare.
set clock_ndr none
set pin_delay_buffer BUFx4_ASAP7_75t_L
set leaf_delay_buffer BUFx12_ASAP7_75t_L
set leaf_step_estimate 30.0

# Keep the trunk and the halving tree on their layers at every stage after
# the tree. The database keeps no layer range for a net, so the nets driven
# by the tree's fixed buffers get it again each time a stage reads it.
if {[llength [info commands set_net_routing]] && ![catch {ord::get_db_block} trunk_block] && $trunk_block ne "NULL"} {
  set trunk_nets {}
  foreach inst [$trunk_block getInsts] {
    if {[$inst isDoNotTouch] && [string match clock_* [$inst getName]]} {
      lappend trunk_nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $trunk_nets]} {
    set_net_routing -layers $clock_trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]
  }
}

# Timing repair. Hold repair alone may use the kit's delay cells, which
# give about 75 ps at SS for the area of a BUFx4 (30 ps). Every input port
# needs about a tenth of the clock latency in hold delay, because its
# budget counts from a reference register whose early arrival has no
# common path with the capturing register's late one (run top-08).
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Scan: order each chain by clock group, so that most hops stay on one subtree
set scan_order_by_clock 1

# Global route: capacity taken off each layer
set layer_adjustments {}

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
