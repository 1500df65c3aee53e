# Rize-VSCH top constraints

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
  set fabric_period 2000
} else {
  set core_period 10000
  set fabric_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls
if {$mode eq "func"} {
  # Functional mode: scan multiplexers on their data inputs, synchronizers in
  # use, clock gates free
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: scan multiplexers on scan_in, synchronizers bypassed, clock
  # gates held open by their test pin
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock crossings
# fab_clk and core_clk have no phase relation. Every path between them ends in
# a two-flop synchronizer or in a bundle that a synchronized request or
# acknowledge qualifies, so setup is bounded by the receiving clock's period
# in the mode without clock latency and hold is not checked. In shift mode
# the chains change domain only through a lockup latch, which gives half a
# shift cycle of hold. The bound is the shift period there, because a scan
# output or input counts its 2.0 ns for the tester against either clock, and
# a 2.0 ns bound left a chain that ends 1.6 mm from its pin no time at all.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Asynchronous resets
# Each reset enters a two-flop synchronizer in each clock domain, so each
# path is bounded by one period of the receiving clock without clock latency
# and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fab_clk]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports fab_rst_n]

# Port groups
set lookup_in [get_ports {lk*_req_valid lk*_req_data* lk*_res_ready}]
set lookup_out [get_ports {lk*_req_ready lk*_res_valid lk*_res_data*}]
set link_in [get_ports {vl*_req_credit vl*_rsp_valid vl*_rsp_last vl*_rsp_tag* vl*_rsp_data* vl*_rsp_err}]
set link_out [get_ports {vl*_req_valid vl*_req_node* vl*_req_tag* vl*_link_en}]
set bus_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set bus_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set test_in [get_ports {scan_en test_mode scan_in*}]
set test_in_scan [get_ports scan_in*]
set test_out [get_ports scan_out*]

# Budgets outside the block; every port takes 2.0 ns in shift mode
if {$mode eq "func"} {
  set lookup_delay 430
  set link_delay 475
  set bus_delay 800
  set test_delay 476
  set test_fabric_delay 1000
} else {
  set lookup_delay 2000
  set link_delay 2000
  set bus_delay 2000
  set test_delay 2000
  set test_fabric_delay 2000
}

# Count port delays from the mean clock arrival at the registers
# With one corner loaded, the mean is taken as a number: an input adds it to
# its budget and an output subtracts it, so the outside register's edge sits
# at the mean. Counting from a reference register instead adds that
# register's whole clock path, derated early and late, to every port path
# (about 70 ps of hold at FF on the vault response inputs). A session with
# both corners has no single mean and counts from the register nearest it,
# which is pessimistic. Before the tree both count from the clock edge.
source /opt/signoff/sdc.tcl
if {[info commands ::sta::scenes] ne "" && [llength [sta::scenes]] == 1} {
  set core_outside [list -clock core_clk]
  set fabric_outside [list -clock fab_clk]
  set core_mean [mean_clock_arrival core_clk]
  set fabric_mean [mean_clock_arrival fab_clk]
} else {
  set core_outside [at_mean_arrival core_clk]
  set fabric_outside [at_mean_arrival fab_clk]
  set core_mean 0
  set fabric_mean 0
}

# Lookup ports
set_input_delay {*}$core_outside -max [expr {$lookup_delay + $core_mean}] $lookup_in
set_input_delay {*}$core_outside -min [expr {0 + $core_mean}] $lookup_in
set_output_delay {*}$core_outside -max [expr {$lookup_delay - $core_mean}] $lookup_out
set_output_delay {*}$core_outside -min [expr {0 - $core_mean}] $lookup_out

# Vault links
set_input_delay {*}$core_outside -max [expr {$link_delay + $core_mean}] $link_in
set_input_delay {*}$core_outside -min [expr {0 + $core_mean}] $link_in
set_output_delay {*}$core_outside -max [expr {$link_delay - $core_mean}] $link_out
set_output_delay {*}$core_outside -min [expr {0 - $core_mean}] $link_out

# AHB-Lite
set_input_delay {*}$fabric_outside -max [expr {$bus_delay + $fabric_mean}] $bus_in
set_input_delay {*}$fabric_outside -min [expr {0 + $fabric_mean}] $bus_in
set_output_delay {*}$fabric_outside -max [expr {$bus_delay - $fabric_mean}] $bus_out
set_output_delay {*}$fabric_outside -min [expr {0 - $fabric_mean}] $bus_out

# Test ports
set_input_delay {*}$core_outside -max [expr {$test_delay + $core_mean}] $test_in
set_input_delay {*}$core_outside -min [expr {0 + $core_mean}] $test_in
set_output_delay {*}$core_outside -max [expr {$test_delay - $core_mean}] $test_out
set_output_delay {*}$core_outside -min [expr {0 - $core_mean}] $test_out
set_output_delay {*}$fabric_outside -max [expr {$test_fabric_delay - $fabric_mean}] $test_out -add_delay
set_output_delay {*}$fabric_outside -min [expr {0 - $fabric_mean}] $test_out -add_delay

# Scan chains in functional mode
# With scan_en held at 0 every scan flop takes its data input, so a value on
# scan_in reaches no register, and scan_out only copies the last flop of its
# chain, which nothing outside reads in this mode. A chain ends up to 1.6 mm
# from its west edge pin, so setup on these ports is timed in shift mode
# alone. Hold stays checked in both modes.
if {$mode eq "func"} {
  set_false_path -setup -from $test_in_scan
  set_false_path -setup -to $test_out
}
