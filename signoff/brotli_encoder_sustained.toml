# Top power on the sustained workload
# Run with --only power, after the engine's run of
# signoff/brotli_engine_sustained.toml, whose folder engine_sustained names.
# The layout, modes and memories are those of signoff/brotli_encoder.toml and
# must follow it.
include = ["signoff/brotli_encoder.limits.toml", "signoff/brotli_encoder.bumps.toml"]
name = "brotli_encoder-sustained"
design = "design.json"
patience = 4

related_clocks = [["clk", "axil_clk"]]

[vars]
engine_sustained = "build/signoff/brotli_engine_sustained"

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

# Engines, at the power of their own sustained run
[[macro]]
name = "brotli_engine"
lef = "build/brotli_engine/views/brotli_engine.lef"
lib = { slow = "build/brotli_engine/views/brotli_engine_SS.lib", fast = "build/brotli_engine/views/brotli_engine_FF.lib", typical = "build/brotli_engine/views/brotli_engine_TT.lib" }
gds = "build/brotli_engine/final.gds"
report = "$engine_sustained/report.json"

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

# Power over the whole sustained run
[power]
workload = "test=workload,seed=9"
