Lane-13, lane-14 and tile-11: the RTL mends laid out
====================================================

Runs
----

Two RTL faults were mended after RTL freeze (the specification's RTL freeze
table): the weight unit's value-read count, which wrapped in a long pass-2
stall and hung the lane (0413083), and the dispatcher's acceptance of a first
beat, which let ``edge_ready`` fall inside a destination (67bd6a8). Both
levels were laid out again in a new, empty build folder on 2026-12-25, on
eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit and command
     - result
   * - lane-13
     - ``make lane-final lane-views`` at the two mends, then
       ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at 3b7ab34
     - lane SIGNOFF FAIL on ``goals`` alone (27 passed); the top's flow
       on its views was stopped in detailed routing
   * - lane-14
     - ``make lane-final lane-views`` at 3b182a5 (held core), 1 h 19 min
     - lane SIGNOFF FAIL on ``electrical`` alone (27 passed)
   * - tile-11
     - ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at b89176b on
       lane-14's views
     - routed and written to GDS with 0 router violations; its sign-off
       was cut off by the end of the session

Lane-13: the outline grew
-------------------------

The lane's outline was sized from the netlist at each run. The weight unit's
new edge count adds about 125 cells (65,004 synthesized against 64,883), and
the derived core grew from 3,189 to 3,193 sites::

    Lane outline: placed area 12415.3 um2 at 54% gives 22991.3 um2, 3193 sites by 494 rows, 172.422 x 133.380 um, aspect 1.293
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 23329 (at most 23310)
    SIGNOFF FAIL eat_lane (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top takes its die width from the lane, and its floorplan came to
356.994 x 466.830 um, 166,656 um2 against at most 166,460. The top's run was
stopped in detailed routing, because its outline could not meet the goal.
``LANE_CORE_HELD`` now holds the lane's core at the frozen netlist's 3,189
sites by 494 rows (3b182a5), so the die is 173.286 x 134.460 um again and the
placed area sits at 54.1%::

    Lane outline: core held at 3189 sites by 494 rows, 172.206 x 133.380 um, placed area at 54.1%
    PASS  goals        1 of 1 items passed, 0 s

Lane-14: one slew miss
----------------------

Every check but one passed. The hold repair put an ``HB1xp67`` delay cell on
a radial table write data input, and the routed net behind it carries
18.0 fF (22.98 fF at the pin, against a limit of 23.04)::

    FAIL  electrical   9 of 13 items passed, 525 s
            fail slew/func/SS: 1 pins over; worst u_radial_table/hold6413/Y 0.5359 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_radial_table/hold6413/Y 0.336 ns (at most 0.32)
    SIGNOFF FAIL eat_lane (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The cell sits at (56.754, 42.390) um beside the table macro and drives only
``u_radial_table/u_sram/wd_in[39]``. The flow's own repair, on its estimated
parasitics, saw no violation there. The miss needs a scripted ECO on the
routed lane (a buffer at the macro pin, or a stronger driver, with
incremental routing), then new lane views and both sign-off runs again. That
was not done in this session.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - clean-3
     - lane-14
   * - lane setup, hold
     - +30.4 ps, +8.2 ps (FF)
     - +29.3 ps, +7.7 ps (FF)
   * - lane signal slew
     - 0.2843 ns
     - 0.5359 ns (fails), next 0.2729 ns at FF
   * - lane clock slew at TT
     - 23.2 ps
     - 27.1 ps
   * - lane die, utilization
     - 23,300 um2, 56.9%
     - 23,300 um2, 56.9%
   * - lane cells synthesized, placed
     - 64,883, not recorded
     - 65,004, 74,881
   * - lane power on the workload (TT)
     - 28.97 mW
     - 28.93 mW
   * - lane IR drop
     - 0.153%
     - 0.153%
   * - bench, coverage, mutants
     - 15 of 15, 100% and 100%, 28 of 30 and 16 of 20
     - 15 of 15, 100% and 100%, 28 of 30 and 16 of 20
   * - workload
     - 4.0701 cycles per edge
     - 4.0701 cycles per edge

The bench's new runs passed in the lane's sign-off: the release sweep of the
backpressure run and the back-to-back destinations of the framing run.
``runs/signoff.csv`` keeps clean-3's figures, because neither new run signed
off.

Tile-11
-------

``make signoff`` found lane-14 up to date, wrote its views again, ran the
lane's sign-off above beside the top's flow, and built the top on lane-14's
views. The top's die is the one of clean-3::

    Tile die: lane 173.286 x 134.460 um, band 197.910 um (733 rows: banks 2 x 312, margins 2 x 10, stream channel 89)
    Tile die: 356.562 x 466.830 um, aspect 1.309, 0.000 um added at each band end

Global route ended with no overflow, and the flow's timing after its repair
there read::

    worst slack max 22.4
    worst slack min 19.7
    tns max 0.0

The stopped run on lane-13's views read +22.6 and +19.8 ps at the same
stage. Detailed routing ended with 0 violations, and the flow's final report
(``6_report.json``, on its own extraction) gives +36.8 ps of setup, +6.1 ps of
hold, no slew or capacitance violation and a die of 166,454 um2. The top's
sign-off had just started when the session ended, so the top has no sign-off
result on the mended RTL. Its counts in the global-route database are 48,856
standard cells, 9,211 tap cells and 12 macros.

Not run
-------

The top's sign-off and the own checks (flat timing, scan shift, four-state
simulation, SLVT share, IR split, channels, floorplan checks) were not run on
lane-14 and tile-11.
``signoff run --release``, ``make handoff`` and a clean ``make test`` were not
run at the new commits.
