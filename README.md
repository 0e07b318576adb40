# Sprat-EAT

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator, built in ASAP7 at 800 MHz. It takes destination atoms with their
neighbor edges on a 64-bit stream, computes an attention-weighted sum over
each destination's neighbors in four hardened lanes, and returns one 256-bit
BF16 update per destination. Eight 256 x 256 banks behind a crossbar hold the
key and value rows of up to 1,024 atoms, and an APB block on its own clock
controls the tile.

![routed top](runs/tile/tile_routed.png)

The lane is **signed off**: its full sign-off run on lane-12 (commit
0617e78) says SIGNOFF PASS with 27 checks passed, the locked limits
compared, and its utilization check passes at 56.8%. The top is **not signed
off**: its latest full run, tile-10 (commit be640b8, built on lane-12's
views and GDS), says SIGNOFF OPEN with 28 checks passed and one open, the
throughput goal, which reads 4.07 cycles per edge against 2.25 because the
lane is built with two multiply columns (design review A2). Flat timing
across both levels (tile-10 with lane-12) passes in both modes at SS and FF,
with 0.7 ps of whole-tile setup margin to `scan_out[3]`; the 6-cycle bank
access is met for every lane and bank pair, and the clock insertion is at
most 481.0 ps against its 600 ps cap. `make signoff` from a clean checkout
of commit c99268f on a new machine (clean-2, 4 h 00 min) rebuilt both levels
and reproduced lane-12 and tile-10 figure for figure, as the command's record
check confirms at both levels: lane SIGNOFF PASS, top SIGNOFF OPEN on the goal
alone, every own check passed. An earlier clean build (clean-1) had done the
same on the machine that this one replaced. Every figure below names the run
that made it and the commit of its sources; `runs/index.rst` lists the runs
and their records. The RTL is frozen at commit 4a5f88b, with one later change
recorded in `doc/spec.rst`. The table was last brought up to date on the tree
of commit 656ef94, and the clean builds and the hand-off were added after
c99268f.

