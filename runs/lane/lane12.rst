Lane-12: HB1xp67 delay cells for the tree step's hold repair
=============================================================

Lane-12 is the lane of commit 0617e78: lane-11 (``runs/lane/lane11.rst``)
with ``LANE_CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_*``, which lets the tree
step's repair use the smallest delay cell that the platform's don't-use list
(``*xp*``) bars. It was built in a second checkout of that commit, from
lane-11's placed database (the placement stamps were unchanged, and the
checkout's files were dated before the copied results so that the flow's
GDS target, which follows file dates, did not begin again from synthesis),
through the clock tree, global and detailed route and the final report, on
eight threads (detailed route 50 min 50 s at a peak of 24.6 GB, 0
violations). Its views were written one corner a session with ``make
lane-views``, and it was signed off in that checkout with the locked limits
compared.

Why
---

The lane's own floorplan check failed on utilization in lane-7, lane-10 and
lane-11 (57.6 to 57.9% against 54% within 3 points). Nearly every scan shift
path, a flop's QN straight into the next flop's SI, took one hold buffer:
9,968 ``BUFx2`` (727 um2, 3.2% of the 22,969 um2 core) in lane-11's final
database.

A trial of the tree step alone on lane-11's placement, with the delay cells
freed in the hook, gave (hold buffers after the tree step; worst slack after
repair on estimated wires):

.. list-table::
   :header-rows: 1

   * - cells freed
     - hold buffers
     - their area (um2)
     - setup / hold (ps)
   * - none (lane-11's flow)
     - 9,800 ``BUFx2``
     - 714
     - +1.4 / +14.8
   * - ``HB1xp67`` to ``HB4xp67``
     - 6,105 ``HB4xp67``
     - 623
     - not read
   * - ``HB1xp67``
     - 8,745 ``HB1xp67``
     - 510
     - +1.4 / +14.6

Repair picks the largest delay cell when all four are free, which saves
little area; ``HB1xp67`` (4 sites against ``BUFx2``'s 5) saves 204 um2.

Flow figures
------------

Tree step: 9,649 hold buffers (8,745 of them ``HB1xp67``), setup +1.4 ps
and hold +14.6 ps after repair. Global route added 31 slew buffers and 120
hold buffers (``BUFx2``; that stage keeps the platform's list). Final
database: 8,861 hold buffers (518 um2, 8,745 ``HB1xp67`` and 116
``BUFx2``), flow setup +34.9 ps.

``scripts/check_floorplan.py`` on the final database::

   PASS outline 172.206 x 133.380 um, aspect 1.291, wide side up, limit 1.3
   PASS placed utilization 56.8% (cells, taps and macros), target 54% within 3 points
   check_floorplan eat_lane: PASS (0 failed)

Sign-off
--------

``signoff run signoff/eat_lane.toml -j 6 --record`` in the second checkout
(30 min)::

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           drop/VSS 0.14857 %, drop/VDD 0.15329 % (at most 0.5)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS eat_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (lane-11 in brackets): setup +34.9 ps (+33.6) at SS, hold +7.8 ps
(+7.2) at FF in shift mode, clock slew at most 23.7 ps at TT, signal slew at
most 0.2664 ns, 29.00 mW (29.04), cell area 9,654 um2 (9,886), wire
323,110 um. The lane signs off and its utilization check passes.

The delay cells also sit on the lane's scan inputs, whose hold is closed at
the lane's pins, and they are slower at SS than the buffers were: the slow
view gives ``scan_in[5]`` a setup time of -39.1 ps against -97.3 ps in
lane-11's (``scan_in[4]`` -78.5 against -89.2). The top's tree step on
lane-12's views read -2.5 ps after repair, worst on ``scan_in[5]`` to
``u_lane1/scan_in[5]``, against +22.3 ps in tile-9 (``runs/tile/tile10.rst``).
