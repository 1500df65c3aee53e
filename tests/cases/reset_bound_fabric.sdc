# Top constraints with the fabric reset bounded by the fabric period into core_clk

source constraints/vsch_top.sdc

# Bound the fabric reset's path into its core-clock synchronizer by 2.0 ns
# again, as before the mend, so the reset check must fail
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks core_clk]
