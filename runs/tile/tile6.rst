Tile-6: bump-fed grid, lane view derate, repair margins
=======================================================

Tile-6 is the top of commit fa2b128 (clock tree step as in 895e622, which
adds the gated-branch check) on the views of lane-6 (commit dbc2ee2), built
from synthesis to GDS on eight threads (``make tile-final``) and signed off
with ``signoff run signoff/eat_tile.toml -j 6 --record`` at commit d568721.
The routed top is ``runs/tile/tile_routed.png``.

Changes against tile-5
----------------------

* ``signoff/eat_tile.power.toml`` (the bump sources written by
  ``tile_bumps.tcl``) is included in the configuration.
* The top's scan inputs are buffered at stitching, and the clock pins keep
  free tracks beside them.
* Hold, setup and slew margins of 20 ps, 20 ps and 30%, with room for hold
  buffers up to 40% of the instances.
* An early derate of 0.80 on the lane cell in both top SDCs, because the lane
  view carries only the late clock-to-output arc (``runs/tile/routed.rst``).
* The clock tree step measures each clock gate's flops against the ungated
  registers. In tile-6 the 14 gates' 3,624 flops came after the ungated
  registers (457.1 ps at SS), so no buffer was added.

Clock tree
----------

From the final report, with extracted parasitics::

   Tile clock: slow corner, top registers arrive at 487.7 ps on average
   Tile clock: slow corner, u_lane2/clk at 247.3 ps, its flops at 500.2 ps, +12.5 ps from the top's mean
   Tile clock: fast corner, u_lane2/clk at 181.6 ps, its flops at 339.9 ps, +36.3 ps from the top's mean
   Tile clock: slow corner, latest clk arrival 556.3 ps at u_registers/rdata_q\[53\]$_DFF_P_/CLK, cap 600 ps

The lane clock pins are at 239.1 to 247.3 ps, inside the 250 ps share. The
lane view gives 252.8 ps inside the lane, so the lanes' latest flops stand
near 500 ps on the views. Flat timing (``scripts/flat_timing.tcl``, both modes at SS and FF) passes on tile-6 and lane-6, with the insertion at most 521.6 ps at SS and hold across the lane boundaries at least +25.5 ps.

Repair after the tree inserted 11,819 hold buffers, global route 466 more and
548 slew buffers. Detailed routing ended with 0 violations, and the final
report gave setup +27.95 ps.

Sign-off
--------

SIGNOFF FAIL with 24 checks passed. Setup and hold now pass in both modes at
SS, TT and FF (setup +24.2 ps, hold +3.8 ps), and the IR drop passes with
the bumps::

   PASS  ir      drop/VDD: 1.8064 % (at most 2.5), 12.6 mV at u_lane0 (86.643, 400.593)
                 drop/VSS: 1.609 % (at most 2.5), 11.3 mV at u_lane0 (86.643, 400.977)
   OPEN  electrical  slew/func/SS: 3 pins over; worst input402/A 0.3365 ns (at most 0.32)
   OPEN  levels  eat_lane: build/signoff/eat_lane/report.json says FAIL
   OPEN  goals   bench_cycles_per_edge: 4.0701 (at most 2.25)

slack and ir failed only on their pending rows, which have been removed.
DRC took 3,022 s and passed, as did routing, LVS, equivalence, the RTL
comparison, gate-level simulation, bench, coverage and mutants (29 of 30,
20 of 20).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-5 (bcd03c4)
     - tile-6 (fa2b128)
   * - setup, worst
     - -13.5 ps
     - +24.2 ps
   * - hold, worst
     - -4.5 ps
     - +3.8 ps
   * - slew pins over 0.32 ns at SS
     - 71
     - 3
   * - unbuffered scan input
     - scan_in[28]
     - none
   * - static drop
     - 6.86% (fed at M8 pins)
     - 1.81% (fed at the bumps)
   * - lane clock pins at SS
     - 321 to 323 ps
     - 239.1 to 247.3 ps
   * - latest register clock at SS
     - 605.2 ps (flat)
     - 556.3 ps (final report)

Not run on tile-6 in this pass: the own checks other than the floorplan and
scan checks of the lane, and the lane's routed picture (its picture script
timed out, so ``runs/lane/lane_routed.png`` is still lane-5's).
