Integration notes
=================

This note is for the chip that places ``eat_tile``. It lists the hand-off
files, what each rests on, and what the chip must provide at the tile's
edge. The ports and their behavior are given in Ports and registers, and the
floorplan, grid and clock tree in the Tile floorplan and Lane floorplan
guides.

State
-----

The hand-off described here is written from clean-4, the build that one
``make signoff`` made from a clean checkout of commit 8af0287, and which
passed sign-off at both levels and every own check (``runs/clean4.rst``).
``runs/handoff/MANIFEST`` lists it. Its RTL includes the two mends after RTL
freeze (the specification's RTL freeze table), its top SDC holds every pin
of the design to 320 ps of slew, and its lane carries the slew ECO. The
clock tree paths, pin and arc counts, IR figures and margins below were
measured on clean-4.

Hand-off files
--------------

You write the hand-off with ``make handoff HANDOFF_RUN=RUN``, where ``RUN``
names the run that built the databases (``clean-4``, for example). It writes
``build/handoff/eat_lane`` and ``build/handoff/eat_tile`` from the routed and
floorplan databases that the flow has built (``make signoff`` builds them).
``build/handoff/MANIFEST`` gives the run, the commit, the source databases
and every file's SHA-256, all with paths inside the checkout, and is copied
to ``runs/handoff/MANIFEST``, the only part of the hand-off that is
committed. The target never starts the flow, so it fails when a level has
not been routed, and it stops at once when ``HANDOFF_RUN`` is not set.

.. list-table::
   :header-rows: 1

   * - file
     - from
     - notes
   * - ``eat_tile.gds``, ``eat_lane.gds``
     - the flow's final GDS (``6_final.gds``), the lane's from its slew ECO
       (the ``eco`` variant)
     - the tile's GDS holds the four lanes' layout. The SRAM macros are the
       kit's ``fakeram`` abstracts, which ship no layout: their cells are
       empty in the GDS.
   * - ``eat_tile.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed top
     - 356.562 x 466.830 um, signal pins on M4 to M7. ``VDD`` and ``VSS``
       have their 33 M9 straps each as pin shapes, besides the grid's strap
       ends at the die edge; every layer from M1 to M9 is blocked
   * - ``eat_lane.lef``
     - the abstract that the top was built on (``make lane-views``)
     - 173.286 x 134.460 um, pins on M3 and M5 in the east half of the north
       edge, supply on M6
   * - ``eat_tile_{slow,typical,fast}.lib``
     - ``write_timing_model`` on both levels' routed netlists and parasitics
       linked flat, one corner a session
     - clock ports undriven, source latency 0; the functional mode
   * - ``eat_lane_{slow,typical,fast}.lib``
     - the lane's views that the top was built on, one corner a session
     - as above, from the lane's routed database
   * - ``eat_tile.v``, ``eat_lane.v``
     - the flow's final netlists, the lane's from its slew ECO
     - ``eat_tile.v`` instantiates ``eat_lane`` four times; read both for a
       flat netlist
   * - ``eat_tile.spef``, ``eat_lane.spef``
     - the flow's extraction of the routed databases (OpenRCX with the
       platform's rules)
     - one RC corner. Read ``eat_lane.spef`` into each of ``u_lane0`` to
       ``u_lane3`` with ``read_spef -path``.
   * - ``eat_tile.{func,shift}.sdc``, ``eat_lane.{func,shift}.sdc``
     - ``write_sdc`` after reading each mode's SDC on the routed database with
       its parasitics at the slow corner
     - the port budgets' reference pins are resolved, so the files read
       without the sign-off command's procedures
   * - ``eat_tile.{func,shift}.budget.sdc``, ``eat_lane.{func,shift}.budget.sdc``
     - ``flow/scripts/handoff_budgets.tcl``, from each mode's SDC read on the
       floorplan database and the insertion shares of the flat timing script
     - the timing budget of the partition (Timing budgets, below)
   * - ``eat_tile.floorplan.def``, ``eat_lane.floorplan.def``
     - ``write_def`` on the floorplan database (``2_floorplan.odb``), read back
       on the kit's and the macros' LEF
     - die, rows, tracks, macros, pins, placement blockages and the power
       grid as special nets (Floorplan, below)
   * - ``eat_tile.pins.csv``, ``eat_lane.pins.csv``
     - the routed database
     - port, direction, die edge, index along the edge, layer, position along
       the edge and pin centre in um, in edge order

What the views rest on
----------------------

Each view is only as good as the data below it, and you should read its
figures with these limits in mind:

* The SPEF files hold one RC corner, because the platform's extraction rules
  have only one. The slow, typical and fast models use them at every corner,
  and so does the sign-off command's own extraction, so wire resistance and
  capacitance do not change with the corner.
* The SRAMs ship one typical Liberty view each. Slow and fast timing of every
  path through a bank or a lane SRAM, in the SDCs, the models and the sign-off
  figures, rests on that typical view with a 10% derate, and is an estimate.
* The SRAM macros are the kit's ``fakeram`` abstracts, which ship no layout.
  Their cells are empty in both GDS files, so a DRC or LVS run of the chip
  sees no devices or wires inside the 24 macros.
* The tile's models have one combinational arc besides the register arcs,
  from ``presetn`` to ``apb_ready`` and ``apb_slverr`` (Resets, below).
* The models are written in the functional mode only. The shift mode is
  given by the SDCs and budgets alone.
* The floorplan DEF leaves out every standard cell, placed or not, the taps
  and the few tie cells that the top's floorplan places included, because
  the chip needs none of them and the taps alone would add thousands of
  components. Its only regular nets are those of the ports.

Floorplan
---------

``eat_tile.floorplan.def`` is the top as it stands after the floorplan
stage, before any standard cell is placed. It gives the die, the rows, the
eight banks and the four lanes with their orientations (``u_lane0`` to
``u_lane3`` in MX, R180, R0 and MY, which DEF writes as FS, S, N and FN), every pin, the
soft placement blockages of the channels and pin fronts, and the grid on M1
to M9 as the special nets ``VDD`` and ``VSS``. Its supply pins are the
grid's strap ends at the die edge; the abstract adds the M9 straps as pin
shapes. You can read the tile's outline, pin sides and keep-outs from it
without the routed database. ``eat_lane.floorplan.def`` is the same for the
lane, with its four SRAMs and the soft blockages of the two pair channels.

``make handoff`` reads each DEF back in a new OpenROAD session, with
``read_lef`` on the kit's technology and cell LEF, the SRAMs' LEF and, at the
top, the handed-off ``eat_lane.lef``, and then ``read_def``. It fails unless
the die, rows, macros with their sizes and places, pins, blockages and the
count of grid wires and vias are the same as in the database.

Timing budgets
--------------

The budget of a partition is what its boundary sees, as an SDC that a chip
flow can read before the partition is built. ``handoff_budgets.tcl`` reads
the level's SDC of one mode on its floorplan database, where no clock tree
exists yet and every port delay counts from the ideal clock edge, and keeps
its clocks, uncertainties, port delays, driving cells, loads, case analysis,
exceptions and a slew limit on the whole level (the tile's 320 ps, which
the chip's nets into and out of the tile must meet too). The derates are
left out, because they belong to the level's own timing. No figure is typed into the script. Every figure comes
from the constraints, except the shares of the clock insertion and the cap,
which are taken from the flat timing script that reports the built tree
against them (Tile floorplan, Clock tree). The first line of each budget
names its sources.

The ports of ``clk`` are timed against a virtual clock, ``clk_outside``,
which stands for the registers on the other side of the boundary:

.. list-table::
   :header-rows: 1

   * - budget
     - ``clk``
     - ``clk_outside``
   * - lane
     - source latency of the top's share (tile pin to lane pin), network
       latency of the lane's share
     - the same, since the top's registers are balanced to the lane's flops
   * - tile
     - network latency of both shares together, within the cap
     - the same, since the neighbours are balanced to the tile's registers

Once a partition's own tree is built and its clock is propagated, the
network latency of ``clk`` gives way to the tree, while ``clk_outside``
keeps the planned figure. ``pclk`` has no share of its own, so the APB ports
and ``scan_in[28]`` and ``scan_out[28]`` stay on ``pclk``. The resets have no
input delay and are bounded by ``set_max_delay`` from the port alone.

The planned insertion is a slow-corner figure, and the budget gives it at
every corner. The tile's models carry the tree that was built, whose delay
differs from the plan and shrinks at the fast corner. When you time the chip
on the models, propagate ``clk`` and balance the neighbours to the models'
clock tree paths (Clocks, below), not to the budget.

Reading the views
-----------------

``make handoff-read`` reads the tile's hand-off as a chip flow would, once
for each mode, with ``flow/scripts/handoff_read_check.tcl``. The session
reads the kit's technology and cell LEF from ``$FLOW_HOME`` and
``eat_tile.lef``, then the tile's models at the slow, typical and fast
corners, each in a corner of its own. It writes a wrapper with one instance
of ``eat_tile`` and the abstract's ports, links it, and reads the mode's
budget. It reports the abstract's size and pins, each model's pins and arcs,
the combinational arcs, the clocks and what ``check_setup`` finds. It fails
on a missing file, a tool error, a pin that the abstract and a model do not
share or that differs in direction, and a budget line that matches nothing
on the wrapper. The resets show up in ``check_setup`` as inputs without an
input delay, which is expected.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pins
   * - west
     - ``fill_*``, ``edge_*``
     - M4, M6
     - 337, in the stream channel between the west bank rows
   * - east
     - ``upd_*``
     - M4, M6
     - 268, in the stream channel between the east bank rows
   * - south
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - M5, M7
     - 148, inside the 9.990 um channel between ``u_lane2`` and ``u_lane3``

The pin order is that of ``eat_tile.pins.csv``, which numbers the pins of
each edge from 1 at its west or south end. ``flow/scripts/tile_pins.tcl``
spreads each edge's pins evenly over the free tracks of its layers. The
abstract blocks M1 to M9 over the whole tile, so no signal of the chip
crosses it.

Power
-----

The tile takes ``VDD`` and ``VSS`` on its M9 straps (1.6 um wide, 10.8 um
pitch, whole die, 33 a rail), which the abstract gives as pin shapes. The
session that writes the abstract adds them to its own copy of the database;
the routed database and the GDS are not changed. Its static IR analysis is fed at 16 um bumps, one
every 50 um in x and y on each rail, the ``VSS`` array offset by 25 um from the
``VDD`` array (Tile floorplan, Bump sources). The drop limit is
shared between the levels: 0.5% in the lane and 2.5% in the top, 3% in all.
Clean-4 reads 0.153% in the lane and 1.800% in the top, 1.953% together, fed at those bumps. A chip grid that feeds the tile more sparsely than that adds its own
drop on top.

Clocks
------

``clk`` is the core clock at 800 MHz (1,250 ps) and ``pclk`` the APB clock
at 100 MHz (10,000 ps). They are asynchronous: every crossing between them
goes through the tile's synchronizers, and the SDC bounds the paths between
them by ``set_max_delay -ignore_clock_latency 1250``. Both enter on the south
edge and need no phase relation to any other clock of the chip.

The tile's model carries its clock tree paths, from the clock port with no
driving cell:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``pclk`` earliest (ps)
     - ``pclk`` latest (ps)
   * - slow
     - 300.4
     - 492.6
     - 81.3
     - 88.8
   * - typical
     - 244.2
     - 382.4
     - 66.0
     - 72.0
   * - fast
     - 216.0
     - 321.5
     - 56.5
     - 61.6

(Rising edges; the falling ones are 5 to 11% longer.) With the SDC's driving
cell, flat timing at SS puts the earliest ``clk`` pin at a bank (332.8 ps,
``u_bank4/u_sram/clk``) and the latest at a top register (511.7 ps,
``u_crossbar/g_queue[1].u_queue/req_credit``), within the cap of 600 ps from
the tile pin to every flop and SRAM clock pin.

Port budgets
------------

Each port's budget is measured from the clock arrival at the register nearest
the mean arrival of its clock (the SDC's ``-reference_pin``), so the chip sees
budgets that follow the built tree. In the functional mode the budgets are
those below; in the shift mode every ``scan_*`` port has 2,000 ps. The SDCs
drive every input from a ``BUFx4_ASAP7_75t_R``, load every output with
10 fF, and hold every pin of the tile, ports included, to 320 ps of slew.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the tile (ps)
   * - ``edge_valid``, ``edge_data``, ``edge_first``, ``edge_last`` in;
       ``edge_ready`` out
     - ``clk``
     - 625
   * - ``fill_*`` in; ``fill_ready`` out
     - ``clk``
     - 500
   * - ``upd_valid``, ``upd_index``, ``upd_data`` out; ``upd_ready`` in
     - ``clk``
     - 560
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - ``clk``
     - 625
   * - ``apb_*``, ``scan_in[28]``, ``scan_out[28]``
     - ``pclk``
     - 4,000

On those budgets the top's own sign-off gives its worst output +70.8 ps of
setup slack at SS (``scan_out[27]``). The thinnest whole-tile flat setup
margin is +25.0 ps at SS, on ``scan_in[0]`` into lane 0, a path that the
lane's view reads more optimistically than flat timing does (design review
F11); the thinnest hold margin is +4.6 ps at FF, inside the egress.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain, and
each may be asserted alone (Ports and registers, Resets at the ports, gives
what the ports show). ``presetn`` also holds
``apb_ready`` and ``apb_slverr`` low through gates, so the model has a
combinational arc from ``presetn`` to those two outputs, bounded by the SDC's
``set_max_delay 10000``.

Scan
----

The tile has 29 chains: bits 0 to 23 of ``scan_in`` and ``scan_out`` run
through the lanes (six a lane), bits 24 to 27 are the top's ``clk`` chains and
bit 28 its ``pclk`` chain. ``scan_en`` high shifts every chain; the shift mode
SDC times them. No chain mixes clocks, and the synchronizers' first stages are
on no chain (Tile floorplan, Scan).
