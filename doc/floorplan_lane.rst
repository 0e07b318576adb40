Lane floorplan
==============

The lane partition ``eat_lane`` is hardened once and placed four times at the
top, in R0, MX, R180 and MY. In R0 the center band lies north of the lane, so
the north edge carries every pin and the south edge is the far edge. The four
SRAMs stand along the far edge in two facing pairs, the logic fills the strip
above them and the whole east side, and the pins sit in the east (inner) half
of the north edge, next to the crossbar column. Every figure in this guide is
for R0; the top mirrors it.

The flow is ORFS with the team's own hooks. You run it from the repository
root:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make lane-synth``
     - Yosys at the SS corner, database ``build/eat_lane/db/1_synth.odb``
   * - ``make lane-counts``
     - cells, flops, area by cell class, Vt share and units of the
       synthesized lane, in ``build/eat_lane/lane_counts.txt``
   * - ``make lane-floorplan``
     - outline, pins, macros, taps, scan flops and power grid, ``2_floorplan.odb``
   * - ``make lane-ci``
     - the flow through global placement and scan stitching, then the flow's
       own logs are read for unconstrained endpoints, constraints that match
       nothing, illegal macros and unconnected supplies
   * - ``make check-floorplan-lane``
     - ``scripts/check_floorplan.py`` on the global placement database
       (``3_3_place_gp.odb``) and ``flow/eat_lane/config.mk``
   * - ``make lane-place``
     - repair and detailed placement, ``3_place.odb``
   * - ``make lane-cts``
     - clock tree, SRAM clock pins on leaf buffers of the register tree, timing repair,
       ``4_cts.odb``
   * - ``make lane-grt``
     - global route with repair, ``5_1_grt.odb``
   * - ``make lane-route``
     - detailed route and fill, ``5_route.odb``
   * - ``make lane-final``
     - the flow's final report and GDS, ``6_final.odb``
   * - ``make lane-eco``
     - the slew ECO on the routed lane (Slew ECO below), ``6_eco.odb``, with
       its final report, netlist, parasitics and GDS in
       ``build/eat_lane/results/asap7/eat_lane/eco``
   * - ``make lane-paths``
     - the worst setup paths by start and end register; set
       ``LANE_PATHS_STAGE`` (``3_place``, ``4_cts``, ``5_1_grt``)
   * - ``make lane-image``
     - a layout picture under ``runs/lane``; set ``LANE_IMAGE_STAGE``
   * - ``make lane-views``
     - the timing views and abstract for the top, from ``LANE_VIEW_DB``
       (``6_eco.odb`` unless you name another), in ``build/eat_lane/views``

CI runs ``lane-ci``, ``check-floorplan-lane`` and ``lane-early``, which need
nothing beyond global placement, with the flow on three threads. Each stage
keeps a stamp of the content of its inputs under ``build/eat_lane/stamps``,
so a stage reruns when a script, a setting or the RTL changes and never for
a new file date alone. Synthesis counts only the synthesis lines of
``config.mk``, and the clock tree, routing and view settings count only for
those stages, so that adding one does not place the lane again. Runs use
eight threads (``NUM_CORES=8``) unless you give another count, and repeat
exactly only at the same count.

Outline
-------

The outline is sized by ``flow/scripts/lane_floorplan.tcl`` from the
synthesized netlist, before any row exists:

.. math::

   A_{core} = \frac{(A_{cells} + \Delta_{scan}) \cdot g + A_{macros}}{0.54}

