# Rize-VSCH top: the specification's limits
kind = "block"
kit = "asap7"

# planned 34,000 cells at the top, an estimate; the steering and return
# networks that the throughput target needs take about 107,000, so the
# ceiling (1.5 times this) stays under the 110,000 cells that one level
# can have on the sign-off machine
cells = 73000

# 3% per rail at 1.2 times the virus power is 2.5% at the simulated power,
# shared between the levels: 0.5% partition, 2.0% top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# lookup ports
[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# vault links
[[timing.port]]
name = "vl*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift: 20% of the shift period for the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput on the uniform-address workload, from the bench's FIGURE node_rate_pct
[[goal]]
figure = "bench_node_rate_pct"
min = 90.0
