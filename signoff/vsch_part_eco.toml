# Rize-VSCH partition after the hot-spot ECO
include = "signoff/vsch_part.limits.toml"
design = "designs/vsch_part.json"

# The routed partition that the ECO starts from, and the ECO's own results
[vars]
start = "build/flow/vsch_part"
eco = "build/flow/vsch_part_eco"

[[mode]]
name = "func"
sdc = ["constraints/vsch_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsch_part.sdc"]

[files]
synth = "build/flow/vsch_part/1_synth.v"
def = "$eco/10_eco.def"
gds = "$eco/vsch_part.gds"

# The ECO moves clock buffers apart and adds M5 straps and vias on the
# frozen routed partition, and routes again only what they touch
[frozen]
start = "$start/8_route.def"
keep = ["ports", "netlist", "logic", "pins", "pin_order", "outline"]
reason = "the hot-spot repairs land on the routed partition without a change to its netlist or pins; every layer from M1 up gets vias or wires of the rerouted nets"

# Change of the ECO: moves only, no cell added or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 3000

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Port budgets as for the partition before the ECO
[[timing.port]]
name = "vl*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Activity for power and IR comes from the power virus run
[power]
workload = "test=virus"
