Tile: stream channel and the first lane views
=============================================

The first global route of the top overflowed on M6 over the inner banks, where
``fill_data`` from the west pins and ``upd_data`` to the east pins crossed the
banks beside the outer banks' read and write data. M6 is the only horizontal
layer over a bank, so those buses and the outer banks' 522 wires a row
competed for about 850 derated tracks. The crossbar column was also crowded in
its middle, at 113 um wide.

Fix
---

The bank blocks were split into a lower and an upper row, and the band gained
a 24 um stream channel between the rows (``TILE_STREAM_CHANNEL``). The west and
east pins moved into that channel on M4 and M6, on free tracks clear of the M6
straps, and a soft blockage keeps cells out of the channel beside the bank
blocks. The stream buses now reach the crossbar column without crossing a bank,
and M6 over the banks carries only the outer banks' own wires. The die grew
from 273.9 x 377.2 um to 355.2 x 465.8 um, mostly because the lane itself grew
(COLUMNS = 2 with abc mapping), which widened the crossbar column to 194 um.

The top was first placed on a stand-in abstract of the new lane outline, and
then on views written from the lane's placed database (``make
tile-lane-views``). The first such timing view carried the bare clock network
of the placed lane, whose clock gates drive hundreds of flops each:

.. code-block:: text

   timing_type : min_clock_tree_path;   values("3386.12329");
   timing_type : max_clock_tree_path;   values("6046.20557");

   -3386.1 -2176.1   macro clock tree delay
   -3352.4   slack (VIOLATED)

The view script now sets those arcs to 0 while the lane has no tree
(``TILE_LANE_IDEAL_CLOCK``), so lanes and top are both timed with ideal clocks.

Global route
------------

``make tile-congestion`` routes the placed top with overflow allowed and 30
extra iterations at most.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1181964        253566           21.45%             0 /  0 /  0
   M7             1197830          7958            0.66%             0 /  0 /  0
   Total          8374964       1963849           23.45%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:09

.. list-table::
   :header-rows: 1

   * - figure
     - first route (stand-in, 131.976 x 101.520 um lane)
     - stream channel, stand-in lane
     - stream channel, lane views
   * - die (um)
     - 273.9 x 377.2
     - 362.6 x 470.1
     - 355.2 x 465.8
   * - overflow M2, M4, M6, total
     - 120, 218, 190, 532 after 5 iterations
     - 0, 0, 0, 0 after 2 iterations
     - 0, 0, 0, 0 after 3 iterations
   * - usage M3, M6, M7
     - 51.8%, 36.7%, 1.9%
     - 35.3%, 21.0%, 0.9%
     - 37.4%, 21.5%, 0.7%
   * - wire length
     - not read
     - 1,208,831 um
     - 1,198,669 um
   * - worst setup slack at SS after placement
     - +102.1 ps
     - -40.4 ps
     - -4.2 ps
   * - worst hold slack at FF, before the tree
     - -15.4 ps
     - -8.5 ps
     - -8.0 ps

M7 still carries under 1% of the demand. Nothing needs it now: the congested
flows were horizontal, and the stream channel gives them M4 and M6 without a
bank below.

Placement timing
----------------

With the lane views, ``make tile-paths`` gives these worst paths at SS, with
scan flops, clock gates, derates and 40 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - kind
     - start
     - end
     - slack (ps)
   * - lane chain to its scan output, at rest
     - ``u_lane0`` (``scan_out[0]``)
     - ``scan_out[0]``
     - -4.2
   * - top register to register
     - ``u_crossbar/g_queue[2].u_queue/entry_valid[0]``
     - ``u_fill/u_input/out_data[113]``, through the bank 5 arbiter's grant
     - +163.4
   * - edge stream input
     - ``edge_valid``
     - ``u_dispatcher/u_input/out_data[34]``
     - +159.9
   * - update output
     - ``u_egress/upd_data[234]``
     - ``upd_data[234]``
     - +315.5
   * - lane result into the top
     - ``u_lane2/res_valid``
     - ``u_egress/landing_data[518]``
     - +506.5
   * - reset into a lane
     - ``u_reset/lane_reset_n[3]``
     - ``u_lane0/rst_n``
     - +334.9
   * - bank read cycle
     - ``u_bank6/u_sram``
     - ``u_crossbar/g_return[3].u_return/return_data[81]``
     - +447.6
   * - hold, before the tree
     - ``u_crossbar/g_wdata[0].wdata[234]``
     - ``u_bank0/u_sram/wd_in[234]``
     - -8.0

The two failing setup endpoints (``scan_out[0]`` and ``scan_out[6]``, -4.2 and
-3.6 ps) are lane chains in functional mode, where they carry the edge
stream's 625 ps budget across the 134 um from the lane pin window to the south
pins. The goal of -62 ps at placement holds. These figures rest on a placed
lane with ideal clocks and are estimates.

Synthesis merged the four last stages of the lane reset pipeline into one
register, so ``u_reset/lane_reset_n[3]`` drives the reset pins of all four
lanes instead of one stage next to each lane.

Checks
------

``make check-floorplan-tile`` passes on this database, and fails with nine
items on a copy with ``u_lane1`` turned R0, ``u_bank5`` turned MY and chain 26
cut at its first flop. ``make tile-early`` ends in SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passed (35,176 timed endpoints, 22
exceptions).

Open items
----------

* The flow's own global route (``make tile-grt``) stops in the router's pin
  access step, which ``make tile-congestion`` leaves out:

  .. code-block:: text

     [ERROR DRT-0073] No access point for u_lane3/cfg_addr[1] (eat_lane).
     [ERROR DRT-0073] No access point for u_lane1/cfg_addr[1] (eat_lane).

  The turned lanes have their M3 pins 18 nm off the top's M3 tracks, and one
  pin of each has no access point. The lane's M5 pins and M5 tracks must move
  to the M3 offset (9 nm), and the top's M5 tracks with them, so that every pin
  of every lane lands on track.
* The clock tree, hold repair and the crossings were not run. The crossing
  entries were only validated.
