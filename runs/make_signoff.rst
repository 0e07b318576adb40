make signoff from a clean checkout (clean-1)
============================================

Run
---

A fresh clone of commit 120ea2f, with ``build/`` a link to an empty folder,
ran ``make signoff NUM_CORES=8`` on 2026-12-24 from 10:20 to 13:51 UTC
(3 h 31 min; 1,225 CPU minutes). The lane's sign-off ran beside the top's
flow on four threads, and the top's sign-off on twelve. Nothing was started
by hand, and no stage was restarted.

Commit 120ea2f, and the hand-off commits 88671a3 and 7e2060f named below,
were lost with the machine that made them and are not in the history. Their
changes since 3254e7d stand in 047847f (the ``signoff`` target and
``flow/checks.mk``) and c99268f (``make handoff``); they touched no RTL,
flow configuration, constraint or sign-off file, so clean-1 built the design
sources of 3254e7d. The build was made again on another machine as clean-2
(below).

The command's own lines
-----------------------

::

    SIGNOFF PASS eat_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN eat_tile (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    own checks: all passed
    make signoff: not signed off: eat_tile

The top's only open item is the throughput goal, 4.07 cycles per edge
against 2.25, which stands in ``signoff/pending`` (design review A2). The
``record`` check passed at both levels: the figures equal those of
``runs/signoff.csv``, written from lane-12 and tile-10. The top's ``levels``
check passed, since the lane's sign-off in the same build folder says PASS.

Repeatability
-------------

The build reproduces lane-12 and tile-10 figure for figure. The tree step's
hold repair inserted 9,649 buffers in both lane builds and global route ended
at the same slack (-0.066 ns before its repair); the top's final netlist has
the same SHA-256 as tile-10's, and the lane's differs only in one net name
that carries the checkout's path (``u_scheduler/pick$func$/work/.../eat_lane_scheduler.v``).

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - lane-12, tile-10
   * - lane setup, hold (sign-off, ps)
     - +34.9, +7.8
     - +34.9, +7.8
   * - lane power on the workload (mW)
     - 29.00
     - 29.00
   * - top setup, hold (sign-off, ps)
     - +11.7, +6.8
     - +11.7, +6.8
   * - static IR drop, lane + top (%)
     - 0.1533 + 1.8044 = 1.9577
     - the same
   * - flat setup, whole tile, SS (ps)
     - +0.7 (``scan_out[3]``)
     - +0.7
   * - flat hold, whole tile, FF (ps)
     - +6.8
     - +6.8
   * - clock insertion, SS (ps)
     - at most 481.0
     - 481.0
   * - SLVT share
     - 2.7% of 346,606 cells
     - the same
   * - channels, aspect
     - 9.990 um, 1.309
     - the same
   * - scan shift
     - 29 chains of the tile (6 a lane, 4 + 1 at the top) and 6 of the lane
       pass
     - the same

Hand-off
--------

``make handoff`` (commit 88671a3, ``NUM_CORES=4``) on lane-12 and tile-10,
whose netlists equal clean-1's, wrote 20 files in 12 minutes: the tile's
abstract (356.562 x 466.830 um, 33 M9 straps a rail as supply pins), its
Liberty models at three corners (753 pins, 1,172 arcs each), the resolved SDC
of each mode at both levels, whose reference pins equal those of the sign-off
runs' ``effective.sdc``, the pin lists (753 and 700 ports), and the flow's
GDS, netlists and SPEF. It failed as intended when pointed at a missing views
folder (``HANDOFF_LANE_VIEWS=/nonexistent``).

It was then run in the clean clone on clean-1's databases (commit 7e2060f,
``NUM_CORES=8``, 7 min 32 s). Of the 20 files, the Liberty models, abstracts
and SDCs have the same SHA-256 as those written from lane-12 and tile-10. The
GDS and SPEF differ in their date stamps, the pin lists in their header line,
which names the source database, and the lane's netlist in the one net name
that carries the checkout's path.

Clean-2: the same build on another machine
==========================================

Run
---

The machine that made clean-1 was replaced, with its cache folders. A fresh
clone of commit c99268f, with ``build/`` a link to an empty folder, ran
``make signoff NUM_CORES=8`` on the new machine (15 cores, 47 GB) on
2026-12-24 from 15:25 to 19:25 UTC (4 h 00 min wall, 1,533 CPU minutes,
peak resident set 23.9 GiB, all as ``/usr/bin/time -v`` gave them). Its
design sources are those of clean-1. For part of the lane's flow, a second
clone ran the CI entry point beside it on seven cores (below), so the wall
time is not a measure of the flow alone. Nothing was started by hand, and
no stage was restarted. The make ended with status 2, as it must while the
top is not signed off.

The command's own lines
-----------------------

::

    SIGNOFF PASS eat_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN eat_tile (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    own checks: all passed
    make signoff: not signed off: eat_tile

The ``record`` check passed at both levels (17 of 17 items for the lane, 18
of 18 for the top): every figure that ``runs/signoff.csv`` holds from lane-12
and tile-10 came out the same on the new machine.

Figures read from ``build/signoff_logs/own_checks.log``
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2
   * - flat setup, whole tile, SS, func (ps)
     - +0.7 (``u_lane0/u_array/query[0].part[40]`` to ``scan_out[3]``)
   * - flat hold, whole tile, FF, func and shift (ps)
     - +6.8 (``u_egress/g_holding[1].entry_data[107]`` to ``u_egress/upd_data[107]``)
   * - setup and hold inside each lane, flat, SS (ps)
     - +34.9, +26.2
   * - clock insertion, SS (ps)
     - 309.5 (``u_bank0/u_sram/clk``) to 481.0 (``u_registers/rdata_q[63]``), cap 600
   * - bank access, stage 6, worst at SS (ps)
     - 725.8, ``u_lane0`` bank 0
   * - SLVT share
     - 2.7% of 346,606 cells (top 19.7% of 47,270, lane 0.0% of 74,834)
   * - static IR drop, lane
     - 0.1533% (from ``build/signoff/eat_lane/report.json``)
   * - channels, aspect
     - 9.990 um both, 1.309
   * - scan shift
     - 6 chains of the lane and 29 of the tile, each traced and measured

CI on the new machine
---------------------

A second fresh clone of c99268f ran ``.ci/run`` with an empty ``HOME``,
pinned to seven cores beside clean-2: ``make test: all steps passed`` in
43 min 27 s.

Hand-off
--------

``make handoff NUM_CORES=3`` then ran in the clean-2 clone on its
databases (commit c99268f, 14 min 20 s, beside the top's sign-off DRC) and
wrote 20 files with the manifest. The tile's Liberty models hold 753 pins and
1,172 timing arcs at each corner, and their clock tree paths equal those in
``doc/integration.rst`` to the 0.1 ps shown there. The checksums of the
earlier hand-off were lost with the old machine, so the files were not
compared byte for byte.

The manifest of that hand-off, as ``flow/handoff.mk`` wrote it, is kept in
``runs/handoff/MANIFEST`` (commit, source databases and the SHA-256 of each
file), so that a later hand-off can be compared with it byte for byte.
