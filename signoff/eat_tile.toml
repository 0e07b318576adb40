# Sprat-EAT tile top
include = ["signoff/eat_tile.limits.toml"]
design = "designs/eat_tile.json"

[files]
synth = "build/eat_tile/results/asap7/eat_tile/base/1_2_yosys.v"
odb = "build/eat_tile/results/asap7/eat_tile/base/6_final.odb"
gds = "build/eat_tile/results/asap7/eat_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eat_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eat_tile.shift.sdc"]

# Banks and lane macros
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by script after placement"
