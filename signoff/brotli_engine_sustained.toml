# Engine power on the sustained workload
# Run with --only power,lvs, because the top takes an engine's power only
# from a run that has read the engine's GDS. The layout, modes and memories
# are those of signoff/brotli_engine.toml and must follow it.
include = ["signoff/brotli_engine.limits.toml", "signoff/brotli_engine.landings.toml"]
name = "brotli_engine-sustained"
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
