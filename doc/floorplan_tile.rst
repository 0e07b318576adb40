Tile floorplan
==============

The tile top ``eat_tile`` is a rectangle of four lane partitions around a
center band. The two upper lanes and the two lower lanes each stand side by
side with a plain channel between them. The band between the upper and lower
pairs holds the eight node memory banks at its west and east ends and the
crossbar column in the middle, so the data runs west to east through the band
and every lane reaches it from the edge that faces it.

.. code-block:: text

          west                                                  east
   +-------------------------+--+-------------------------+
   |  u_lane0 (MX)           |ch|  u_lane1 (R180)         |
   |              pins here  v  v  pins here              |
   +-----+--+-----+-+--------------------+-+-----+--+-----+
   | b3  |e | b1  |p|                    |p| b5  |e | b7  |
   +-----+s +-----+f|   crossbar column  |f+-----+s +-----+
   | b2  |c | b0  |r|                    |r| b4  |c | b6  |
   +-----+--+-----+-+--------------------+-+-----+--+-----+
   |              pins here  ^  ^  pins here              |
   |  u_lane2 (R0)           |ch|  u_lane3 (MY)           |
   +-------------------------+--+-------------------------+
                  south: clk, pclk, resets, APB, scan

You build the floorplan with ``make tile-floorplan``. Every object is found by
query: the lanes by their master ``eat_lane`` and their instance number, the
banks by their master ``fakeram7_256x256`` and the number in ``u_bankN``.
The scripts are ``flow/scripts/tile_die.tcl`` (die),
``tile_pins.tcl`` (pins), ``tile_macros.tcl`` (lanes, banks, blockages),
``tile_pdn.tcl`` (grid) and ``tile_tracks.tcl`` (routing tracks).

Die
---

The die follows from the lane outline, the band and the channel.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - lane outline
     - read from the lane's abstract (2,444 sites by 376 rows)
     - 131.976 x 101.520 um
   * - band
     - two banks of 84.0 um stacked, plus about 3 um to each lane for the
       bank rows' access, at least 174 um, rounded up to whole rows
       (645 rows of 0.27 um)
     - 174.150 um
   * - channel between lanes
     - 10 um planned, at most 12 um, in whole sites (185 of 0.054 um)
     - 9.990 um
   * - die height
     - twice the lane height plus the band
     - 377.190 um
   * - die width
     - twice the lane width plus the channel, at least the height over 1.4
       (269.42 um)
     - 273.942 um
   * - aspect
     - height over width, at most 1.4
     - 1.377

If a later lane is narrower than the height over 1.4 allows, ``tile_die.tcl``
widens the die and gives the extra width to the band's west and east ends, so
the lanes keep their 10 um channel in the middle.

Lanes
-----

The lane abstract has its pins in the east half of its north edge. Each lane
is turned so that its pin window faces the band and lies next to the channel:

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - pin window
   * - ``u_lane0``
     - north-west
     - MX
     - south edge, east half
   * - ``u_lane1``
     - north-east
     - R180
     - south edge, west half
   * - ``u_lane2``
     - south-west
     - R0
     - north edge, east half
   * - ``u_lane3``
     - south-east
     - MY
     - north edge, west half

The lane pins alternate between M3 and M5. With the platform's tracks (M3 from
9 nm on a 36 nm pitch, M5 from 12 nm on a 48 nm pitch), no position of a lane
turned in x (R180 or MY) puts both layers' pins on track, because mirroring
maps the two offsets onto residues that differ by 6 nm. Both levels therefore
start their M5 tracks at 9 nm (``tile_tracks.tcl``). The M3 and M5 tracks then
repeat together every 144 nm. An unturned lane starts on that period, and a
lane turned in x ends 18 nm past it, so the east lanes stand 36 nm short of
the east edge and the channel is 9.954 um wide. The lane flow must use the same
M5 offset for its pins.

The channels carry the south pins' wires, the clock trunk and buffers only.
Soft placement blockages cover them, so global placement leaves them empty
while repair and clock buffers can still land there. The five rows under the
south pins are removed, because the M5 pins cut the grid's M5 straps at the die
edge and would leave those rails unfed.

Bank blocks
-----------

Each end of the band holds a block of 2 x 2 banks, about 74.5 x 168.2 um.
The fakeram pins lie on one 84 um edge on M4. The inner banks face the crossbar
column across a pin front, and the outer banks face an escape channel at the
inner banks' backs. The outer banks' wires leave the escape channel on M5 and
cross the inner banks on M6, which the macros leave free.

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
     - 199.422
     - R0
     - crossbar column
   * - ``u_bank6``, ``u_bank7``
     - east, outer
     - 240.678
     - R0
     - east escape channel

The lower banks sit at y = 104.256 um and the upper ones at 188.496 um, which
leaves 2.7 um of rows between each bank block and the lanes. Banks 0 to 3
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
   * - crossbar column
     - 112.9
     - none
     - request queues, bank input registers, return multiplexers and
       registers, dispatcher, egress and APB block

Crossbar column
---------------

The column is what is left of the band between the two pin fronts. It receives
eight 256-bit bank outputs, sends four 256-bit returns and takes four result
buses, all through the pin fronts and the lane pin windows above and below it.
You size it from the congestion map of the first global route
(``make tile-grt tile-images``), by moving the pin fronts (``TILE_PIN_ACCESS``)
or widening the band ends. The first global route and its figures are in
the run record of the tile.

Pins
----

The top's signals route on M2 to M7. The bank blocks block M1 to M4 across
most of the band's height, so the west and east pins use M6, which passes over
the banks to the crossbar column.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
     - span
   * - west
     - ``fill_*`` (269 pins, south part), ``edge_*`` (67 pins, north part)
     - M6
     - the band, 2 um in from each lane
   * - east
     - ``upd_*`` (268 pins)
     - M6
     - the band, 2 um in from each lane
   * - south
     - ``scan_out``, ``scan_in``, ``scan_en``, ``presetn``, ``pclk``,
       ``clk``, ``rst_n``, ``apb_*`` (124 pins, ``clk`` in the middle)
     - M5 and M7 alternately
     - inside the channel between ``u_lane2`` and ``u_lane3``

The lower lanes block M5 beside the channel, so every south pin lies inside
the channel.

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
gives 35 VDD and 48 VSS bumps, with at least three VDD and eight VSS bumps over
each bank block, whose 16 mW in 74.5 x 168 um is the densest load of the top.
``make tile-bumps`` writes the points from the built grid into
``signoff/eat_tile.power.toml``, and stops if a bank block lacks a bump of
either rail.

Clock plan
----------

``clk`` enters in the middle of the south channel and runs up the channel to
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

The top's flops form five chains, stitched by location after global placement
(``tile_scan_stitch.tcl``): four ``clk`` chains on ``scan_in[15:12]`` and
``scan_out[15:12]`` and one ``pclk`` chain on bit 16. The six synchronizer
first stages (``*stage_meta*``) stay plain flops and off the chains. The first
synthesis gave 6,722 scan flops on ``clk`` (four chains of at most 1,681) and
92 on ``pclk``, against the limit of 2,000 a chain.
