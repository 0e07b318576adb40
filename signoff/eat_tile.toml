# Sprat-EAT tile top
include = ["signoff/eat_tile.limits.toml", "signoff/eat_tile.ports.toml", "signoff/eat_tile.function.toml", "signoff/eat_tile.crossings.toml", "signoff/eat_tile.power.toml"]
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

# Hardened lane, from its own flow
# make tile-early passes the views that the top was placed with, by -D.
[vars]
lane_lef = "build/eat_lane/views/eat_lane.lef"
lane_slow_lib = "build/eat_lane/views/eat_lane_slow.lib"
lane_typical_lib = "build/eat_lane/views/eat_lane_typical.lib"
lane_fast_lib = "build/eat_lane/views/eat_lane_fast.lib"

[[macro]]
name = "eat_lane"
lef = "$lane_lef"
gds = "build/eat_lane/results/asap7/eat_lane/eco/6_final.gds"
lib = { slow = "$lane_slow_lib", typical = "$lane_typical_lib", fast = "$lane_fast_lib" }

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

