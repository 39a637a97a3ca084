# Top-level sign-off
include = ["signoff/brotli_encoder.limits.toml", "signoff/brotli_encoder.bumps.toml"]
design = "design.json"
patience = 4

# clk and axil_clk come from one source, edge-aligned
related_clocks = [["clk", "axil_clk"]]

[vars]
engine_run = "build/signoff/brotli_engine"

[files]
synth = "build/brotli_encoder/synth/netlist.v"
def = "build/brotli_encoder/6_eco.def"
gds = "build/brotli_encoder/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/brotli_encoder/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/brotli_encoder/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brotli_encoder/shift.sdc"]

# Engines, hardened
# Name the engine's run, because sign-off can otherwise take another run of
# the same GDS, such as the sustained one, and count its power.
[[macro]]
name = "brotli_engine"
lef = "build/brotli_engine/views/brotli_engine.lef"
lib = { slow = "build/brotli_engine/views/brotli_engine_SS.lib", fast = "build/brotli_engine/views/brotli_engine_FF.lib", typical = "build/brotli_engine/views/brotli_engine_TT.lib" }
gds = "build/brotli_engine/final.gds"
report = "$engine_run/report.json"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

# Write data above the writable bits
# Every writable register bit lies in bits 3:0, so the other data bits and
# the strobes of byte lanes 1 to 3 reach no register.
[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
]
reason = "the register map has writable bits only in bits 3:0, so wdata bits 31:4 and the strobes of byte lanes 1 to 3 are not read"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "the tester raises the BIST enable at any phase"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is synchronized on both edges by two flops of its own clock"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "mbist"]
reason = "the tester holds scan_in still outside shift, and it reaches only scan inputs that scan_en leaves unselected"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Throughput of the lane switch run, recorded without a bound
[[goal]]
figure = "lane_switch_rate"
value = "bench_lane_switch_cycles / bench_lane_switch_slots"

# Power window over the virus run
# The top's window is a stitch while an engine encodes and the ingress loads,
# since the engine's window leaves the stitcher and egress idle.
[power]
workload = "test=virus,seed=10"
from_ns = "virus_top_from_ns"
to_ns = "virus_top_to_ns"
