# Rize-VSCH partition constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  error "SIGNOFF_MODE is not set: give func or shift"
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE $mode is neither func nor shift"
}

# Core clock
if {$mode eq "func"} {
  set core_period 952
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Hold the test controls
if {$mode eq "func"} {
  # Functional mode: scan multiplexers on their data inputs, clock gates free
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: scan multiplexers on scan_in, clock gates held open by their test pin
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load the ports. The timing views for the top leave the driver
# out, since it would count into every arc of the view.
if {![info exists ::env(FLOW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port groups
set band_in [get_ports {core_rst_n part_id* prq_valid prq_data* prs_credit* rb_valid rb_write rb_addr* rb_wdata*}]
set band_out [get_ports {prq_ready* prs_valid prs_data* rb_rvalid rb_rdata*}]
set link_in [get_ports {vl*_req_credit vl*_rsp_valid vl*_rsp_last vl*_rsp_tag* vl*_rsp_data* vl*_rsp_err}]
set link_out [get_ports {vl*_req_valid vl*_req_node* vl*_req_tag* vl*_link_en}]
set test_in [get_ports {scan_en test_mode scan_in*}]
set test_out [get_ports scan_out*]

# Partition budgets, derived from the top's. Every partition port is
# registered on both sides. Band ports meet a stop register directly above
# the partition: its clock-to-output and at most 150 um of band wire take
# under 200 ps at SS, so the outside gets 40% of the period (380 ps). Link
# ports keep the top's 475 ps outside the block plus 150 ps for the top's
# link buffers in the south strip, so 625 ps. Test ports take half the
# period as at the top, and every port takes 2.0 ns in shift mode.
if {$mode eq "func"} {
  set band_delay 380
  set link_delay 625
  set test_delay 476
} else {
  set band_delay 2000
  set link_delay 2000
  set test_delay 2000
}

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Band ports
set_input_delay {*}$outside -max $band_delay $band_in
set_input_delay {*}$outside -min 0 $band_in
set_output_delay {*}$outside -max $band_delay $band_out
set_output_delay {*}$outside -min 0 $band_out

# Vault links
set_input_delay {*}$outside -max $link_delay $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max $link_delay $link_out
set_output_delay {*}$outside -min 0 $link_out

# Test ports
set_input_delay {*}$outside -max $test_delay $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_delay $test_out
set_output_delay {*}$outside -min 0 $test_out
