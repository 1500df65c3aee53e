# Rize-VSCH top sign-off configuration
include = ["signoff/vsch_top.limits.toml", "signoff/vsch_top.bumps.toml"]
design = "designs/vsch_top.json"

# The top holds eight partitions and about 120,000 cells of its own, so every
# tool gets four times its time-out
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/vsch_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsch_top.sdc"]

[files]
synth = "build/flow/vsch_top/1_synth.v"
def = "build/flow/vsch_top/8_route.def"
gds = "build/flow/vsch_top/vsch_top.gds"

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The hardened partition after its hot-spot ECO, with the views written
# from the ECO's database
[[macro]]
name = "vsch_part"
lef = "build/flow/vsch_part_eco/views/vsch_part.lef"
gds = "build/flow/vsch_part_eco/vsch_part.gds"
lib = { slow = "build/flow/vsch_part_eco/views/vsch_part_ss.lib", fast = "build/flow/vsch_part_eco/views/vsch_part_ff.lib", typical = "build/flow/vsch_part_eco/views/vsch_part_tt.lib" }

# Activity for power and IR comes from the power virus run
[power]
workload = "test=virus"
