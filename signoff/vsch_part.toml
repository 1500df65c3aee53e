# Rize-VSCH partition sign-off configuration
include = "signoff/vsch_part.limits.toml"
design = "designs/vsch_part.json"

[[mode]]
name = "func"
sdc = ["constraints/vsch_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsch_part.sdc"]

[files]
synth = "build/flow/vsch_part/1_synth.v"
def = "build/flow/vsch_part/8_route.def"
gds = "build/flow/vsch_part/vsch_part.gds"

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Port budgets of the partition, derived from the top's in the partition's
# constraints: 625 ps outside on the vault links, half the period on test
# ports, 380 ps on the band ports, and 2.0 ns on every port in shift mode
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

# Scan flops replace the plain flops after the floorplan, and the chains are
# stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Activity for power and IR comes from the power virus run
[power]
workload = "test=virus"
