# Rize-VSCH partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 34,000 cells; ceiling at twice that
cells = 68000

# 3% per rail at 1.2 times the virus power is 2.5% at the simulated power,
# shared between the levels: 0.5% partition, 2.0% top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# core clock 1.05 GHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
