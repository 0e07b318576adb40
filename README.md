# Sprat-EAT

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator, built in ASAP7 at 800 MHz. It takes destination atoms with their
neighbor edges on a 64-bit stream, computes an attention-weighted sum over
each destination's neighbors in four hardened lanes, and returns one 256-bit
BF16 update per destination. Eight 256 x 256 banks behind a crossbar hold the
key and value rows of up to 1,024 atoms, and an APB block on its own clock
controls the tile.

<img src="runs/tile/tile_routed.png" alt="routed top" width="320">

The current design is **not signed off**. Two RTL faults were mended after
RTL freeze (a lane hang after a long pass-2 stall, and `edge_ready` falling
inside a destination). The routed lane of the mended RTL had one pin over the
slew limit, which a scripted ECO on the routed lane now buffers (`make
lane-eco`, `flow/scripts/lane_eco.tcl`, which `make signoff` runs after
`lane-final`). One `make signoff` at commit 3e6484b then gave SIGNOFF PASS at
both levels (lane-17 and tile-13, `runs/lane_eco.rst`), and seven of the eight
own checks passed. Flat timing failed: -39.8 ps of setup at SS from
`scan_in[0]` into lane 0, where the top's net into the lane pin reaches it
with 725 ps of slew that neither the top's flow nor its sign-off limits
(design review F11). The last build that passed everything is clean-3, at
commit 2018b1e before the mends (`runs/clean3.rst`), and the hand-off in
`runs/handoff` is still clean-3's.

Figures below come from lane-17 and tile-13, the run of commit 3e6484b,
unless a row names another run. Figures marked *estimate* rest on the single
typical Liberty view of each SRAM with a 10% derate.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| testbench | every run BENCH PASS | lane 15 of 15 items, top 16 of 16 (12 bench runs each) | lane-17, tile-13 | met |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.87% and 99.62% | lane-17, tile-13 | met |
| mutants, tile draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor needs an infinite reciprocal (`doc/spec.rst`, Normalization and result) | tile-13 | met |
| mutants, lane draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20; no input reaches the six survivors (`runs/lane/mutants.rst`) | lane-17 | met |
| throughput, 32 edges per destination | at most 4.5 cycles per edge at two columns (2.25 at four) | 4.0701 at two columns (2.10 at four, 1a95d87) | `test=workload`, lane-17 | met |
| lane outline | at most 23,310 um2 | 23,300 um2 (173.286 x 134.460 um, core held at 3,189 sites by 494 rows), 56.9% utilization | lane-17 | met |
| top outline | at most 166,460 um2 | 166,454 um2 (356.562 x 466.830 um), aspect 1.309 | tile-13 | met |
| lane cells | about 27,000 | 65,004 synthesized, 74,882 placed | lane-17 | missed: the lane's multipliers and position units need 2.4 times the plan (design review A2) |
| top cells | about 17,000 | 28,259 synthesized (26,123 without buffers and ties, 6,812 registers), 50,298 placed | tile-13 | missed: the synthesized cells include 6,812 flops, mostly crossbar, return and egress registers (design review A2) |
| tile cells as placed | about 125,000 and 24 SRAMs | 4 x 74,882 + 50,298 = 349,826 and 24 SRAMs | lane-17, tile-13 | missed: the lanes' and the top's counts above (design review A2) |
| lane setup and hold, both modes, SS/TT/FF (estimate) | not negative | setup +30.3 ps, hold +8.0 ps | lane-17 | met |
| top setup and hold, both modes, SS/TT/FF (estimate) | not negative | setup +21.7 ps, hold +3.2 ps (FF, into the egress) | tile-13 | met |
| signal slew | at most 0.32 ns | lane 0.265 ns (0.5359 ns before the ECO), top 0.2842 ns, at SS | lane-17, tile-13 | met |
| clock slew at TT | at most 60 ps | lane 27.5 ps, top 26.5 ps | lane-17, tile-13 | met |
| routing, DRC, LVS | no violation | 0 router markers, DRC and LVS pass at both levels | lane-17, tile-13 | met |
| static IR drop | lane 0.5%, top 2.5%, 3% together | lane 0.153%, top 1.800%, 1.953% together | lane-17, tile-13, `make ir-split` | met |
| clock insertion, tile pin to every flop and SRAM (estimate) | at most 600 ps | at most 523.5 ps flat at SS | flat timing, tile-13 | met |
| clock insertion split | 250 ps to the lane pins, 300 ps inside | top part 221.6 ps, lane part 248.0 ps | flat timing, tile-13 | met |
| bank access latency (estimate) | 6 cycles | every stage of all 32 lane and bank pairs within one cycle at SS and FF | flat timing, tile-13 | met |
| flat setup and hold (estimate) | not negative | setup -39.8 ps (SS, `scan_in[0]` into lane 0, functional mode), hold +3.2 ps (FF) | flat timing, tile-13 | missed (design review F11) |
| channels between lanes | at most 12 um | 9.990 um | `make check-channels`, tile-13 | met |
| scan chains | at most 2,000 flops | lane 6 of at most 1,437, each end within 5.4 um of its pin; top 4 of at most 1,679 and 1 of 92 | floorplan checks, tile-13 | met |
| scan shift through every chain | pattern arrives | lane 8 passed, tile 32 passed (29 chains) | `make scan-lane`, `make scan-tile`, tile-13 | met |
| no unknown control output after reset | none | 13 passed | `make xcheck`, tile-13 | met |
| SLVT share | at most 28% of cells | 2.7% | `make slvt-share`, tile-13 | met |
| power on the workload | | lane 28.935 mW, tile 174.34 mW with four lanes | lane-17, tile-13 | |
| sign-off at both levels and every own check | SIGNOFF PASS, own checks pass | lane SIGNOFF PASS (29 passed), tile SIGNOFF PASS (29 passed); own checks 7 of 8, flat timing failed | lane-17, tile-13 | missed |
| CI | `make test` from an empty build folder and `HOME`, aim 20 min | 18 min 7 s on seven cores, beside the lane ECO's route | `.ci/run`, 551f2f5 | met |

