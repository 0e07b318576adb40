Tile floorplan
==============

The tile top ``eat_tile`` is a rectangle of four lane partitions around a
center band. The two upper lanes and the two lower lanes each stand side by
side with a plain channel between them. The band between the upper and lower
pairs holds the eight node memory banks at its west and east ends and the
crossbar column in the middle. Each bank block is split into a lower and an
upper row of banks, and the stream channel between the rows carries the fill,
edge and update buses from the die edges to the crossbar column, so that no
stream bus crosses a bank.

.. code-block:: text

          west                                                  east
   +-------------------------+--+-------------------------+
   |  u_lane0 (MX)           |ch|  u_lane1 (R180)         |
   |              pins here  v  v  pins here              |
   +-----+--+-----+-+--------------------+-+-----+--+-----+
   | b3  |e | b1  |p|                    |p| b5  |e | b7  |
   +-----+s-+-----+f|                    |f+-----+s-+-----+
   fill, edge ==========>  crossbar  =============> updates
   +-----+c-+-----+r|       column       |r+-----+c-+-----+
   | b2  |  | b0  |o|                    |o| b4  |  | b6  |
   +-----+--+-----+-+--------------------+-+-----+--+-----+
   |              pins here  ^  ^  pins here              |
   |  u_lane2 (R0)           |ch|  u_lane3 (MY)           |
   +-------------------------+--+-------------------------+
                  south: clk, pclk, resets, APB, scan

You build the floorplan with ``make tile-floorplan``. Every object is found by
query: the lanes by their master ``eat_lane`` and their instance number, the
banks by their master ``fakeram7_256x256`` and the number in ``u_bankN``, and
the lane pins and routing tracks from the database. The scripts are
``flow/scripts/tile_die.tcl`` (die), ``tile_pins.tcl`` (pins),
``tile_macros.tcl`` (lanes, banks, blockages) and ``tile_pdn.tcl`` (grid).
Both levels take their routing tracks from ``flow/scripts/common_tracks.tcl``,
which starts the M5 tracks at 9 nm like those of M3.

Lane views
----------

The top is placed with an abstract and a timing view of the lane that
``make tile-lane-views`` writes from the lane's placed database into
``build/eat_tile/lane_views``. The abstract blocks M1 to M6 over the whole lane
except a 0.6 um strip along the pin edge on M3 and M5, where the top reaches the
pins. Each Liberty view (slow, typical, fast) is written in a session with that
corner alone, from the lane's functional SDC with the driving cell taken off the
clock port. A placed lane has no clock tree, and its clock gates drive hundreds
of flops each, so its raw view carries 3.4 to 6.0 ns of clock tree path. While
``TILE_LANE_IDEAL_CLOCK`` is 1, the script sets those arcs to 0, so the lane's
flops are timed with the same ideal clock as the top's. Set it to 0 for views
of a lane with its tree. Timing figures of the top that rest on these views are
estimates until the lane is routed.

CI places the top on views of the lane's global placement
(``TILE_LANE_PLACED`` set to ``3_3_place_gp.odb``), the database that its lane
checks read, so it does not run the lane's repair and detailed placement. The
size, pins and routing obstructions of that abstract equal those written from
the detailed placement, and only the implant shapes of the cells differ. The
timing views have the same pins and arcs with other values, because the lane's
nets are not yet repaired. A top built with ``make tile-place`` alone is
placed on the views of the detailed placement.

Die
---

The die follows from the lane outline, the band and the channel. The values
are those of tile-10, on the outline of lane-12.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - lane outline
     - read from the lane abstract
     - 173.286 x 134.460 um
   * - bank rows
     - one 84.0 um bank in whole rows of 0.27 um (312 rows), twice
     - 2 x 84.240 um
   * - margins
     - ``TILE_BANK_MARGIN_ROWS`` rows between each bank row and its lanes
     - 2 x 2.700 um
   * - stream channel
     - ``TILE_STREAM_CHANNEL`` in whole rows (89 rows), sized below
     - 24.030 um
   * - band
     - the sum of the three lines above (733 rows)
     - 197.910 um
   * - channel between lanes
     - 10 um planned, at most 12 um, in whole sites (185 of 0.054 um)
     - 9.990 um
   * - die height
     - twice the lane height plus the band
     - 466.830 um
   * - die width
     - twice the lane width plus the channel, at least the height over 1.4
     - 356.562 um
   * - aspect
     - height over width, at most 1.4
     - 1.309