:math:`A_{cells}` is the standard cell area of the netlist after unloaded
logic has been removed, and :math:`\Delta_{scan}` is the exact growth from
each ``DFFHQNx*`` to its ``SDFHx*`` twin. The hook removes the unloaded logic
itself before it sums the area, because the floorplan step removes it anyway
and counted in the outline it leaves the placed lane below its utilization.
The factor :math:`g` (``LANE_REPAIR_GROWTH``) stands for taps and placement
repair. :math:`A_{macros}` is 3,311.7 um2 (two 16.72 x 42.0, one 8.36 x 42.0
and one 33.25 x 46.8). The hook then takes the lowest even number of 0.27 um
rows for which a whole number of 0.054 um sites gives the area at an aspect
of at most 1.3, wide side up. A margin of 0.54 um (two rows, ten sites) rings
the core, so the outer rails and their vias stay inside the die.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - first real RTL (COLUMNS 4)
     - current RTL (COLUMNS 2)
   * - standard cells after synthesis
     - 27,000 cells
     - 94,613 cells, 12,447 um2
     - 64,431 cells, 8,275 um2
   * - after unloaded logic is removed
     -
     -
     - 63,805 cells, 8,203 um2
   * - flops
     - about 4,000
     - 10,471
     - 8,360
   * - scan growth
     - included in 3,900 um2
     - 763 um2
     - 609 um2
   * - placed area at :math:`g` = 1.02
     - 7,212 um2
     - 16,787 um2
     - 12,300 um2
   * - core at 54%
     - 13,356 um2
     - 31,086 um2
     - 22,778 um2
   * - core
     - 2,444 sites by 376 rows, 131.98 x 101.52 um
     - 3,715 sites by 574 rows, 200.61 x 154.98 um
     - 3,176 sites by 492 rows, 171.50 x 132.84 um
   * - die (outline for the top)
     - 133.06 x 102.60 um
     - 201.69 x 156.06 um, aspect 1.29
     - 172.58 x 133.92 um, aspect 1.29

The first plan's 27,000 cells were written for a smaller array than the
RTL needs, and the lane's RTL came to 2.4 times that count. At RTL freeze
the planned sizes were corrected to what the RTL synthesizes to at two
columns, about 65,000 cells a lane and 28,000 at the top, with no function
added or removed. The outlines derived from them are goals in the limits:
the lane at most 23,310 um2 (173.286 x 134.460 um, sized from 54%
utilization of the frozen netlist) and the top at most 166,460 um2
(356.562 x 466.830 um, :doc:`floorplan_tile`, Die). An outline that grows
misses its goal, so the hook holds the lane's core at the frozen netlist's
3,189 sites by 494 rows (``LANE_CORE_HELD``) and prints beside it the outline
that the current netlist would give. The weight unit's edge count added after
the freeze would give 3,193 sites, and the held core puts its placed area at
54.1%. ``check_floorplan.py`` holds the utilization of the global
placement database (cells, taps and macros over the core) to 54% within 3
points. The top takes its die width from the 1.4 bound first, so it grows
with the lane.

Macros
------

``flow/scripts/lane_macros.tcl`` finds the macros by master name and pairs
them: the two ``fakeram_256x64`` in name order (``u_edge_buf0`` and
``u_edge_buf1``), then ``fakeram7_256x32`` with ``fakeram7_64x256``
(``u_score_buf`` and ``u_radial_table``). Every macro pin is on the west edge
of the LEF on M4, so the left macro of a pair is mirrored (MY) and the pin
edges of each pair face across a channel of 8 um. The backs of the two pairs
abut. No macro is turned.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
     - pin edge
   * - ``u_edge_buf0/u_sram``
     - ``fakeram_256x64``
     - MY
     - 0.540, 0.576
     - east, x = 17.260
   * - ``u_edge_buf1/u_sram``
     - ``fakeram_256x64``
     - R0
     - 25.272, 0.576
     - west, x = 25.272
   * - ``u_score_buf/u_sram``
     - ``fakeram7_256x32``
     - MY
     - 42.012, 0.576
     - east, x = 50.372
   * - ``u_radial_table/u_sram``
     - ``fakeram7_64x256``
     - R0
     - 58.374, 0.576
     - west, x = 58.374

The row of macros is 91.1 um long. Rows stop 1.08 um short of every macro,
and the power grid keeps a halo of 2 um. Each pair channel carries a soft
placement blockage up to the lower macro's top, so global placement leaves
the channel to the wires, while repair can still put hold and repair buffers
next to the pins. The hook checks that every macro lies in the core, on the
site and manufacturing grid, fixed and apart, and stops the flow otherwise.

Pins
----

``flow/scripts/lane_pins.tcl`` places all 700 signal ports in the east half
of the north edge, from the middle of the die to 1 um short of the east
corner. The interfaces follow the data flow from west to east:

#. edge stream (``edge_valid``, ``edge_data``, ``edge_last``, ``edge_credit``)
#. configuration (``cfg_*``, ``busy``, ``error``)
#. bank read request (``req_*``)
#. bank read return (``rsp_valid``, ``rsp_data``)
#. result (``res_*``)
#. reset, scan and clock (``rst_n``, ``scan_*``, ``clk`` at the inner corner,
   next to the crossbar column)

