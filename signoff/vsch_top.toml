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

# The routed top after its timing ECO
[files]
synth = "build/flow/vsch_top/1_synth.v"
def = "build/flow/vsch_top_eco/11_eco.def"
gds = "build/flow/vsch_top_eco/vsch_top.gds"

# Structure: the scan stitch's lockup latch, and inputs that the
# interface leaves unread
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where a scan chain passes from core_clk to fab_clk flops, clocked by the launching flop's clock, inserted by the scan stitch"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes the register space from ahb_haddr[11:0]; the fabric's decoder asserts ahb_hsel only inside the block's 4 KB window, as the interface states"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single transfers only and grants every access level, so the burst kind, the protection bits and the sequential flag of htrans are not read; htrans[1] tells an active transfer"

[[allow]]
what = "unread_input"
names = ["lk*_req_data[19]", "lk*_req_data[20]", "lk*_req_data[21]", "lk*_req_data[22]", "lk*_req_data[23]"]
reason = "type[7:3] of a lookup request are ignored: type[2:0] selects one of eight table descriptors, as the interface states"

# Clock-domain crossings of the register bridge and the resets
# The search finds the raw fabric reset reaching registers of the AHB-Lite
# slave, which it reaches only through its synchronizer's test bypass;
# test_mode holds that bypass off in functional mode. The core reset, which
# the constraints bound into each clock, reaches only its synchronizers.
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ctrl.u_ahb.*"]
modes = ["func"]
reason = "each reset synchronizer passes its raw input only in test mode (rst_n_out = test_mode ? rst_n_in : stable); with test_mode at 0 both edges of each reset pass two flops of the receiving clock first"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset passes both its edges through a two-flop synchronizer in each clock that it resets, and the core reset then through the pipelined tree to the partitions"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb.bridge_req", "u_ctrl.u_bridge.bridge_ack"]
reason = "the four-phase request and acknowledge of the register bridge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb.bridge_write", "u_ctrl.u_ahb.bridge_wdata", "u_ctrl.u_ahb.bridge_addr"]
to = ["u_ctrl.u_bridge.access_write", "u_ctrl.u_bridge.access_wdata", "u_ctrl.u_bridge.access_addr"]
reason = "the request bundle is held from before the request rises until the acknowledge returns, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_regs.access_rdata"]
to = ["u_ctrl.u_ahb.ahb_hrdata"]
reason = "the read data are held from before the acknowledge rises until the request falls, and the fabric side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan inputs, cut for setup in functional mode: with scan_en held at 0 every scan flop takes its data input, so a scan input reaches no register in this mode"

# Scan, which the synthesized netlist and the RTL lack
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after placement with a lockup latch where a chain passes from core_clk to fab_clk"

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

# The specification's throughput target for lookups of two node reads, from
# the bench's FIGURE two_node_rate_pct (uniform destinations, reset limits)
[[goal]]
figure = "bench_two_node_rate_pct"
min = 90.0

# The same target for hash chains of two node reads, from the bench's
# FIGURE hash_two_node_rate_pct, measured inside the two-node run
[[goal]]
figure = "bench_hash_two_node_rate_pct"
min = 90.0