The stream channel carries 337 west pins (``fill_*`` and ``edge_*``) and 268
east pins (``upd_*``). The horizontal layers M4 and M6 give about 25 usable
tracks per um after the router's 25% derating and the M6 straps, so the west
buses need about 14 um. The channel has 24 um, which leaves room for the jogs
at the crossbar column and for repair buffers.

If a later lane is narrower than the height over 1.4 allows, ``tile_die.tcl``
widens the die and gives the extra width to the band's west and east ends, so
the lanes keep their channel in the middle.

Lanes
-----

The lane abstract has its pins in the east half of its north edge. Each lane
is turned so that its pin window faces the band and lies next to the channel:

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - x (um)
     - pin window
   * - ``u_lane0``
     - north-west
     - MX
     - 0.000
     - south edge, east half
   * - ``u_lane1``
     - north-east
     - R180
     - 183.276
     - south edge, west half
   * - ``u_lane2``
     - south-west
     - R0
     - 0.000
     - north edge, east half
   * - ``u_lane3``
     - south-east
     - MY
     - 183.276
     - north edge, west half

The lane pins alternate between M3 (tracks from 9 nm on a 36 nm pitch) and
M5 (tracks from 9 nm on a 48 nm pitch). Because both layers start at the same
offset, a lane turned in x (R180 or MY) keeps its pins on the same residues as
an unturned lane. ``tile_macros.tcl`` reads the lane's pin centres from the
abstract and tries the eight site positions nearest each die edge, taking the
one with the most pins on the top's tracks. Both columns then have all 700
pins on track, which the floorplan log states as ``Tile lanes: ... pins on
track M5 350, M3 350 of 700``. In tile-10 the east lanes stand flush with the
east edge, and the channel is 9.990 um wide. The lanes are placed with
``place_macro -exact``, because the macro placer's own snapping refuses a lane
whose pins cannot all be on track.

The channels carry the south pins' wires, the clock trunk and buffers only.
Soft placement blockages cover them, so global placement leaves them empty
while repair and clock buffers can still land there. The five rows under the
south pins are removed, because the M5 pins cut the grid's M5 straps at the die
edge and would leave those rails unfed.

Bank blocks
-----------

Each end of the band holds a block of 2 x 2 banks. The fakeram pins lie on one
84 um edge on M4. The inner banks face the crossbar column across a pin front,
and the outer banks face an escape channel at the inner banks' backs. The outer
banks' wires leave the escape channel on M5 and cross the inner banks on M6,
which the macros leave free. The stream buses no longer share M6 over the
banks with them.

.. list-table::
   :header-rows: 1

   * - banks
     - column
     - x (um)
     - orientation
     - pins face
   * - ``u_bank2``, ``u_bank3``
     - west, outer
     - 0.000
     - MY
     - west escape channel
   * - ``u_bank0``, ``u_bank1``
     - west, inner
     - 41.256
     - MY
     - crossbar column
   * - ``u_bank4``, ``u_bank5``
     - east, inner
     - 282.042
     - R0
     - crossbar column
   * - ``u_bank6``, ``u_bank7``
     - east, outer
     - 323.298
     - R0
     - east escape channel

The lower banks (even numbers) sit at y = 137.184 um and the upper ones at
245.472 um, each on the M4 track grid next to its margin rows. Banks 0 to 3
share the west write data and banks 4 to 7 the east write data, so each
block's write bus stays at its own end.

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - blockage
     - reason
   * - escape channel
     - 8.006
     - soft
     - room for the outer banks' 522 pins to rise to M5 and M6
   * - pin front of each inner bank
     - 6.0 (``TILE_PIN_ACCESS``)
     - soft
     - room for the inner banks' pins to reach M5 before the crossbar cells
   * - stream channel beside the bank blocks
     - 24.030 high
     - soft
     - the buses run through on M4 and M6 without cells in their way
   * - crossbar column
     - 195.428
     - none
     - request queues, bank input registers, return multiplexers and
       registers, dispatcher, egress and APB block

Crossbar column
---------------

The column is what is left of the band between the two pin fronts. It receives
eight 256-bit bank outputs, sends four 256-bit returns and takes four result
buses, all through the pin fronts and the lane pin windows above and below it.
You read its congestion with ``make tile-congestion``, a global route of the
placed top that allows overflow and prints the usage of every layer, and see
the map with ``make tile-images``. The route and its figures are in the run
records of the tile.

Pins
----

