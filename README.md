# Sprat-EAT

Sprat-EAT is the equivariant attention tile of a molecular dynamics
accelerator, built in ASAP7 at 800 MHz. It takes destination atoms with their
neighbor edges on a 64-bit stream, computes an attention-weighted sum over
each destination's neighbors in four hardened lanes, and returns one 256-bit
BF16 update per destination. Eight 256 x 256 banks behind a crossbar hold the
key and value rows of up to 1,024 atoms, and an APB block on its own clock
controls the tile.

<img src="runs/tile/tile_routed.png" alt="routed top" width="320">

Both levels are **signed off**. One `make signoff` from a clean checkout of
commit 2018b1e with an empty build folder (clean-3, 4 h 05 min on eight
threads) rebuilt the lane and the top to GDS, and the sign-off command says
SIGNOFF PASS for the lane (28 checks passed) and for the top (29 passed),
with the locked limits of RTL freeze compared. Every own script passed in the
same run. Figures below come from clean-3 (`runs/clean3.rst`) unless a row
names another run. The release bars (`signoff run --release`) pass at both
levels on the same build, but release 1.0 has not been cut yet. The table was brought
up to date on the tree of the commit that adds `runs/clean3.rst`.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| testbench | every run BENCH PASS | 16 of 16 items (top), 15 of 15 (lane) | clean-3 | met |
| coverage | 90% of lines and branches | 99.87% and 99.61% (top), 100% and 100% (lane) | clean-3 | met |
| mutants, tile draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor needs an infinite reciprocal (`doc/spec.rst`, Normalization and result) | clean-3 | met |
| mutants, lane draw | 26 of 30, 14 of 20 | 28 of 30, 16 of 20; no input reaches the six survivors (`runs/lane/mutants.rst`) | clean-3 | met |
| throughput, 32 edges per destination | at most 4.5 cycles per edge at two columns (2.25 at four) | 4.07 at two columns (2.10 at four, 1a95d87) | `test=workload`, clean-3 | met |
| lane outline | at most 23,310 um2 | 23,300 um2 (173.286 x 134.460 um), aspect 1.291, 56.9% utilization | clean-3 | met |
| top outline | at most 166,460 um2 | 166,454 um2 (356.562 x 466.830 um), aspect 1.309 | clean-3 | met |
| lane cells | about 65,000 | 64,883 synthesized | clean-3 | met |
| top cells | about 28,000 | 28,235 synthesized | clean-3 | met |
| lane setup and hold, both modes, SS/TT/FF | not negative | setup +30.4 ps, hold +8.2 ps | clean-3 | met |
| top setup and hold, both modes, SS/TT/FF | not negative | setup +52.8 ps, hold +5.5 ps (tile-10: +6.8) | clean-3 | met |
| signal slew | at most 0.32 ns | lane 0.2843 ns, top 0.2777 ns | clean-3 | met |
| clock slew at TT | at most 60 ps | lane 23.2 ps, top 54.5 ps (tile-10: 24.8) | clean-3 | met |
| routing, DRC, LVS | no violation | 0 router markers, DRC and LVS pass at both levels | clean-3 | met |
| static IR drop | lane 0.5%, top 2.5%, 3% together | lane 0.153%, top 1.802%, 1.956% together | clean-3, `make ir-split` | met |
| clock insertion, tile pin to every flop and SRAM | at most 600 ps | at most 493.7 ps flat at SS | flat timing, clean-3 | met |
| clock insertion split | 250 ps to the lane pins, 300 ps inside | top part 209.6 ps, lane part 245.6 ps | flat timing, clean-3 | met |
| bank access latency | 6 cycles | every stage of all 32 lane and bank pairs within one cycle at SS and FF | flat timing, clean-3 | met |
| flat setup and hold | not negative | setup +10.5 ps (SS, `scan_in[1]` into lane 0), hold +5.5 ps (FF) | flat timing, clean-3 | met |
| channels between lanes | at most 12 um | 9.990 um | `make check-channels`, clean-3 | met |
| scan chains | at most 2,000 flops | lane 6 of at most 1,436, each end within 7 um of its pin; top 4 of at most 1,679 and 1 of 92 | floorplan checks, clean-3 | met |
| scan shift through every chain | pattern arrives | lane 8 passed, tile 32 passed (29 chains) | `make scan-lane`, `make scan-tile`, clean-3 | met |
| no unknown control output after reset | none | 13 passed | `make xcheck`, clean-3 | met |
| SLVT share | at most 28% of cells | 2.7% | `make slvt-share`, clean-3 | met |
| lane power on the workload | | 28.97 mW (top 174.43 mW) | clean-3 | |
| sign-off at both levels | SIGNOFF PASS | lane and top SIGNOFF PASS | clean-3 | met |
| CI | `make test` from an empty build folder and `HOME`, aim 20 min | 18 min 32 s on seven cores | `.ci/run`, 22abbf3 (`runs/ci.rst`) | met |

The lane is built with two multiply columns, the value nearest the first
plan's size (design review A2). The throughput goal scales with the columns
(design review A5), so two columns give 4.5 cycles per edge, where four would
give 2.25.

## Closed and open

Closed: the specification, interface and design review (R1 to R12, A1 to A5,
S1 to S3, F1 to F5); the RTL and its freeze; the testbench, coverage and
mutants in CI, with the top's floorplan check; both levels from synthesis to
GDS and full sign-off, SIGNOFF PASS at both from one clean `make signoff`
(clean-3); flat timing, the IR split, scan shift and every own check in the
same run; the hand-off views (`make handoff`, `doc/integration.rst`).

Open: release 1.0 (the release record, the tag and a clean build at the
release commit). No item stands open in the sign-off, and the pending list
(`signoff/pending`) has been removed. Three margins are smaller than in the
runs before clean-3 (top clock slew 54.5 ps of 60, top hold +5.5 ps, lane
signal slew 0.2843 ns of 0.32), and the whole-tile flat setup margin of
+10.5 ps rests on the lane's scan input hold budget. `runs/clean3.rst` gives
the causes.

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
both levels to GDS, runs the sign-off command on each and then the own
scripts (several hours). `make handoff HANDOFF_RUN=NAME` then writes the hand-off views of
both routed levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and
budgets by mode, floorplan DEF, pin lists and a manifest) into
`build/handoff`, and `make handoff-read` reads the tile's views as a chip flow
would, as `doc/integration.rst` describes. The flows run on eight threads unless
`NUM_CORES` says otherwise, the count at which the recorded runs were made
and repeat exactly. `build/` holds every result and can be a link to a cache
folder.
