# Sprat-EAT

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator, built in ASAP7 at 800 MHz. It takes destination atoms with their
neighbor edges on a 64-bit stream, computes an attention-weighted sum over
each destination's neighbors in four hardened lanes, and returns one 256-bit
BF16 update per destination. Eight 256 x 256 banks behind a crossbar hold the
key and value rows of up to 1,024 atoms, and an APB block on its own clock
controls the tile.

<img src="runs/tile/tile_routed.png" alt="routed top" width="320">

The current design is **signed off**. One `make signoff` from a clean checkout
of commit 8af0287, into an empty build folder on eight threads, built both
levels from synthesis to GDS with the lane's slew ECO, gave SIGNOFF PASS at
both levels, and every own check passed (run clean-4, `runs/clean4.rst`). The
hand-off in `runs/handoff` is written from that build. Since then only the
testbench and documents have changed: commit 9110b8a makes the workload run
fail above the throughput goal. Its bench, coverage and mutants checks passed
at both levels in CI. The sign-off's gate-level simulation has not been run
with that testbench. The RTL carries two mends made after RTL freeze (a lane
hang after a long pass-2 stall, and `edge_ready` falling inside a
destination), which the specification's RTL freeze table records. The routed
lane gets a scripted slew ECO (`make lane-eco`, `flow/scripts/lane_eco.tcl`),
the top's SDC holds every pin of the design to 320 ps of slew (design review
F11), and each synchronizer's first stage stands beside its second (F12).

