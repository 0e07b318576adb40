# Sprat-EAT

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator, built in ASAP7 at 800 MHz. It takes destination atoms with their
neighbor edges on a 64-bit stream, computes an attention-weighted sum over
each destination's neighbors in four hardened lanes, and returns one 256-bit
BF16 update per destination. Eight 256 x 256 banks behind a crossbar hold the
key and value rows of up to 1,024 atoms, and an APB block on its own clock
controls the tile.

![lane after placement](runs/lane/lane_placed.png)

The design is **not signed off**. The figures below come from the runs named
in each row; `runs/index.rst` lists every run.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, every run passes | BENCH PASS | 10 of 11 runs pass, `test=fill` fails on `EDGE_COUNT` | sign-off bench, commit 1a95d87 | open |
| throughput, 32 edges per destination | at most 2.25 cycles per edge | 2.10 at four columns; four columns exceed the cell plan, so the lane is built with two, which the next bench run measures | sign-off bench, commit 1a95d87 | open |
| lane cells at first synthesis | about 27,000 | 94,685 (COLUMNS 4, first mapping); 60,188 (COLUMNS 4) and 49,365 (COLUMNS 2) with abc mapping | `runs/lane_synth_counts.txt` | COLUMNS set to 2 |
| lane placed setup slack at SS | no worse than -62 ps | -208 ps (COLUMNS 4, first RTL) | `runs/lane/first_real_place.rst` | open |
| lane outline | 54% utilization, aspect at most 1.3 | 52.1%, 1.294 | `runs/lane/first_real_place.rst` | met on that run |
| scan chains | at most 2,000 flops | six chains per lane, five in the top | design review A3 | stitching open |
| clock insertion, IR drop, SLVT share, channels, bank latency in flat timing | see `doc/spec.rst` | not measured yet | | open |
| sign-off at both levels | SIGNOFF PASS | not run | | open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file |
| `sim/` | simulation models of the four SRAM macros and the clock gate cell |
| `model/` | the bit-exact reference model and the generators of the test cases and ROM tables |
| `tb/` | the self-checking top-level testbench |
| `tests/` | test cases written by the model (`tests/cases/`), unit, lane, top and own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and hook scripts of both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions read by the sign-off command |
| `doc/` | the specification, interface, floorplans and design review |
| `runs/` | the table of runs, run records, pictures and report excerpts |

## Tools

The project needs the `signoff` command installed on the machine (version
1.6), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's checks, the arithmetic unit tests, the sign-off command's
lock, design, bench and mutants checks at both levels, the lane flow through
global placement with its log checks, the early sign-off of both levels and the
floorplan check. `make help` lists the other targets. `build/` holds every
result and can be a link to a cache folder.