The lane is built with two multiply columns, the value nearest the first
plan's size (design review A2). The throughput goal scales with the columns
(design review A5), so two columns give 4.5 cycles per edge, where four would
give 2.25. The cell counts stay well above the requirements' estimates at two
columns, so the chip's area and power plan must use the placed counts.

## Closed and open

Closed: the specification, interface and design review (R1 to R12, A1 to A5,
S1 to S3, F1 to F10); the RTL, its freeze and the two mends recorded there;
the testbench, coverage and mutants, with the new release sweep and
back-to-back destinations; the lane's slew ECO; the sign-off of both levels
in one `make signoff` (lane-17 and tile-13); full sign-off of both levels
with every own check at clean-3 (2018b1e) and its hand-off views (`make
handoff`, `doc/integration.rst`).

Open: flat setup into lane 0's scan input (design review F11). The top must
hold the lane's input pins to a slew limit, then the top must be laid out,
signed off and checked again, and the hand-off written from that build. A
trial of that limit through global route is in `runs/lane_eco.rst`.
Release 1.0 waits for it. Hold is thin at both levels: +3.2 ps at the top's
egress and +8.0 ps inside the lane, both at FF.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file, and the generated ROM tables |
| `sim/` | simulation models of the four SRAM macros and the clock gate cell |
| `model/` | the bit-exact reference model and the generators of the test cases and ROM tables |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model cases (`tests/cases/`), unit, lane and top tests, the four-state and scan shift simulations |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and hook scripts of both levels, by stage |
| `scripts/` | the floorplan, channel, SLVT, IR-split and flat timing checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions read by the sign-off command |
| `doc/` | the specification, interface, floorplans, integration notes and design review |
| `runs/` | the table of runs, run records, pictures and report excerpts |

## Tools

The project needs the `signoff` command (version 1.6) installed on the
machine, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11. The
sign-off command is the project's sign-off, and only SIGNOFF PASS signs a
level off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's checks, the unit tests, the sign-off command's lock,
design, bench, coverage and mutants checks at both levels, the lane flow through
global placement with its log checks and floorplan check, the top placed on
views of that placement with its floorplan check, and the early sign-off of
both levels, in three streams side by side (`runs/ci.rst`). `make help` lists the other targets,
`make own-checks` runs the project's own scripts, and `make signoff` builds
both levels to GDS, with the lane's slew ECO (`make lane-eco`) after its
routing, runs the sign-off command on each and then the own scripts (about
four hours). `make handoff HANDOFF_RUN=NAME` then writes the hand-off views of
both routed levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and
budgets by mode, floorplan DEF, pin lists and a manifest) into
`build/handoff`, and `make handoff-read` reads the tile's views as a chip flow
would, as `doc/integration.rst` describes. The flows run on eight threads unless
`NUM_CORES` says otherwise, the count at which the recorded runs were made
and repeat exactly. `build/` holds every result and can be a link to a cache
folder.