Figures below come from clean-4 (commit 8af0287) unless a row names another
run. Figures marked *estimate* rest on the single typical Liberty view of
each SRAM with a 10% derate.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| testbench | every run BENCH PASS | lane 15 of 15 items, top 16 of 16 (12 bench runs each) | clean-4 | met |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.87% and 99.62% | clean-4 | met |
| mutants, tile draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor needs an infinite reciprocal (`doc/spec.rst`, Normalization and result) | clean-4 | met |
| mutants, lane draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20; no input reaches the six survivors (`runs/lane/mutants.rst`) | clean-4 | met |
| throughput, 32 edges per destination | at most 4.5 cycles per edge at two columns (2.25 at four) | 4.0701 at two columns (2.10 at four, 1a95d87) | `test=workload`, which fails above 4.5, clean-4 | met |
| lane outline | at most 23,310 um2 | 23,300 um2 (173.286 x 134.460 um, core held at 3,189 sites by 494 rows), 56.9% utilization | clean-4 | met |
| top outline | at most 166,460 um2 | 166,454 um2 (356.562 x 466.830 um), aspect 1.309 | clean-4 | met |
| lane cells | about 27,000 | 65,004 synthesized, 74,882 placed | clean-4 | missed: the lane's multipliers and position units need 2.4 times the plan (design review A2) |
| top cells | about 17,000 | 28,259 synthesized (26,123 without buffers and ties, 6,812 registers), 49,788 placed | clean-4 | missed: the synthesized cells include 6,812 flops, mostly crossbar, return and egress registers (design review A2) |
| tile cells as placed | about 125,000 and 24 SRAMs | 4 x 74,882 + 49,788 = 349,316 and 24 SRAMs | clean-4 | missed: the lanes' and the top's counts above (design review A2) |
| lane setup and hold, both modes, SS/TT/FF (estimate) | not negative | setup +30.3 ps, hold +8.0 ps | clean-4 | met |
| top setup and hold, both modes, SS/TT/FF (estimate) | not negative | setup +31.4 ps, hold +4.6 ps (FF, into the egress) | clean-4 | met |
| signal slew | at most 0.32 ns | lane 0.265 ns (0.5359 ns before the ECO), top 0.2622 ns with every pin of the design held to 320 ps, at SS | clean-4 | met |
| clock slew at TT | at most 60 ps | lane 27.5 ps, top 29.3 ps | clean-4 | met |
| routing, DRC, LVS | no violation | 0 router markers, DRC and LVS pass at both levels | clean-4 | met |
| static IR drop | lane 0.5%, top 2.5%, 3% together | lane 0.153%, top 1.800%, 1.953% together | clean-4, `make ir-split` | met |
| clock insertion, tile pin to every flop and SRAM (estimate) | at most 600 ps | at most 511.7 ps flat at SS | flat timing, clean-4 | met |
| clock insertion split | 250 ps to the lane pins, 300 ps inside | top part 220.7 ps, lane part 248.0 ps | flat timing, clean-4 | met |
| bank access latency (estimate) | 6 cycles | every stage of all 32 lane and bank pairs within one cycle at SS and FF | flat timing, clean-4 | met |
| flat setup and hold (estimate) | not negative | setup +25.0 ps (SS, `scan_in[0]` into lane 0), hold +4.6 ps (FF, into the egress) | flat timing, clean-4 | met |
| channels between lanes | at most 12 um | 9.990 um | `make check-channels`, clean-4 | met |
| scan chains | at most 2,000 flops | lane 6 of at most 1,437, each end within 5.4 um of its pin; top 4 of at most 1,679 and 1 of 92 | floorplan checks, clean-4 | met |
| scan shift through every chain | pattern arrives | lane 8 passed, tile 32 passed (29 chains) | `make scan-lane`, `make scan-tile`, clean-4 | met |
| no unknown control output after reset | none | 13 passed | `make xcheck`, clean-4 | met |
| SLVT share | at most 28% of cells | 2.6% | `make slvt-share`, clean-4 | met |
| power on the workload | | lane 28.935 mW, tile 174.41 mW with four lanes | clean-4 | |
| sign-off at both levels and every own check | SIGNOFF PASS, own checks pass | lane SIGNOFF PASS (29 passed), tile SIGNOFF PASS (29 passed); own checks 8 of 8 | clean-4 | met |
| CI | `make test` from an empty build folder and `HOME`, aim 20 min | 16 min 50 s on seven cores of an otherwise idle machine (17 min 43 s at 8af0287, beside clean-4's lane flow); on a slower machine (2.0 GHz Xeon), 30 min 50 s at 9110b8a and 30 min 21 s at ce82ffc (`runs/ci.rst`) | `.ci/run`, 789e672 and 9110b8a | met at 789e672; above the aim on the slower machine, before and after 9110b8a |

The lane is built with two multiply columns, the value nearest the first
plan's size (design review A2). The throughput goal scales with the columns
(design review A5), so two columns give 4.5 cycles per edge, where four would
give 2.25. The cell counts stay well above the requirements' estimates at two
columns, so the chip's area and power plan must use the placed counts.

## Closed and open

Closed: the specification, interface and design review (R1 to R12, A1 to A5,
S1 to S3, F1 to F12); the RTL, its freeze and the two mends recorded there;
the testbench, coverage and mutants, with the release sweep and back-to-back
destinations; the lane's slew ECO; the top's design-wide slew limit and the
east port buffers; sign-off of both levels with every own check in one
`make signoff` from a clean checkout (clean-4), and the hand-off written
from that build (`make handoff`, `doc/integration.rst`).

Open: hold is thin at both levels, +4.6 ps at the top's egress and +8.0 ps
inside the lane, both at FF. The lane's timing view reads lane 0's scan
input paths more optimistically than flat timing (design review F11), so
flat timing, not the top's sign-off, bounds those ports. The cell counts
stay above the requirements' estimates (design review A2). The lane's
netlist holds one net whose name synthesis builds from the source file's
path, so builds in two checkout folders differ in that name
(`runs/clean4.rst`, Repeatability). The gate-level simulation of the
sign-off has not been run with the testbench of 9110b8a. CI took 30 min 50 s
on a slower machine, above its 20 min aim (`runs/ci.rst`).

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
routing, runs the sign-off command on each and then the own scripts (3 h 49 min
for clean-4). `make handoff HANDOFF_RUN=NAME` then writes the hand-off views of
both routed levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and
budgets by mode, floorplan DEF, pin lists and a manifest) into
`build/handoff`, and `make handoff-read` reads the tile's views as a chip flow
would, as `doc/integration.rst` describes. The flows run on eight threads unless
`NUM_CORES` says otherwise, the count at which the recorded runs were made
and repeat exactly. `build/` holds every result and can be a link to a cache
folder.
