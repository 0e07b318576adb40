Top on the routed lane: clock tree, routing, sign-off and flat timing
=====================================================================

The top of commit bcd03c4 was built from synthesis to GDS on eight threads
(``make tile-final TILE_LANE_VIEWS=build/eat_lane/views``) on the views of the
routed lane of commit 75cec8d, signed off with ``signoff run
signoff/eat_tile.toml``, and timed flat with ``scripts/flat_timing.tcl`` at
the slow and fast corners in functional mode. The routed top is
``runs/tile/tile_routed.png``. An earlier top, routed on the placed lane's
views with an ideal lane clock, showed that the flow reaches GDS and was then
replaced, since its lane outline was 0.16 um wider than the routed lane's.

Floorplan and clock tree
------------------------

The die is 356.454 x 466.830 um (aspect 1.310) with 9.99 um channels between
the lanes, and every lane pin is on the top's tracks in both columns::

   Tile lanes: west column at x 0.000 um, pins on track M5 350, M3 350 of 700
   Tile lanes: east column at x 182.898 um, pins on track M5 350, M3 350 of 700

The tree runs from the south pin over a two-buffer trunk to a hub in the
crossbar column. Lanes, banks and the top's registers have their own
branches, balanced so that the lanes' inner flops land on the top's
registers::

   Tile clock: slow corner, top registers arrive at 585.6 ps on average
   Tile clock: slow corner, u_lane0/clk at 322.3 ps, its flops at 582.9 ps, -2.8 ps from the top's mean
   Tile clock: fast corner, u_lane0/clk at 227.2 ps, its flops at 392.4 ps, +28.8 ps from the top's mean

Repair after the tree inserted 4,362 hold buffers and ended at setup +0.8 ps
and hold +6.6 ps on the placement estimate. Global route had no overflow
(M6 22.3%, M7 0.7%). Detailed routing kept one M5 spacing marker between the
``clk`` and ``pclk`` pins on the south edge through its last iterations. The
final report gave setup -23.6 ps (``scan_in[2]`` into ``u_lane0``) and a design
area of 121,314 um2.

Flat timing
-----------

Both final netlists were linked in sta with every lane's parasitics read
under its instance (339,561 leaf instances, no loaded net unannotated).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, whole tile
     - -38.7 ps (``u_lane0`` chain to ``scan_out[0]``)
     - +122.7 ps
   * - hold, whole tile
     - -28.4 ps (``scan_in[24]`` to a top flop)
     - -17.9 ps
   * - setup inside each lane
     - +42.5 ps
     - -
   * - hold inside each lane
     - +29.1 ps
     - -
   * - hold across the lane boundaries
     - -2.0 to -16.6 ps
     - -6.7 to -17.9 ps
   * - bank access, 32 pairs, six stages each
     - all meet 1,250 ps (worst stage slack +501 ps, stage 4)
     - all meet
   * - clock insertion, tile pin to every flop and SRAM
     - 476.1 to 605.2 ps (cap 600)
     - -

So the 6-cycle bank access holds for every lane and bank pair in flat timing.
The insertion misses the 600 ps cap by 5.2 ps at one top register. The top's
part reaches 299.0 ps against its 250 ps share while the lanes' part stays at
252.4 ps against 300 ps, because the top's registers were balanced to the
lanes' flops and the trunk to the upper lanes is long. The hold misses across
the boundary run from lane result and configuration registers into top
registers, which flat timing sees 10 to 30 ps later than the lanes' views
suggest at the fast corner. The shift-mode flat runs were not made.

Sign-off
--------

``signoff run signoff/eat_tile.toml -j 8 --record`` ended with SIGNOFF FAIL,
24 checks passed (routing, DRC, LVS, equivalence, the RTL comparison,
gate-level simulation, bench, coverage, mutants at 29 of 30 and 20 of 20,
crossings, clocks, constraints and power among them)::

   FAIL  slack        setup/func/SS: -0.01353 ns, scan_in[2] to u_lane0/scan_in[2]; 1 of 17264 endpoints miss
                      hold/func/FF: -0.004509 ns, u_crossbar/g_return[1].u_return/rsp_data[157]$_DFF_P_/QN to u_egress/landing_data[148]$_DFFE_PP_/SI; 10 of 17258 endpoints miss
   FAIL  electrical   slew/func/SS: 71 pins over; worst place15600/Y 0.4168 ns (at most 0.32)
                      port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[28]
   FAIL  ir           drop/VDD: 6.8617 % (at most 2.5), 48 mV at u_lane1 (269.514, 400.593)
   FAIL  levels       eat_lane: build/signoff/eat_lane/report.json says FAIL
   OPEN  goals        bench_cycles_per_edge: 4.0701 (at most 2.25)

The IR run fed the grid at its 86 M8 pin shapes, because the bump sources in
``signoff/eat_tile.power.toml`` are not included in the configuration yet, so
the figure is not yet the one that the floorplan's bumps give. Each lane
counted with the 29.03 mW of its own run. Every miss stands in
``signoff/pending``.

IR drop from the bumps
----------------------

The same database was then run again with ``signoff/eat_tile.power.toml``
included (``signoff run --only ir``, commit 81fe34e of the configuration).
With the grid fed at the bump points on the M9 straps, the drop stays within
the top's 2.5% share::

   PASS  ir           drop/VDD: 1.806 % (at most 2.5), 12.6 mV at u_lane0 (86.616, 400.593)
                      drop/VSS: 1.8196 % (at most 2.5), 12.7 mV at u_lane3 (269.514, 65.853)
   note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 320 points of power.sources

Hold across the lane boundary
-----------------------------

The hold misses that flat timing found across the lane boundary were met by
the top on the lane views. The same two paths, timed both ways on the same
databases (func mode):

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - top on the views
     - flat
     - lane part, view arc / flat
   * - ``u_lane1`` ``data_q[191]`` to ``u_egress/landing_data[447]``
     - SS
     - +28.3 ps
     - -14.4 ps
     - 377.2 / 317.9 ps
   * - ``u_lane3`` ``response_data[5]`` to ``u_registers/rdata_q[101]``
     - SS
     - +22.1 ps
     - -16.6 ps
     - 391.8 / 323.6 ps
   * - ``u_lane1`` ``data_q[191]`` to ``u_egress/landing_data[447]``
     - FF
     - +7.9 ps
     - -13.7 ps
     - 218.5 / 188.0 ps
   * - ``u_lane3`` ``response_data[5]`` to ``u_registers/rdata_q[101]``
     - FF
     - +6.1 ps
     - -16.6 ps
     - 229.9 / 186.6 ps

The view's arc is before the top's derate. A view written by
``write_timing_model`` has one arc from ``clk`` to each output, the late one
(``cell_fall`` of ``res_data[191]`` is 378 ps at the smallest load in the SS
view), and the top times hold with it. Flat timing reaches the lane's output
14 to 19% sooner. Both top SDCs now give the lane cell an early cell derate
of 0.80, set only where the view is read. With it, the top on the views reads
the FF paths above at -24.9 and -28.4 ps, 11 ps below flat, so the top's hold
repair now sees these paths.