## Targets and results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| testbench | every run BENCH PASS | 16 of 16 items pass (top), 15 of 15 (lane) | tile-10, lane-12 | met |
| coverage | 90% of lines and branches | 99.87% lines, 99.61% branches (tile); 100% and 100% (lane) | tile-9, 7ea6d54; lane-12, 0617e78 | met |
| mutants, tile draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor needs an infinite reciprocal, which no kept destination gives: `doc/spec.rst`, Normalization and result) | tile-9, 7ea6d54 | met |
| mutants, lane draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | lane-12, 0617e78 | met |
| throughput, 32 edges per destination | at most 2.25 cycles per edge | 4.07 at two columns (2.10 at four) | `test=workload`, 75cec8d (1a95d87 for four) | open, see below |
| lane cells | about 27,000, ceiling 81,000 at sign-off | 64,883 synthesized | lane-12, 0617e78 | met (`COLUMNS` = 2) |
| lane setup and hold, both modes, SS/TT/FF | not negative | setup +34.9 ps, hold +7.8 ps (lane-7: hold -2.2 ps at FF on two SRAM write-data inputs) | lane-12, 0617e78 | met |
| lane clock-pin slew at TT | at most 60 ps | 23.7 ps (lane-10: 63.0 ps on 1 of 8,611 pins) | lane-12, 0617e78 | met |
| lane routing and DRC | no violation | 0 router markers, 0 DRC, LVS clean | lane-12, 0617e78 | met |
| lane static IR drop | 0.5% | 0.153% (VDD), 0.149% (VSS) (0.710% in lane-6, before the macro grid halo went inside the row keep-out) | lane-12, 0617e78 | met |
| lane clock insertion | at most 300 ps | at most 242.6 ps from the lane pin, flat at SS | flat timing, tile-10 and lane-12 | met |
| lane outline | 54% utilization, aspect at most 1.3 | sized from 54%, 56.8% routed (lane-11: 57.8%), aspect 1.291 | `scripts/check_floorplan.py`, lane-12 | met |
| lane power on the workload | | 29.0 mW | lane-12, 0617e78 | |
| top aspect | at most 1.4 | 1.309 (356.6 x 466.8 um) | `make check-channels` on tile-10 | met |
| channels between lanes | at most 12 um | 9.990 um | `make check-channels` on tile-10 | met |
| top setup and hold, both modes, SS/TT/FF | not negative | setup +11.7 ps (an output), +36.3 ps on inputs, hold +6.8 ps (tile-9: +33.3 and +2.3) | tile-10, be640b8 | met |
| top slew | at most 0.32 ns | worst 0.2665 ns at SS, 0 pins over (tile-9: 2 pins over, 0.339 ns, on the south channel) | tile-10, be640b8 | met |
| top routing, DRC, LVS | no violation | 0 router markers, sign-off routing, DRC and LVS pass | tile-10, be640b8 | met |
| scan chains | at most 2,000 flops | lane 6 of 1,436; top 4 of at most 1,678 and 1 of 92 | lane-5; tile-4 | met |
| scan shift through every chain | pattern arrives | lane 8 passed on the routed lane; tile 32 passed (29 chains) | `make scan-lane` on lane-12; `make scan-tile` on tile-10 with lane-12 | met |
| no unknown control output after reset | none | 13 passed | `make xcheck`, 7ea6d54 | met |
| SLVT share | at most 28% of cells | 2.7% of the tile's 346,606 cells (lane 0%) | `make slvt-share` on tile-10 with lane-12 | met |
| clock insertion, tile pin to every flop and SRAM | at most 600 ps | at most 481.0 ps flat at SS | flat timing, tile-10 and lane-12 | met |
| clock insertion split | 250 ps to the lane pins, 300 ps inside a lane | top part at most 213.3 ps, lane part at most 242.6 ps flat at SS | flat timing, tile-10 and lane-12 | met |
| bank access latency in flat timing | 6 cycles | every stage of all 32 lane and bank pairs within one cycle at SS and FF | flat timing, tile-10 and lane-12 | met |
| flat setup and hold | not negative | whole tile setup +0.7 ps (SS, to scan_out[3]), hold +6.8 ps (FF); inside the lanes hold at least +8.6 ps (tile-8 with lane-10: -0.5 ps whole-tile hold) | flat timing, both modes at SS and FF, tile-10 and lane-12 | met |
| static IR drop, top | 2.5% | 1.80% (fed at the bumps) | tile-10, be640b8 | met |
| static IR drop, sum of levels | 3% | 1.96% (lane 0.153%, top 1.804%) | `make ir-split` on the lane-12 and tile-10 reports | met |
| sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS (lane-12; lane-11 too); top SIGNOFF OPEN, 28 passed, open on the throughput goal | lane-12, 0617e78; tile-10, be640b8 | top open |
| `make signoff` from a clean checkout | both levels rebuilt and signed off | lane SIGNOFF PASS (28 passed), top SIGNOFF OPEN (29 passed, open on the goal), own checks all passed, figures equal to lane-12 and tile-10 | clean-2, c99268f (and clean-1 before it) | top open |
| CI on a new machine | `make test` passes from an empty build folder and `HOME` | `make test: all steps passed`, 43 min 27 s on seven cores | `.ci/run`, c99268f | met |

The lane was built with four multiply columns first. It synthesized to
60,188 cells with abc mapping, more than twice the planned 27,000, so the
lane is built with two columns, the value nearest the plan (design review
A2). Two columns double the cycles per edge, and the throughput goal stands
in `signoff/pending` with its figure. `signoff/pending` lists every other
open item.

## Closed and open

Closed: the specification, interface and design review (R1 to R12, A1 to A4,
S1 to S3); the RTL of both levels and its freeze; the testbench, coverage and
mutants in CI; both levels from synthesis to GDS, the lane's views written one
corner a session from its routed parasitics; the lane's sign-off (SIGNOFF
PASS, lane-11 and lane-12) and its utilization (56.8%, lane-12); full
sign-off runs of the top on a signed-off lane, every check passing but the
goal (tile-10); the IR split across the levels; flat timing across both
levels with the clock insertion cap and split and the 6-cycle bank access
(tile-10 with lane-12, and tile-9 with lane-11); `make signoff` in one go
from a clean checkout (clean-1); the hand-off views of both levels
(`make handoff`, `doc/integration.rst`), written again from clean-2.

Open: the throughput goal, in `signoff/pending` with its figure (two
columns, design review A2).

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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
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
global placement with its log checks and floorplan check, and the early
sign-off of both levels. `make help` lists the other targets,
`make own-checks` runs the project's own scripts, and `make signoff` builds
both levels to GDS, runs the sign-off command on each and then the own
scripts (several hours). `make handoff` then writes the hand-off views of
both routed levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by
mode, pin list and a manifest) into `build/handoff`, as
`doc/integration.rst` describes. The flows run on eight threads unless
`NUM_CORES` says otherwise, the count at which the recorded runs were made
and repeat exactly. `build/` holds every result and can be a link to a cache
folder.