The top's signals route on M2 to M7. ``tile_pins.tcl`` spreads each side's pins
evenly over the free tracks of its layers, leaving out M6 tracks under or next
to the band's M6 straps.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
     - span
   * - west
     - ``fill_*`` (269 pins, lower part), ``edge_*`` (68 pins, upper part)
     - M4 and M6
     - the stream channel, 0.5 um in from each bank row
   * - east
     - ``upd_*`` (268 pins)
     - M4 and M6
     - the stream channel, 0.5 um in from each bank row
   * - south
     - ``scan_out``, ``scan_in``, ``scan_en``, ``presetn``, ``pclk``,
       ``clk``, ``rst_n``, ``apb_*`` (148 pins)
     - M5 and M7
     - inside the channel between ``u_lane2`` and ``u_lane3``

The lower lanes block M5 beside the channel, so every south pin lies inside
it.

The channel's soft blockage keeps global placement out of it, so the south
ports' buffers used to land at its band end, about 135 um from their pins,
and the port's driving cell or a register in the band drove that run of M3
alone. The routed top of tile-9 had two such pins over the 0.32 ns slew
limit (``input399/A`` on ``scan_in[13]`` at 0.339 ns, ``output423/A`` on
``apb_rdata[12]`` at 0.338 ns) where global route's estimate read 0.173 and
0.170 ns. ``tile_port_buffers.tcl``, run from the resize hook after global
placement, moves each south port's buffer onto its pin and puts ``BUFx4``
repeaters up the channel at most ``TILE_PORT_REPEATER_SPAN`` (45 um) apart,
as far as the channel's end at the band or the nearest pin of the rest of
the net. On tile-9's placement that moved 146 buffers and added 249
repeaters before repair. Repeaters all the way to the upper lanes (411 on
that placement, up to eight a net) took the scan ports' paths to -167.5 ps
before the tree step's repair and -3.5 ps after it, so beyond the channel
the nets are left to repair.

The east pins (``upd_*``) lie in the stream channel between the east bank
rows, whose soft blockage reaches about 74 um in from the east edge to the
inner banks, so global placement leaves their buffers in the crossbar
column, some 137 um from the pins. An update output's buffer would then
drive that wire and the 10 fF load alone, over the design's 320 ps slew
limit (design review F11). The same script moves each east port's buffer
onto its pin and puts the repeaters along the stream channel as far as the
inner banks (``x`` = 282.0 um): 268 buffers and 267 repeaters in clean-4.
The west ports keep their buffers where global placement leaves them, and
their pins stay within the limit (clean-4's worst slew is 0.2622 ns, inside
the crossbar).

Power grid
----------

The top carries its supply on M8 and M9 and reaches down to the band's rails,
the lanes' M6 pins and the banks' M4 pins.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M1, M2 rails
     - 0.018
     - 0.54
     - band and channel rows
   * - M5 straps
     - 0.12
     - 5.4
     - band, also over the banks, where they land on the M4 supply pins
   * - M6 straps
     - 0.288
     - 5.4
     - band
   * - M7 straps
     - 0.544
     - 10.8
     - band and channels
   * - M7 short straps
     - 0.544
     - 21.6
     - over each lane, from its M6 pins to M8
   * - M8 straps
     - 1.6
     - 10.8
     - whole die
   * - M9 straps
     - 1.6
     - 10.8
     - whole die

The M7 straps over the lanes are sparse because M7 is the top's only signal
layer there. The V6 arrays use a cut pitch of 0.078 um and the V8 arrays
0.114 um, since the default arrays break the deck's cut spacing. The platform
gives M8 and M9 no resistance, so a later stage that runs the flow's own IR
analysis must set their layer resistance first.

Bump sources
------------

The static IR analysis is fed at bumps on the M9 straps. Each bump is a 16 um
pad, and each rail has one every 50 um in x and y. The VDD array is centered
on the die, and the VSS array is offset from it by 25 um in both directions.
Each pad feeds four points along every M9 strap of its rail beneath it. This
gives 63 VDD and 48 VSS bumps, with three VDD and four VSS bumps over each
bank block, whose 16 mW in four banks is the densest load of the top.
``make tile-bumps`` writes the points from the built grid into
``signoff/eat_tile.power.toml``, and stops if a bank block lacks a bump of
either rail.

Clock tree
----------