Neighbouring pins alternate between M3 and M5, and each pin is snapped to its
own layer's tracks (0.036 um on M3, 0.048 um on M5). With 700 pins in 85.3 um
the step is 0.122 um, so pins of one layer stand 0.244 um apart. A port that
belongs to no group stops the flow.

Power grid
----------

``flow/scripts/lane_pdn.tcl`` builds M1 and M2 rails on every row, M5 straps
(0.12 um, VDD and VSS every 2.7 um) and M6 straps (0.288 um, every 5.4 um),
and connects the macros' M4 supply pins to the M5 straps in a macro grid. The
M6 straps are the lane's supply pins, and the top straps its M7 to them with
``-cut_pitch`` on the M6 to M7 vias. The lane carries no supply above M6.

The M5 pitch is set by the lane's share of the static drop (0.5%). At a
5.4 um pitch the worst drop was 0.778% on VSS, at leaf clock buffers midway
between two straps, where the current runs up to 2.7 um along the 18 nm M1
and M2 rails (lane sign-off, commit 75cec8d). Halving the pitch took it
only to 0.710% (lane-6), because the worst drop sat on the first row above
the radial table SRAM. The macro grid's halo, inside which pdngen places no
core grid vias, was 2.0 um while the rows stop 1.0 um from a macro, so that
row was fed only from beyond the SRAM's ends. The halo is now 0.5 um.

No M5 or M6 strap enters the pin window, a strip 6 um deep under the east
half of the north edge. The hook obstructs M5 and M6 there while pdngen runs,
and ``lane_pdn_check.tcl`` removes the obstructions, runs
``check_power_grid`` on VDD and VSS, and stops the flow on any unconnected
supply pin. Tie cells are unplaced before the grid is built, because
``repair_tie_fanout`` drops them onto their SRAM loads, where no rail runs.

Scan
----

``flow/scripts/common_scan_replace.tcl`` runs after the taps and swaps every
``DFFHQNx*`` for the ``SDFHx*`` of the same drive and Vt, with ``SE`` on
``scan_en``. Synthesis never maps to ``DFFHQx4``, which has no scan twin. A
flop of any other kind stops the flow. Instances named in ``SCAN_EXCLUDE``
(synchronizer first stages at the top) are left off the chains. The lane has
none.

``flow/scripts/common_scan_stitch.tcl`` runs after global placement. Each
chain ``c`` starts at the scan flop nearest ``scan_in[c]`` and ends at the one
nearest ``scan_out[c]``, so that the ports' paths stay a few microns long. The
rest of the flops are ordered in a serpentine over bands of 20 rows and cut
into ``SCAN_CHAINS`` equal runs between those ends. The hops from the first
flop into the serpentine and from the serpentine to the last flop can cross
the die, but they are shift paths between two flops with the whole cycle.
The port buffers stand beside the end flops. Chains invert, because
``SDFH`` has only ``QN``. The lane has six chains of at most 2,000 flops, and
the stitcher stops when the flops exceed ``SCAN_CHAINS`` times
``SCAN_CHAIN_LIMIT``. The current RTL gives five chains of 1,436 flops and
one of 1,431.

Chains used to be cut straight from the serpentine, so that chain 3 ended in
the middle of the die and its output crossed half the lane to the pin window.
At the top that path ran on up the south channel to the tile's
``scan_out[3]``, and flat timing left it +0.7 ps at SS (tile-10). Now every
end flop lies within 7 um of its pin, and ``check_floorplan.py`` fails a
chain whose first or last flop is further than ``SCAN_END_DISTANCE`` (15 um)
from its port. The lane has no synchronizer, and the same check fails any
scan flop named like a synchronizer first stage (``*stage_meta*``, or the
patterns of ``SCAN_EXCLUDE``).

Clock tree
----------

The lane's share of the tile's clock insertion is 300 ps from its ``clk`` pin
to every flop and SRAM clock pin. The tree is built from ``BUFx12`` in LVT,
the first Vt, and ``flow/scripts/lane_cts_prepare.tcl`` sets the clock wire
estimate to M5 (``set_wire_rc -clock -layer M5``). The platform's default
estimate is 51 ohm/um against 19 on M5, which makes the builder add levels
that the routed tree does not need.

