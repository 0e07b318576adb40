# Sprat-EAT

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator, built in ASAP7 at 800 MHz. It takes destination atoms with their
neighbor edges on a 64-bit stream, computes an attention-weighted sum over
each destination's neighbors in four hardened lanes, and returns one 256-bit
BF16 update per destination. Eight 256 x 256 banks behind a crossbar hold the
key and value rows of up to 1,024 atoms, and an APB block on its own clock
controls the tile.

![lane after placement](runs/lane/lane_placed.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans and the top routes globally without overflow. Clock trees,
detailed routing, GDS and the full sign-off runs are still to come. Every
figure below names the run that made it and the commit of its sources;
`runs/index.rst` lists the runs and their records.

## Targets and results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| testbench | every run BENCH PASS | 11 of 11 runs pass | sign-off bench, 153f161 | met |
| coverage | 90% of lines and branches | 99.865% lines, 99.612% branches | sign-off coverage, 153f161 | met |
| mutants, tile draw | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off mutants, 153f161 | met |
| mutants, lane draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off mutants at the lane, 966a670 | met |
| throughput, 32 edges per destination | at most 2.25 cycles per edge | 4.07 at two columns (2.10 at four) | `test=workload`, 153f161 (1a95d87 for four) | open, see below |
| lane cells at first synthesis | about 27,000 | 94,685 at four columns (first mapping), 64,431 at two columns (abc) | `runs/lane_synth_counts.txt` | `COLUMNS` set to 2 |
| lane placed setup slack at SS | no worse than -62 ps | -8.0 ps (scan enable only), +16.0 ps functional | lane-3, 55f009a | met |
| top placed setup slack at SS | no worse than -62 ps | -4.2 ps on the lane views | tile-4, ceb66f1 | met, estimate |
| top global route | no overflow | 0 (M6 21.5%, M7 0.7%) | tile-4, ceb66f1 | met |
| lane outline | 54% utilization, aspect at most 1.3 | 53.0%, 1.291 (171.50 x 132.84 um core) | lane-3, 55f009a | met |
| top aspect | at most 1.4 | 1.311 (355.2 x 465.8 um) | tile-4, ceb66f1 | met |
| channels between lanes | at most 12 um | 9.6 um | `make check-channels`, ceb66f1 | met |
| scan chains | at most 2,000 flops | lane 6 of at most 1,394; top 4 of 1,678 and 1 of 92 | lane-3, tile-4 | met |
| scan shift through every chain | pattern arrives | lane 8 passed, tile 32 passed | `make scan-lane scan-tile`, 8605180 | met |
| no unknown control output after reset | none | 13 passed | `make xcheck`, 8605180 | met |
| SLVT share | at most 28% of cells | 3.1% of the tile (lane 0%, top 27.6%) | `make slvt-share`, 8605180 | met |
| clock insertion | at most 300 ps in a lane, 600 ps in all | 381 ps in the lane (first tree) | lane-3, 55f009a | open |
| static IR drop | lane 0.5%, top 2.5% | not measured | | open |
| bank access latency in flat timing | 6 cycles | 6 cycles in RTL simulation; flat timing not run | | open |
| sign-off at both levels | SIGNOFF PASS | not run | | open |

The lane was built with four multiply columns first. It synthesized to
60,188 cells with abc mapping, more than twice the planned 27,000, so the
lane is built with two columns, the value nearest the plan (design review
A2). Two columns double the cycles per edge, and the throughput goal stands
in `signoff/pending` with its figure. `signoff/pending` lists every other
open item.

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
| `scripts/` | the floorplan, channel, SLVT and IR-split checks |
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

It runs the model's checks, the arithmetic unit tests, the sign-off command's
lock, design, bench and mutants checks at both levels, the lane flow through
global placement with its log checks and floorplan check, and the early
sign-off of both levels. `make help` lists the other targets, and
`make own-checks` runs the project's own scripts. `build/` holds every result
and can be a link to a cache folder.
