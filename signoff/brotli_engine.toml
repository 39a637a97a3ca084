# Engine sign-off
include = ["signoff/brotli_engine.limits.toml", "signoff/brotli_engine.landings.toml"]
design = "designs/brotli_engine.json"
patience = 3

[files]
synth = "build/brotli_engine/synth/netlist.v"
def = "build/brotli_engine/5_route.def"
gds = "build/brotli_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/brotli_engine/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/brotli_engine/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brotli_engine/shift.sdc"]

# Port budgets
# Every engine port is registered on both sides; the staging write port
# drives the top's banks through the bank wrapper's mux.
[[timing.port]]
name = ["stage_we", "stage_addr*", "stage_wdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.020, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power window over the virus run
[power]
workload = "test=virus,seed=10"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