The same hook takes the four SRAM clock pins off ``clk`` before the tree is
built, because the builder gives macros a tree of their own that is clocked
well ahead of the flops around them. ``flow/scripts/lane_cts_repair.tcl``
then finds for each SRAM clock pin the nearest leaf net of the register
tree that reaches ``clk`` through buffers only, and drives the pin from a
buffer of its own (the leaf's cell), placed beside that leaf's driver and fed
from the leaf's parent net. The SRAMs so share the latency of their
neighbouring flops and never sit behind a clock gate, and their pins and
wires load no register's clock. (Hung on the leaf itself, in lane-10, the
score buffer's pin left a register on its leaf at 63.0 ps of clock slew at
TT against the sign-off limit of 60 ps.)

Before its repair, the hook gives paths captured at the four SRAM clock pins
30 ps of hold uncertainty (the SDC's 10 ps and ``LANE_CTS_SRAM_HOLD_EXTRA``)
for the flow's repair only; the stage SDC carries it to the repair at global
route, and the sign-off SDC keeps 10 ps. Routing took 15 ps of hold from the
edge buffers' write data in lane-7, which then missed by 2.2 ps at FF.

Timing repair after the tree is left to that hook (``SKIP_CTS_REPAIR_TIMING
= 1``). It sets ``::clock_tree_built``, reads the functional SDC again so that
the port budgets count from the mean register clock arrival of the built
tree, frees ``scan_en`` as at the floorplan, repairs setup and hold with a
hold margin of 15 ps, and legalizes. ``SDC_FILE`` is unset by the flow at this
stage, so the path comes in as ``LANE_CTS_SDC``.

That repair may use the delay cells named in ``LANE_CTS_HOLD_CELLS``
(``HB1xp67``), which the platform's don't-use list (``*xp*``) bars
everywhere else. Nearly every scan shift path, a flop's output straight into
the next flop's scan input, needs one cell of hold delay at FF: with ``BUFx2``
(5 sites) the tree step of lane-11 put in about 10,000 of them, 3.2% of the
core. ``HB1xp67`` has 4 sites and more delay, and on the same placement the
tree step put in 8,745 of them (510 um2) where it had put 9,800 ``BUFx2``
(714 um2), with the same worst slack. The repair at global route keeps the
platform's list.

Slew ECO
--------

The hold repair at global route can leave a weak delay cell on a wire that
detailed routing makes longer, and the flow repairs no slew after routing.
``make lane-eco`` runs
``flow/scripts/lane_eco.tcl`` on ``6_final.odb``, and ``make signoff`` runs it
after ``lane-final``. The script extracts the routed lane and lists the
driver of every net that has a pin over 300 ps at SS, 20 ps under the limit
so that rerouted neighbours keep some room. Each listed net gets a
``BUFx4f_ASAP7_75t_R`` at its driver that takes all its loads. A clock net
over the bound stops the script.

The fillers within 5 um of each new buffer are removed, every other cell is
locked while the buffers are legalized, and the gaps are filled again. The
changed nets get new guides from an incremental global route. The wires of
every signal net are then removed, and the detailed router routes the whole
lane again, which takes about as long as the routing stage. Old wires left
in place would be routed over. The script extracts the result
again and prints the slews over the bound and the paths through each buffer.

The result is the flow variant ``eco``, whose final report, netlist,
parasitics and GDS the lane's sign-off, the timing views, the top's GDS merge,
the own checks and the hand-off read. The ``[frozen]`` table of
``signoff/eat_lane.toml`` compares it with ``6_final.odb`` of the base
variant: the ports, logic, clock tree, placement, pins and outline must be
the same, except for added buffers and the fillers around them.

Timing views
------------

``make lane-views`` writes ``eat_lane_slow.lib``, ``eat_lane_typical.lib``,
``eat_lane_fast.lib`` and ``eat_lane.lef`` into ``build/eat_lane/views``, one
OpenROAD session for each corner. With several corners loaded, every view
takes the slow clock to output, which hides hold at the top. The views are
written from the functional SDC with ``::lane_clock_undriven`` set, which
leaves the driving cell off the ``clk`` port, because ``write_timing_model``
counts that cell into every arc and the top's own last tree buffer already
drives the pin. The source latency is set to zero, so the views carry the
lane's own insertion only. Views of ``6_eco.odb`` read its extracted
parasitics (``6_final.spef`` of the ``eco`` variant). Views of an unrouted
database take the placement estimate, because a database keeps no global
route.

Timing budget
-------------

Every lane port except clock, reset and scan is registered just inside the
lane, and the top registers the other side in the crossbar column (requests,
results, configuration) or in the return repeater at the lane's edge
(returns). Each boundary path is therefore a register, a wire and a register
within one 1,250 ps cycle, less 40 ps of setup uncertainty. Budgets count from
the mean clock arrival at the registers (``at_mean_arrival clk``), because the
top balances its registers to the lanes' internal flops.

The top's side of the worst path is its register's clock to output (about
55 ps at SS), up to 165 um of repeated M7 (up to 76 um across the pin window
and the lane channel and 87 um to the middle of the band, about 100 ps), and
the setup of the receiving register (about 30 ps), about 190 ps in all. The
lane's side is a port register anywhere in the lane, up to 200 um of M2 to
M6 from the pin, about the same. The cycle is split evenly with the margin
shared:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps, min / max)
     - output delay (ps, min / max)
     - left inside the lane (ps)
   * - ``edge_*``, ``req_*``, ``rsp_*``, ``res_*``, ``cfg_*``, ``busy``, ``error``
     - 0 / 600
     - 0 / 600
     - 610
   * - ``rst_n``
     - 0 / 400
     -
     - 810
   * - ``scan_en``, ``scan_in``, ``scan_out`` (functional mode)
     - 0 / 600
     - 0 / 600
     - 610
   * - every port in shift mode (10 ns)
     - 0 / 4,000
     - 0 / 4,000
     - 5,960

