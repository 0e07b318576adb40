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
``tile_macros.tcl`` (lanes, banks, blockages) and ``tile_pdn.tcl`` (grid). The
top uses the platform's routing tracks.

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

Die
---

The die follows from the lane outline, the band and the channel.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - lane outline
     - read from the lane abstract
     - 172.584 x 133.920 um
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
     - 465.750 um
   * - die width
     - twice the lane width plus the channel, at least the height over 1.4
     - 355.158 um
   * - aspect
     - height over width, at most 1.4
     - 1.311

The stream channel carries 336 west pins (``fill_*`` and ``edge_*``) and 268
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
     - 182.304
     - south edge, west half
   * - ``u_lane2``
     - south-west
     - R0
     - 0.000
     - north edge, east half
   * - ``u_lane3``
     - south-east
     - MY
     - 182.304
     - north edge, west half

The lane pins alternate between M3 (platform tracks from 9 nm on a 36 nm
pitch) and M5 (from 12 nm on a 48 nm pitch). A lane turned in x (R180 or MY)
maps the two offsets onto residues that differ by 6 nm from those of an
unturned lane, so no pair of top track offsets puts the pins of both kinds of
lane on track. ``tile_macros.tcl`` reads the lane's pin centres from the
abstract and tries the eight site positions nearest each die edge. It takes the
one with the most pins on the top's tracks, M5 first. The unturned lanes then
have every pin on track, and the turned lanes every M5 pin, with their M3 pins
18 nm off track. The east lanes stand 0.270 um in from the east edge, so the
channel is 9.720 um wide. The lanes are placed with ``place_macro -exact``,
because the macro placer's own snapping refuses a lane whose M3 and M5 pins
cannot all be on track. Every pin lands on track once both levels use the same
M5 offset as M3 (9 nm) for the lane's pins and routing tracks.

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
     - 280.638
     - R0
     - crossbar column
   * - ``u_bank6``, ``u_bank7``
     - east, outer
     - 321.894
     - R0
     - east escape channel

The lower banks (even numbers) sit at y = 136.656 um and the upper ones at
244.896 um, each on the M4 track grid next to its margin rows. Banks 0 to 3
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
     - 194.132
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
     - ``fill_*`` (269 pins, lower part), ``edge_*`` (67 pins, upper part)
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

Clock plan
----------

``clk`` enters in the south channel and runs up the channel to
the crossbar column. The tree is built from the middle of the column to the
four lane clock pins, which lie in the lane pin windows next to the channels,
to the eight bank clock pins and to the top's registers. Of the 600 ps cap,
250 ps is for the path from the tile pin to each lane's clock pin, 300 ps is
inside a lane and 50 ps is margin. The top's registers and the banks are
balanced to the lanes' internal flops, because every path across the lane
boundary is a single cycle. ``pclk`` enters beside ``clk`` and clocks only the
APB slave in the column.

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
line for each check and exits with 1 if any fails.

``make tile-early`` runs the sign-off command's early checks on the same
database, with the lane views passed as variables.
