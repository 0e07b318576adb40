Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Figures are at the SS corner with scan flops, clock gates, derates
and uncertainty in. A dash means the stage was not reached.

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