The top's last reset stage stands at the lane's ``rst_n`` pin, so 400 ps
covers it with room to spare, and the lane keeps 810 ps for the fan-out of
the reset to every flop. The minimum delays take no credit for the top's
clock to output, so hold is closed against the pin. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. The same figures stand as
``[[timing.port]]`` entries in ``signoff/eat_lane.ports.toml``, and the top
must meet the complement: 600 ps from its register to the lane pin and from
the lane pin to its register, counted with its own uncertainty.

The functional SDC holds ``scan_en`` at 0 and the shift SDC at 1. The flow
frees ``scan_en`` at the floorplan, so the shift paths from ``QN`` to ``SI``
are timed and repaired at the functional period as well. Both SDCs carry 5%
derates on cells and nets and 10% on the SRAMs, which have a typical view
only. No path is made false or multicycle.

Settings by stage
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - settings in ``flow/eat_lane/config.mk``
   * - synthesis
     - ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT``, empty ``ADDER_MAP_FILE``,
       no ``SYNTH_ARGS`` (abc maps with the flow's speed script at the clock
       period), ``SYNTH_HIERARCHICAL = 1``; ``DFFHQx4`` is added to
       ``DONT_USE_CELLS`` on the command line by ``flow/common.mk``
   * - timing
     - ``CORNERS = slow fast`` with the SRAM views in both
   * - floorplan
     - ``LANE_UTILIZATION = 54``, ``LANE_CORE_HELD = 3189 494``,
       ``LANE_MAX_ASPECT = 1.3``, ``LANE_REPAIR_GROWTH = 1.02``, ``LANE_PAIR_CHANNEL = 8.0``,
       ``LANE_PIN_WINDOW_DEPTH = 0.4``, ``LANE_CORE_MARGIN = 0.54``
   * - routing
     - ``MIN_ROUTING_LAYER = M2``, ``MAX_ROUTING_LAYER = M6``
   * - placement
     - ``PLACE_DENSITY = 0.58``, ``SCAN_CHAINS = 6``,
       ``SCAN_CHAIN_LIMIT = 2000``
   * - clock tree
     - ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L``, ``SKIP_CTS_REPAIR_TIMING = 1``,
       ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` as above, ``LANE_CTS_SDC``,
       ``HOLD_SLACK_MARGIN = 15``, ``LANE_CTS_SRAM_HOLD_EXTRA = 20``,
       ``LANE_CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_*``

SLVT is left out of synthesis, because the first real synthesis with
``LVT RVT SLVT`` mapped 36% of the cells to SLVT against a limit of 28%.
The first synthesis also used ``SYNTH_ARGS = -noabc``, which gave 94,613
cells at four columns. With abc mapping at two columns the functional paths
of commit 55f009a meet the period after placement, so abc stays.
