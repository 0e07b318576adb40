Clean-3: both levels signed off from a clean checkout
=====================================================

Run
---

A fresh clone of commit 2018b1e, with ``build/`` a link to an empty folder,
ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on 2026-12-24 from
21:07 to 01:12 UTC (4 h 05 min wall, 1,555 CPU minutes, largest process
26.0 GB). ``--record`` was given because the lane's new scan chain ends move
the main figures, so both sign-off runs wrote ``runs/signoff.csv`` instead of
comparing it. Nothing was started by hand and no stage was restarted. For 19 minutes
during the top's global and detailed routing, a CI run shared the machine on
seven other cores.

Commit 2018b1e holds the locked limits of RTL freeze (the throughput goal of
4.5 cycles per edge at two columns, and both outlines as goals), the kit found
through ``$FLOW_HOME``, and the lane's chains that start and end beside their
own ports. The commits after it up to the one that adds this record change
tests of CI, the hand-off, documents and records, and no RTL, constraint,
flow setting or sign-off file.

The command's own lines
-----------------------

::

    PASS  goals        1 of 1 items passed
    SIGNOFF PASS eat_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        bench_cycles_per_edge 4.0701 (at most 4.5), die_area_um2 1.6645e+05 (at most 1.6646e+05)
    PASS  levels       eat_lane: build/signoff/eat_lane/report.json says PASS
    SIGNOFF PASS eat_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: all runs passed
    own checks: all passed
    make signoff: both levels signed off and every own check passed

The lane's goal is its outline, 23,300 um2 against 23,310. Its mutant draw
left the same six survivors as before (28 of 30, 16 of 20), which the
specification now answers (``runs/lane/mutants.rst``).

Before and after
----------------

Sign-off figures at SS unless named. Lane-12 and tile-10 are the last full
runs before the change (clean-2 reproduced them exactly).

.. list-table::
   :header-rows: 1

   * - figure
     - lane-12, tile-10
     - clean-3
   * - lane setup, hold (ps)
     - +34.9, +7.8
     - +30.4, +8.2
   * - lane signal slew, clock slew at TT
     - 0.2664 ns, 23.7 ps
     - 0.2843 ns, 23.2 ps
   * - lane cell area, utilization, power
     - 9,654 um2, 56.8%, 29.00 mW
     - 9,667 um2, 56.9%, 28.97 mW
   * - lane IR drop
     - 0.153%
     - 0.153%
   * - top setup, hold (ps)
     - +11.7 (to ``scan_out[3]``), +6.8
     - +52.8 (``upd_ready``), +5.5
   * - top signal slew, clock slew at TT
     - 0.2665 ns, 24.8 ps
     - 0.2777 ns, 54.5 ps
   * - top cell area, power
     - 6,408 um2, 174.66 mW
     - 6,456 um2, 174.43 mW
   * - top IR drop, sum of levels
     - 1.804%, 1.958%
     - 1.802%, 1.956%
   * - flat setup, whole tile
     - +0.7 ps to ``scan_out[3]``
     - +10.5 ps from ``scan_in[1]`` into ``u_lane0``
   * - flat hold, whole tile (FF)
     - +6.8 ps
     - +5.5 ps
   * - clock insertion, top part, lane part (SS)
     - 481.0, 213.3, 242.6 ps
     - 493.7, 209.6, 245.6 ps

The thin output margin is gone: the lane's chain 3 now ends 5.0 um from its
pin, and the top's own run reads +62.6 ps on its worst scan output. The
whole-tile flat margin moved to the other end of the chain. The path from
``scan_in[1]`` to the first flop of lane 0's chain 1 carries four ``HB1xp67``
delay cells inside the lane (one of them 324.8 ps at SS), which the lane's
hold repair put there to meet the scan input's hold budget at FF. With the
first flop now 2.35 um from its pin, no wire helps that hold, so the repair
added more delay than before. The margin is +10.5 ps, more than ten times the
old one, but it still rests on the lane's input hold budget, and the
next lane build should give the scan inputs a hold budget that matches the
top's real clock arrival instead of delay cells.

Three margins are smaller than before, and all three limits are met:

* Top clock slew at TT, 54.5 ps against 60 (was 24.8). The tree builder,
  on the new placement of the top, drives the 11 flops of
  ``u_egress/g_holding[0]`` (a gated clock) from a branch net with 66 um of
  wire, where tile-10 had a leaf net of 20 um. No clock tree setting changed.
* Top hold at FF, +5.5 ps (was +6.8), inside the egress
  (``g_holding[3].entry_data[114]`` to ``upd_data[114]``), which the change
  did not touch. The top's hold repair works to its own margin in the flow's
  extraction, and the sign-off figure moves with each placement.
* Lane signal slew, 0.2843 ns against 0.32 (was 0.2664), at the scan input of
  ``u_weight/u_weight_unit/distance_q[16]``, on one of the new long shift
  hops between the serpentine and a chain end.

Own checks
----------

All ran in the same build, from ``make own-checks`` inside ``make signoff``:
the four-state simulation (13 passed), scan shift through the lane's 6 chains
(8 passed) and the top's 29 (32 passed), SLVT share, IR split, channels, flat
timing in both modes at SS and FF (bank access met in all six stages for all
32 lane and bank pairs) and the floorplan checks of both final databases, in
which every lane chain end lies within 15 um of its pin.

Hand-off
--------

The clone was then brought to commit 630fdf6, which changes no design
source, and ``make handoff handoff-read HANDOFF_RUN=clean-3 NUM_CORES=8``
wrote the hand-off of this build in 14 min 35 s::

    handoff_floorplan: eat_tile.floorplan.def reads back the same as written (784 summary lines)
    handoff_tile_model: wrote .../eat_tile_slow.lib (753 pins, 1172 timing arcs)
    Hand-off: /work/clean3/build/handoff, run clean-3, 26 files
    handoff_read_check: PASS
    Hand-off read: the tile's abstract, models and budgets read and link in both modes

The read check reports two ``check_setup`` warnings in each mode, the resets
``presetn`` and ``rst_n`` without an input delay, which only
``set_max_delay`` bounds. ``runs/handoff/MANIFEST`` lists the 26 files.

Not run
-------

``signoff run --release`` ran on this build at both levels, each with its
own ``--out`` (``build/probe/lane-release`` at commit 2018b1e,
``build/probe/tile-release`` at 6e23167, whose design sources are those of
2018b1e)::

    SIGNOFF PASS eat_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eat_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the record that clean-3 wrote. A repeat of the build on another
machine and a clean ``make test`` at the commit of this record were not run.
