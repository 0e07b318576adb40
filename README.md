# Sprat-EAT

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator, built in ASAP7 at 800 MHz. It takes destination atoms with their
neighbor edges on a 64-bit stream, computes an attention-weighted sum over
each destination's neighbors in four hardened lanes, and returns one 256-bit
BF16 update per destination. Eight 256 x 256 banks behind a crossbar hold the
key and value rows of up to 1,024 atoms, and an APB block on its own clock
controls the tile.

![routed top](runs/tile/tile_routed.png)

The design is **not signed off**. Both levels are routed, filled and written
to GDS and have had full sign-off runs. The lane (lane-7, commit 224ad81)
passes the static drop (0.153% against its 0.5% share) and, run again
with the pending list of 3a162dd, reads SIGNOFF OPEN with 27 checks passed
and slack open: hold at FF misses by 2.2 ps on two SRAM write-data inputs. The top (tile-6, commit fa2b128 on lane-6's views) passes slack,
IR drop, DRC, LVS and the rest, and misses the slew limit on 3 pins by up to
16.5 ps and the levels check, which waits for the lane. Flat timing across
both levels passes in both modes at SS and FF on tile-6 and lane-6,
with the 6-cycle bank access met for every lane and bank pair and the clock
insertion at most 521.6 ps against its 600 ps cap; it has not been run on
lane-7. A post-route ECO tried in both levels' route steps is taken out
again (`runs/lane/halo_and_hold.rst`, `runs/tile/tile7.rst`). Every figure
below names the run that made it and the commit of its sources;
`runs/index.rst` lists the runs and their records. The RTL is frozen at
commit 4a5f88b, with one later change recorded in `doc/spec.rst`. The
table was last brought up to date on the tree of commit 3a162dd.

## Targets and results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| testbench | every run BENCH PASS | 16 of 16 items pass (top), 15 of 15 (lane) | tile-6, lane-7 | met |
| coverage | 90% of lines and branches | 99.87% lines, 99.61% branches (tile); 100% and 100% (lane) | tile function checks, 21ffbfc; lane sign-off, 75cec8d | met |
| mutants, tile draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor needs an infinite reciprocal, which no kept destination gives: `doc/spec.rst`, Normalization and result) | tile-6 | met |
| mutants, lane draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | lane-7, 224ad81 | met |
| throughput, 32 edges per destination | at most 2.25 cycles per edge | 4.07 at two columns (2.10 at four) | `test=workload`, 75cec8d (1a95d87 for four) | open, see below |
| lane cells | about 27,000, ceiling 81,000 at sign-off | 64,858 synthesized, 75,250 placed | lane sign-off, 75cec8d | met (`COLUMNS` = 2) |
| lane setup and hold, both modes, SS/TT/FF | not negative | setup +34.5 ps; hold -2.2 ps at FF on 2 of 17,635 endpoints (SRAM write data) | lane-7, 224ad81 | hold open |
| lane routing and DRC | no violation | 0 router markers, 0 DRC, LVS clean | lane-7, 224ad81 | met |
| lane static IR drop | 0.5% | 0.149% (VSS), 0.153% (VDD), after the macro grid halo went inside the row keep-out (0.710% in lane-6) | lane-7, 224ad81 | met |
| lane clock insertion | at most 300 ps | 252.8 ps in the routed SS view | lane-6, dbc2ee2 | met |
| lane outline | 54% utilization, aspect at most 1.3 | sized from 54%, 57.6% routed, aspect 1.291 | `scripts/check_floorplan.py`, lane-7 | utilization open |
| lane power on the workload | | 29.0 mW | lane-7, 224ad81 | |
| top aspect | at most 1.4 | 1.309 (356.6 x 466.8 um) | tile-6, fa2b128 | met |
| channels between lanes | at most 12 um | 9.990 um | `make check-channels` on tile-6 | met |
| top setup and hold, both modes, SS/TT/FF | not negative | setup +24.2 ps, hold +3.8 ps | tile-6, fa2b128 | met |
| top slew | at most 0.32 ns | 3 pins over at SS, worst 0.3365 ns | tile-6, fa2b128 | open |
| top routing, DRC, LVS | no violation | 0 router markers, sign-off routing, DRC and LVS pass | tile-6, fa2b128 | met |
| scan chains | at most 2,000 flops | lane 6 of 1,436; top 4 of at most 1,678 and 1 of 92 | lane-5; tile-4 | met |
| scan shift through every chain | pattern arrives | lane 8 passed on the routed lane; tile 32 passed (29 chains) | `make scan-lane`, 75cec8d; `make scan-tile` on tile-6 with lane-7 | met |
| no unknown control output after reset | none | 13 passed | `make xcheck`, 941e470 | met |
| SLVT share | at most 28% of cells | 2.5% of the tile's 348,297 cells (lane 0%) | `make slvt-share` on tile-6 with lane-7 | met |
| clock insertion, tile pin to every flop and SRAM | at most 600 ps | at most 521.6 ps flat at SS | flat timing, tile-6 and lane-6 | met |
| bank access latency in flat timing | 6 cycles | every stage of all 32 lane and bank pairs within one cycle (worst stage slack +511.1 ps at SS) | flat timing, tile-6 and lane-6 | met |
| flat setup and hold | not negative | whole tile setup +29.8 ps (SS), hold +3.8 ps (FF); across lane boundaries hold at least +25.5 ps | flat timing, both modes at SS and FF, tile-6 and lane-6 | met |
| static IR drop, top | 2.5% | 1.81% (fed at the bumps) | tile-6, fa2b128 | met |
| static IR drop, sum of levels | 3% | 1.96% (lane 0.153%, top 1.81%) | `make ir-split` on the lane-7 and tile-6 reports (tile-6 was built on lane-6) | met |
| sign-off at both levels | SIGNOFF PASS | lane and top SIGNOFF FAIL | lane-7, tile-6 | open |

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
corner a session from its routed parasitics; full sign-off runs of both
levels; the RTL comparison at the lane; the lane's IR drop (lane-7); the
top's slack and IR drop; the IR split across the levels; flat timing in both modes at SS and FF on tile-6
and lane-6, with the 6-cycle bank access and the 600 ps insertion cap met.

Open, each in `signoff/pending` with its figure: the lane's hold at FF
(2.2 ps on two SRAM inputs, lane-7), the lane's final utilization, the
throughput goal, 3 slew pins at the top and the levels check. The top has not been built on lane-7's
views: a build with its input buffers moved onto their ports (tile-7) ended
with 6 slew pins and was not finished, and its lane clock pins stood at up
to 252.3 ps against the 250 ps share on estimated wires. A post-route ECO by
a second router call in the route step met the lane's hold but broke its
routing (lane-8, 29,193 router markers), so it was taken out; the lane's
hold and the top's slew pins still need a repair that leaves the routing
clean.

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
| `doc/` | the specification, interface, floorplans and design review |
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
scripts (several hours). The flows run on eight threads unless
`NUM_CORES` says otherwise, the count at which the recorded runs were made
and repeat exactly. `build/` holds every result and can be a link to a cache
folder.