``clk`` enters on the south edge in the channel between the lower lanes. A
trunk of buffers runs up the channel to a hub buffer in the middle of the
crossbar column, and everything on ``clk`` is clocked from the hub through one
of three branches:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - built by
   * - lanes
     - the four lane clock pins, each through a chain of its own
     - ``tile_cts_repair.tcl``
   * - banks
     - the eight bank clock pins, each through a chain of its own behind one
       shared buffer at the hub
     - ``tile_cts_repair.tcl``
   * - registers
     - the top's registers and clock gates
     - the flow's tree builder, below the hub

``tile_cts_prepare.tcl`` places the hub, builds the trunk and takes the lane
and bank clock pins off the net before the builder runs. Left on the net, the
lanes went onto the builder's macro tree together with the 14 clock gates,
three buffer levels below its root. In a first run, on a lane view with
308 ps of insertion, they reached their pins 322 to 357 ps after the tile pin.
The builder does read the lane's ``max_clock_tree_path`` arc and balances its
register tree against it (it added 62 delay buffers for that), so the top's
registers then arrived at 632 ps on average, above the 600 ps cap.

The trunk and the chains use ``BUFx16f_ASAP7_75t_SL`` every 100 um at most
(``TILE_CTS_BUFFER``, ``TILE_CTS_BUFFER_SPACING``), the last one 2 um from the
pin that it drives. At 40 um the buffers' own delay made the lane pins 380 ps
late. The hub then adds buffers ahead of the branches that are early, so that
three figures meet the latest of them at the slow corner:

* the mean clock arrival of the top's registers,
* the mean of the lanes' flops, which is the lane clock pin plus the lane's
  ``max_clock_tree_path``,
* the mean of the bank clock pins plus ``TILE_CTS_BANK_ADVANCE`` (40 ps), taken
  at the corner where the banks stand least ahead of the registers.

The banks are clocked ahead of their input registers, so those registers meet
the SRAM's 50 ps hold with fewer buffers, and the read cycle gains the same
time. The bank chains are mostly wire, which is as slow at the fast corner as
at the slow one, so banks balanced at the slow corner alone came 23 ps after
the registers at the fast corner and missed hold by 9.7 ps after extraction.
The target is the latest branch before any buffer is added. A target that
moved with each added buffer let the branches take turns and made all of them
30 ps later. The CTS log reports the balance for every lane at both corners
(``Tile clock: ...``), and the final report repeats it with extracted
parasitics.

Of the 600 ps cap, 250 ps is planned for the path from the tile pin to each
lane's clock pin, 300 ps inside a lane and 50 ps as margin. The figures after
repair at the clock tree stage, on the routed lane's views, come from the
tree of commit 75adf83 (placement estimate, not yet routed). The routed top
of commit bcd03c4, built before the banks were balanced at both corners, had
its lane clock pins at 321 to 323 ps and its registers at 585.6 ps at SS
(``runs/tile/routed.rst``). The figures are:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - slow
     - fast
   * - tile pin to each lane clock pin
     - 250.9 to 252.0
     - 178.5 to 179.6
   * - lane insertion from its view
     - 260.6
     - 165.2
   * - lanes' flops against the top registers' mean
     - -8.1 to -7.1
     - +27.2 to +28.2
   * - top registers' mean arrival
     - 519.6
     - 316.5

The wires of the lane branches do not scale with the corner while the lane's
own tree does, so at the fast corner the lanes' flops come about 28 ps after
the top's registers. That skew adds to hold on the paths into the lanes, which
hold repair covers.

The builder's own tree puts its register sinks and clock gates on separate
trees and balances them with delay buffers. ``pclk`` enters beside ``clk`` and
its tree clocks only the APB slave in the column. The tree uses
``set_wire_rc -clock -layer M5`` because the platform's clock wire estimate
is 2.7 times M5's resistance.

Repair after the tree runs in the same step, once the SDC has been read again
with the built tree, because the port budgets count from the mean register
clock arrival. ``HOLD_SLACK_MARGIN`` is 20 ps, because the top of commit
bcd03c4, repaired with 10 ps, missed hold at sign-off by 4.5 ps. At 25 ps
the repair reached its default limit of buffers (RSZ-0060 after 8,647), so
it may add up to 40% of the instance count. Paths from
a lane into the top are timed with the lane view's late clock-to-output arc,
which flat timing found 14 to 19% later than the lane's earliest output
(``runs/tile/routed.rst``), so the SDC gives the lane cell an early derate of
0.80. ``SETUP_SLACK_MARGIN`` is 20 ps and
``SLEW_MARGIN`` 45%. Extraction made a net that global-route repair had
left at its limit 30% slower (0.417 ns against 0.32 ns) and one scan input
13.5 ps late; at 30%, tile-6 still kept 3 pins over the limit (1.50 times
the repaired estimate) and tile-7 six (up to 1.62 times). At 45% tile-8 has
none, its worst at 0.2688 ns (``runs/tile/tile8.rst``).

