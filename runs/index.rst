Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Figures are at the SS corner with scan flops, clock gates, derates
and uncertainty in. A dash means the stage was not reached. ``runs/signoff.csv`` holds the main
figures of the last full sign-off runs of the current flow, written by
``signoff run --record`` (clean-4, whose figures equal lane-17's and
tile-15's; earlier runs' figures are in their records).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane-1
     - ``eat_lane``, COLUMNS 4, first mapping
     - detailed placement
     - -208
     - -4,135
     - -
     - -
     - -
     - 12,447
     - ``runs/lane/first_real_place.rst``
   * - lane-2
     - ``eat_lane`` 700a03f, COLUMNS 2, abc
     - detailed placement
     - +11
     - 0
     - -
     - -
     - -
     - 8,647 at synthesis
     - ``runs/lane/abc_place_cts.rst``
   * - lane-3
     - ``eat_lane`` 55f009a, COLUMNS 2, abc
     - clock tree (first tree)
     - +4 after the tree (placement: -8 on scan enable, +16 functional)
     - 0
     - +14 with a 15 ps margin
     - -
     - -
     - 8,275 at synthesis
     - ``runs/lane/abc_place_cts.rst``
   * - lane-4
     - ``eat_lane`` 85681e5, rebalanced tree, pin tracks at 9 nm
     - GDS and full sign-off (FAIL)
     - +35
     - 0
     - -6 (scan input)
     - 0
     - 0
     - 9,825
     - ``runs/lane/routed.rst``
   * - lane-5
     - ``eat_lane`` 75cec8d, fed pin window, buffered scan inputs
     - GDS and full sign-off (FAIL on ir and rtl)
     - +42
     - 0
     - +7
     - 0
     - 0
     - 9,822
     - ``runs/lane/routed.rst``
   * - lane-6
     - ``eat_lane`` dbc2ee2, constant sign bits as wires, M5 straps every 2.7 um
     - GDS and full sign-off (FAIL on ir)
     - +30
     - 0
     - +8
     - 0
     - 0
     - 9,857
     - ``runs/lane/constant_bits_and_straps.rst``
   * - tile-1
     - ``eat_tile``, stand-in lane view
     - global route, stopped
     - +102
     - 0
     - -15 (before the tree)
     - 532 after 5 iterations
     - -
     - 3,993 own cells
     - ``runs/tile/first_route.rst``
   * - tile-2
     - ``eat_tile``, stream channel, stand-in lane at the new outline
     - global route
     - -40
     - -40
     - -9 (before the tree)
     - 0 after 2 iterations
     - -
     - -
     - ``runs/tile/stream_channel.rst``
   * - tile-3
     - ``eat_tile``, first lane views with the bare lane clock
     - detailed placement
     - -3,352
     - -
     - -3,316
     - 0 after 6 iterations
     - -
     - -
     - ``runs/tile/stream_channel.rst``
   * - tile-4
     - ``eat_tile``, lane views with ideal lane clock
     - global route (pin access left out)
     - -4
     - -8
     - -8 (before the tree)
     - 0 after 3 iterations
     - -
     - 5,142 with repair buffers
     - ``runs/tile/stream_channel.rst``
   * - tile-5
     - ``eat_tile`` bcd03c4 on the routed lane's views (lane 75cec8d)
     - GDS, full sign-off (FAIL) and flat timing
     - -13.5 sign-off, -38.7 flat
     - -
     - -4.5 sign-off, -28.4 flat
     - 0
     - 1 router marker in the flow (clk and pclk pins); sign-off routing passed
     - 121,314 design area
     - ``runs/tile/routed.rst``
   * - tile-6
     - ``eat_tile`` fa2b128 on lane-6's views (lane dbc2ee2)
     - GDS and full sign-off (FAIL: 3 slew pins, levels)
     - +24.2 sign-off
     - 0
     - +3.8 sign-off
     - 0
     - 0 router markers
     - 6,181 cell area (sign-off figure)
     - ``runs/tile/tile6.rst``
   * - lane-7
     - ``eat_lane`` 224ad81, macro grid halo 0.5 um (a first build beside another lane flow was killed in detailed route, peak 20.8 GB)
     - GDS and full sign-off (FAIL: hold at FF)
     - +34.5 sign-off
     - 0
     - -2.2 sign-off (2 SRAM inputs, FF)
     - 0
     - 0
     - 9,836
     - ``runs/lane/halo_and_hold.rst``
   * - lane-8
     - ``eat_lane`` 941e470, lane-7 with a post-route hold ECO in the route step
     - GDS and full sign-off (FAIL: routing, DRC, LVS); the hook was taken out
     - +34.2 sign-off
     - 0
     - +7.7 sign-off
     - 0
     - 29,193 router markers, 16,772 DRC markers
     - 9,837
     - ``runs/lane/halo_and_hold.rst``
   * - tile-7
     - ``eat_tile`` e608006 on lane-7's views, input buffers on their ports
     - detailed route; the route step's ECO failed, no GDS
     - +4.6 (flow's extraction)
     - -
     - +3.6 (flow's extraction)
     - 0
     - -
     - -
     - ``runs/tile/tile7.rst``

   * - lane-10
     - ``eat_lane`` 96dfa26, 30 ps hold uncertainty at the SRAM clock pins in the tree step's repair, built from an empty folder
     - GDS and full sign-off (FAIL: clock slew at TT on 1 pin; the slack row is no longer needed)
     - +29.8 sign-off
     - 0
     - +7.3 sign-off
     - 0
     - 0
     - 9,891
     - ``runs/lane/lane10.rst``

   * - tile-8
     - ``eat_tile`` 96dfa26 on lane-10's views, slew margin 45%, built from an empty folder
     - GDS and full sign-off (OPEN once the electrical row left the pending list: levels, goals)
     - +25.2 sign-off
     - 0
     - +4.6 sign-off
     - 0
     - 0 router markers, DRC pass
     - 6,508 (sign-off figure)
     - ``runs/tile/tile8.rst``
   * - lane-11
     - ``eat_lane`` 40708e3, each SRAM clock pin on a leaf buffer of its own
     - GDS and full sign-off: SIGNOFF PASS, 27 passed
     - +33.6 sign-off
     - 0
     - +7.2 sign-off
     - 0
     - 0
     - 9,886
     - ``runs/lane/lane11.rst``
   * - tile-9
     - ``eat_tile`` 7ea6d54 on lane-11's views
     - GDS and full sign-off (FAIL: electrical, 2 pins over the slew limit; levels on its obsolete pending row; goals open)
     - +33.3 sign-off
     - 0
     - +2.3 sign-off
     - 0
     - 0 router markers, DRC pass
     - 6,465 (sign-off figure)
     - ``runs/tile/tile9.rst``
   * - lane-12
     - ``eat_lane`` 0617e78, HB1xp67 delay cells for the tree step's hold repair
     - GDS and full sign-off: SIGNOFF PASS, 27 passed; utilization 56.8%
     - +34.9 sign-off
     - 0
     - +7.8 sign-off
     - 0
     - 0
     - 9,654
     - ``runs/lane/lane12.rst``
   * - tile-10
     - ``eat_tile`` be640b8 on lane-12's views, south port buffers at their pins
     - GDS and full sign-off: SIGNOFF OPEN, 28 passed, open on the throughput goal
     - +11.7 sign-off
     - 0
     - +6.8 sign-off
     - 0
     - 0 router markers, DRC pass
     - 6,408 (sign-off figure)
     - ``runs/tile/tile10.rst``
   * - clean-1
     - ``make signoff`` at 120ea2f (a commit lost with its machine; design
       sources of 3254e7d) from an empty build folder: lane and top
     - GDS of both, full sign-off of both (lane SIGNOFF PASS, 28 passed; top
       SIGNOFF OPEN, 29 passed, open on the throughput goal), own checks all
       passed; equal to lane-12 and tile-10
     - +34.9 lane, +11.7 top (sign-off)
     - 0
     - +7.8 lane, +6.8 top (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 9,654 lane, 6,408 top (sign-off figures)
     - ``runs/make_signoff.rst``
   * - clean-2
     - ``make signoff`` at c99268f from an empty build folder, on a new
       machine: lane and top
     - GDS of both, full sign-off of both (lane SIGNOFF PASS, 28 passed; top
       SIGNOFF OPEN, 29 passed, open on the throughput goal), own checks all
       passed; the record check equal to lane-12 and tile-10 at both levels
     - +34.9 lane, +11.7 top (sign-off)
     - 0
     - +7.8 lane, +6.8 top (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 9,654 lane, 6,408 top (sign-off figures)
     - ``runs/make_signoff.rst``
   * - clean-3
     - ``make signoff`` at 2018b1e from an empty build folder: the lane's
       chains end beside their ports, limits of RTL freeze
     - GDS of both, full sign-off of both (lane SIGNOFF PASS, 28 passed; top
       SIGNOFF PASS, 29 passed), own checks all passed; flat setup +10.5 ps
     - +30.4 lane, +52.8 top (sign-off)
     - 0
     - +8.2 lane, +5.5 top (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 9,667 lane, 6,456 top (sign-off figures)
     - ``runs/clean3.rst``
   * - lane-13
     - ``eat_lane`` at 67bd6a8 (the two RTL mends), outline sized from the
       netlist
     - GDS and full sign-off: SIGNOFF FAIL on the die-area goal alone
       (23,329 against 23,310 um2), 27 passed
     - +35.3 sign-off
     - 0
     - +9.4 sign-off
     - 0
     - 0 router markers, DRC pass
     - 9,672 (sign-off figure)
     - ``runs/lane14_tile11.rst``
   * - lane-14
     - ``eat_lane`` 3b182a5, core held at 3,189 sites by 494 rows
     - GDS and full sign-off: SIGNOFF FAIL on one slew pin
       (``u_radial_table/hold6413/Y``, 0.5359 ns at SS), 27 passed
     - +29.3 sign-off
     - 0
     - +7.7 sign-off
     - 0
     - 0 router markers, DRC pass
     - 9,665 (sign-off figure)
     - ``runs/lane14_tile11.rst``
   * - tile-11
     - ``eat_tile`` b89176b on lane-14's views
     - GDS; sign-off cut off by the end of the session
     - +36.8 (flow's final report)
     - 0
     - +6.1 (flow's final report)
     - 0
     - 0 router violations
     - 6,777 (flow's final report)
     - ``runs/lane14_tile11.rst``
   * - lane-15
     - ``eat_lane`` eb9f18a, slew ECO on lane-14
     - ECO's detailed route over the old wires: 1,797,996 violations after
       the first pass, then a crash
     - -
     - -
     - -
     - -
     - -
     - -
     - ``runs/lane_eco.rst``
   * - lane-16
     - ``eat_lane`` 6db4f6a, slew ECO on lane-14, full reroute
     - GDS and full sign-off: SIGNOFF FAIL on ``frozen``, ``routing``,
       ``drc``, ``lvs`` (the router's patches lost), 25 passed
     - +30.3 sign-off
     - 0
     - +8.0 sign-off
     - 0
     - 0 router violations; 14,756 minimum-area markers in sign-off
     - 9,665 (sign-off figure)
     - ``runs/lane_eco.rst``
   * - tile-12
     - ``eat_tile`` 6db4f6a on lane-16's views
     - stopped in detailed routing, because lane-16 had to be routed again
     - -
     - -
     - -
     - -
     - -
     - -
     - ``runs/lane_eco.rst``
   * - lane-17
     - ``eat_lane`` 3e6484b, slew ECO on lane-14, full reroute on twelve
       threads
     - GDS and full sign-off: SIGNOFF PASS, 29 passed
     - +30.3 sign-off
     - 0
     - +8.0 sign-off
     - 0
     - 0 router violations, DRC pass
     - 9,665 (sign-off figure)
     - ``runs/lane_eco.rst``
   * - tile-13
     - ``eat_tile`` 3e6484b on lane-17's views, detailed route from
       tile-12's global route
     - GDS and full sign-off: SIGNOFF PASS, 29 passed; own checks: flat
       timing FAIL, -39.8 ps at SS from ``scan_in[0]`` into ``u_lane0``
     - +21.7 sign-off (-39.8 flat)
     - 0
     - +3.2 sign-off
     - 0
     - 0 router violations, DRC pass
     - 6,617 (sign-off figure)
     - ``runs/lane_eco.rst``
   * - tile-14
     - ``eat_tile`` 80f4e94 on lane-17's views: a design-wide 320 ps slew
       limit in the SDC, east port buffers on their pins
     - GDS and full sign-off: SIGNOFF FAIL on ``clocks`` (138.05 ps at TT
       on ``u_core_sync``'s first stage); own checks all pass, flat setup
       +5.6 ps
     - +26.4 sign-off (+5.6 flat)
     - 0
     - +9.7 sign-off
     - 0
     - 0 router violations, DRC pass
     - 6,667 (sign-off figure)
     - ``runs/tile14.rst``
   * - tile-15
     - ``eat_tile`` 4b65962 on lane-17's views: synchronizer first stages
       beside their second stages
     - GDS and full sign-off: SIGNOFF PASS, 29 passed (lane-17 again: 29
       passed); own checks all pass
     - +31.4 sign-off (+25.0 flat)
     - 0
     - +4.6 sign-off and flat
     - 0
     - 0 router violations, DRC pass
     - 6,634 (sign-off figure)
     - ``runs/tile14.rst``
   * - clean-4
     - ``make signoff`` at 8af0287 from an empty build folder: both levels
       from synthesis, the lane's slew ECO included
     - GDS of both, full sign-off of both (lane SIGNOFF PASS, 29 passed; top
       SIGNOFF PASS, 29 passed), own checks all passed; the same layouts as
       lane-17 and tile-15
     - +30.3 lane, +31.4 top (sign-off; +25.0 flat)
     - 0
     - +8.0 lane, +4.6 top (sign-off)
     - 0
     - 0 router violations, DRC pass
     - 9,665 lane, 6,634 top (sign-off figures)
     - ``runs/clean4.rst``

Own checks on tile-10 with lane-12
----------------------------------

Run on 2026-12-24 in the checkout that built both, one make target each:
``make scan-tile``, ``scan-lane``, ``slvt-share``, ``check-channels`` and
``check-floorplan-final``.

.. list-table::
   :header-rows: 1

   * - check
     - databases
     - result
   * - ``make scan-tile``
     - tile-10 with lane-12 inside
     - 32 passed, 0 failed (29 chains)
   * - ``make scan-lane``
     - lane-12's final database
     - 8 passed, 0 failed
   * - ``make slvt-share``
     - tile-10 with lane-12
     - PASS: 2.7% SLVT of 346,606 cells (top 19.7% of 47,270, lane 0.0%)
   * - ``make check-channels``
     - tile-10
     - PASS: channels 9.990 um (limit 12), die 356.562 x 466.830 um, aspect 1.309 (limit 1.4)
   * - ``make check-floorplan-final``
     - lane-12 and tile-10
     - PASS on both: lane utilization 56.8%, aspect 1.291; top 0 failed

``make flat-timing NUM_CORES=4`` on the sign-off results of tile-10 and
lane-12 passes in all four runs: whole tile setup +0.7 ps (SS, to
``scan_out[3]``), hold +6.8 ps (FF), hold inside the lanes at least +8.6 ps,
bank access met for all 32 pairs, insertion at most 481.0 ps (cap 600), top
part at most 213.3 ps (share 250), lane part at most 242.6 ps (share 300).
``make ir-split``: PASS, 0.1533% + 1.8044% = 1.9577% (limit 3%).

The runs on tile-9 with lane-11 follow.

Own checks on tile-9 with lane-11
---------------------------------

Run on 2026-12-24 with ``make own-checks NUM_CORES=4`` on tile-9 with
lane-11 (the build folder of the main checkout), then ``make scan-lane`` and
``make slvt-share`` again once the lane's folder held no later tree-step
database than lane-11's final one (the first run had read a tree-step
database left by an interrupted rebuild of the previous session, which
``checks_database`` takes by date). Lane-12 was checked in its own build
folder.

.. list-table::
   :header-rows: 1

   * - check
     - databases
     - result
   * - ``make xcheck`` (four-state simulation of the RTL)
     - RTL at 7ea6d54 (unchanged since 96dfa26)
     - 13 passed, 0 failed
   * - ``make scan-lane``
     - lane-11's final database
     - 8 passed, 0 failed
   * - ``make scan-tile`` (a pattern through every chain of the final netlists)
     - tile-9 with lane-11 inside
     - 32 passed, 0 failed (29 chains)
   * - ``make check-channels``
     - tile-9
     - PASS, 0 failed
   * - ``make slvt-share``
     - tile-9 with lane-11
     - PASS: 2.6% SLVT of 352,667 cells (top 19.2% of 48,179, lane 0.0%)
   * - ``scripts/check_floorplan.py`` on the lane's final database
     - lane-11; lane-12
     - lane-11 FAIL: utilization 57.8% against 54% within 3 points; lane-12
       PASS: utilization 56.8%, outline 172.206 x 133.380 um, aspect 1.291,
       six chains of at most 1,436 flops
   * - ``scripts/check_floorplan_tile.py`` on the top's final database
     - tile-9
     - PASS, 0 failed (run by hand: in ``make own-checks`` the target
       stopped after the lane's failing check, which ``flow/checks.mk`` no
       longer does)
   * - ``make ir-split``
     - sign-off reports of lane-11 and tile-9
     - PASS: lane 0.1533% (limit 0.5%), top 1.8069% (limit 2.5%), 1.9601% together (limit 3%)
   * - ``make flat-timing`` (``NUM_CORES=4``)
     - sign-off results of tile-9 and lane-11
     - PASS in all four runs (func and shift, SS and FF). Whole tile setup
       +33.6 ps (SS), hold +2.3 ps (FF, ``upd_data[192]`` in the egress);
       inside the lanes setup +33.6 ps, hold at least +8.0 ps (FF); across
       lane boundaries hold at least +23.5 ps (FF); bank access met in all
       six stages for all 32 pairs at SS and FF; insertion at most 502.4 ps
       (cap 600), top part at most 210.5 ps (share 250), lane part at most
       244.6 ps (share 300) at SS. The whole-tile hold miss of tile-8 with
       lane-10 (-0.5 ps on ``fill_data[159]``) is gone.
