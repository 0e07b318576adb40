# Sprat-EAT lane partition
include = ["signoff/eat_lane.limits.toml", "signoff/eat_lane.ports.toml"]
design = "designs/eat_lane.json"

[files]
synth = "build/eat_lane/results/asap7/eat_lane/base/1_2_yosys.v"
odb = "build/eat_lane/results/asap7/eat_lane/eco/6_final.odb"
gds = "build/eat_lane/results/asap7/eat_lane/eco/6_final.gds"

# Routed lane before the slew ECO
# The ECO adds buffers and routes the design again, and no other cell moves.
[frozen]
start = "build/eat_lane/results/asap7/eat_lane/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/eat_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eat_lane.shift.sdc"]

# Lane macros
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

# Bank model for the testbench, which runs the lane inside the tile
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]