Lane reset registers
--------------------

The last stage of the core reset pipeline is one register for each lane. After
global placement, ``tile_reset_place.tcl`` finds each register as the driver
of the lane's ``rst_n`` net (through the inverter after the register's QN
output), moves both cells to the free sites nearest the pin and locks them
there. Each then stands 1.4 um from its pin, and the lane's 400 ps input budget
is met with about 250 ps to spare (``Tile reset: ...`` in the CTS log and the
final report).

Synchronizers
-------------

The same script then moves each of the top's six synchronizers' first stage
(``stage_meta``) onto its second stage (``stage_sync``), and detailed
placement puts it beside it. Global placement
pulls a first stage towards its asynchronous input pin, away from its second
stage and out of the tree's reach (design review F12). The moves are printed
as ``Tile synchronizer: ...`` in the placement log.

Routing and final stages
------------------------

Signals route on M2 to M7, with clock nets from M4, and the supply grid takes
M8 and M9. You judge the route at global route first (``make tile-grt``), where
the flow also repairs design rules, setup and hold on the routed estimates, and
go on only with zero overflow. ``make tile-route`` runs the detailed router and
places the filler cells. ``make tile-final`` runs the final report, writes
``6_final.odb``, ``6_final.v``, ``6_final.spef`` and ``6_final.gds``, and copies
the database to ``build/eat_tile/db``. The platform has no metal fill rules,
so the fill step copies the database unchanged.

The final report needs two settings of its own. ``tile_final_rc.tcl`` gives M8
and M9 the extraction rules' sheet resistance (8.4e-3 and 8.9e-3 ohm a
square), because the platform leaves both without one and the flow's IR
analysis then stops with PSM-0021. ``tile_final_report.tcl`` reads the
extracted parasitics into the slow and the fast corner one at a time and
writes ``reports/.../tile_final.rpt``, since a single reading for every corner
left fast-corner hold a few ps away from sign-off's.

The GDS merges the lane's own GDS (``TILE_LANE_GDS``, by default the lane's
``6_final.gds``). The fakerams ship no GDS, and ``GDS_ALLOW_EMPTY = fake.*``
lets their cells stay empty in both levels. The merge matches that pattern
from the start of each empty cell's name, and any other empty cell stops it.

Each stage reruns only when its own scripts or settings change. You build on
the routed lane's views with
``make tile-final TILE_LANE_VIEWS=$(PROJECT_ROOT)/build/eat_lane/views``. Views
given this way are read as they are and never written, and a change to them
starts the top again from synthesis.

Scan
----

The tile has 29 chains. Bits 0 to 23 of ``scan_in`` and ``scan_out`` go
straight to the lanes' own chains (lane ``l`` uses bits 6l to 6l+5). The top's
flops form five chains, stitched by location after global placement
(``tile_scan_stitch.tcl``): four ``clk`` chains on bits 24 to 27 and one
``pclk`` chain on bit 28. The six synchronizer first stages (``*stage_meta*``)
stay plain flops and off the chains. The top has 6,710 scan flops on ``clk``
(four chains of at most 1,678) and 92 on ``pclk``, against the limit of 2,000 a
chain.

Checks
------

``make check-floorplan-tile`` holds the database after global placement to
the floorplan and scan targets with ``scripts/check_floorplan_tile.py``: the
die aspect, the lanes' corners, orientations and channels of at most 12 um,
the lane pins on the band edge next to the channel, the banks' orientations and
pin edges, the soft blockages, the macro halos, the pin sides and layers,
signal layers up to M7 with supply on M8 and M9, and every chain from its
``scan_in`` to its ``scan_out`` within one clock and 2,000 flops. It prints a
line for each check and exits with 1 if any fails. ``make test`` runs it on
the placement that CI builds.

A placed database has no signal wires, so the check that no wire runs above
M7 has nothing to read there. The target passes ``--placed``, and the script
then prints a ``NOT CHECKED`` line for it instead of a pass. The wires are
checked on the routed top by ``make check-floorplan-final``. The routing
layer setting itself (``MAX_ROUTING_LAYER``) and the pin layers are checked
on the placed database as well.

``make tile-early`` runs the sign-off command's early checks on the same
database, with the lane views passed as variables.
