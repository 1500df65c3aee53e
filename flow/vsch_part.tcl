# Partition settings

# Floorplan
set target_utilization 0.62
# core height from the top's strip: 138 um less the north band and the south strip
set core_rows 396
set core_margin 1.08
set site_width 0.054
set row_height 0.27

# Macros
set key_master fakeram_256x128
set context_master fakeram_256x64
set west_vault_pattern {u_vault_w.*}
set node_channel 15.0
set macro_halo 2.16
set row_min_width 0.0

# Pins, as fractions of the edge
set north_layer M5
set south_layer M5
set pin_regions {
  {top 0.30 0.70 {core_clk core_rst_n part_id* prq_valid prq_ready* prq_data*}}
  {top 0.70 0.95 {prs_valid prs_data* prs_credit*}}
  {top 0.05 0.30 {rb_valid rb_write rb_addr* rb_wdata* rb_rvalid rb_rdata*}}
  {bottom 0.02 0.46 {vl0_*}}
  {bottom 0.54 0.98 {vl1_*}}
  {bottom 0.46 0.54 {scan_en test_mode scan_in* scan_out*}}
}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m3_width 0.090
set m3_pitch 10.8
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
# seven strap pairs land inside the SRAM's 0.048 to 16.672 um pin span
set sram_strap_pitch 2.7
set sram_strap_offset 0.1

# Placement
set place_density 0.70

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 70

# Timing repair. Hold is repaired 15 ps past its limit: sign-off read the
# first routed partition's hold 6 ps below the flow's own extraction, and
# flat timing at the top reads hold inside a block 4 to 6 ps worse again.
set hold_margin 15

# Global route: capacity taken off each layer
set layer_adjustments {}

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
