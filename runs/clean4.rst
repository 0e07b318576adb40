Clean-4: both levels signed off from a clean checkout
=====================================================

Run
---

A fresh clone of commit 8af0287, with ``build/`` a link to an empty folder,
ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on 2026-12-26 from
03:26:53 to 07:16:10 UTC (3 h 49 min wall). The one command built both
levels from synthesis to GDS, ran the lane's slew ECO, wrote the lane's
views, ran the sign-off command at both levels and then every own check.
Nothing was started by hand and no stage was restarted. For its first 18
minutes a CI run of the same commit shared the machine on seven other
cores. ``--record`` was given so that both sign-off runs wrote
``runs/signoff.csv`` from this build; the file they wrote is byte for byte
the committed one.

Commit 8af0287 differs from 4b65962, at which lane-17 and tile-15 were
signed off, in the hand-off budget script (b01bef8, which the flow does not
run), documents and records, and the header comment of
``flow/scripts/tile_port_buffers.tcl``.

Stages, from the build folder's database dates:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - notes
   * - lane, synthesis to global route
     - 20 min 53 s
     -
   * - lane, detailed route and final report
     - 44 min 05 s
     - detailed route 40 min 06 s, peak 23.1 GiB, 0 violations
   * - lane slew ECO
     - 34 min 46 s
     - one driver over 300 ps, as in lane-17
   * - lane views, three corners, one session each
     - 1 min 47 s
     -
   * - top, synthesis to global route
     - 26 min 46 s
     - global route +26.46 ps, no overflow
   * - top, detailed route and final report
     - 57 min 21 s
     - detailed route 50 min 56 s, peak 24.6 GiB, 0 violations
   * - top sign-off (the lane's ran beside the top's flow, 35 min)
     - 27 min 46 s
     - DRC 1,664 s of it
   * - own checks
     - 15 min 33 s
     -

The command's own lines
-----------------------

::

    Lane ECO: u_radial_table/u_sram/wd_in[39] at 406.8 ps, driven by u_radial_table/hold6413/Y
    Lane ECO: 1 drivers over 300 ps
    Lane ECO: 0 drivers over 300 ps after the ECO
    SIGNOFF PASS eat_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eat_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: all passed
    make signoff: both levels signed off and every own check passed

The lane's ``frozen`` check, against its base final database, passed (7 of
7 items).

Figures
-------

Sign-off figures at SS unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack
     - +30.3 ps
     - +31.4 ps (``u_crossbar`` queue 1 to queue 3)
   * - hold slack (FF)
     - +8.0 ps
     - +4.6 ps (``u_egress`` holding entry to ``upd_data[137]``)
   * - worst output setup slack
     - -
     - +70.8 ps (``scan_out[27]``)
   * - worst signal slew
     - 0.265 ns
     - 0.2622 ns, every pin held to 320 ps
   * - clock slew at TT
     - 27.5 ps
     - 29.3 ps
   * - static IR drop
     - 0.153%
     - 1.800%
   * - power on the workload
     - 28.935 mW
     - 174.41 mW, four lanes in
   * - cell area
     - 9,664.7 um2
     - 6,634.1 um2
   * - synthesized cells, placed cells
     - 65,004, 74,882
     - 28,259, 49,788

Own checks, from ``make own-checks`` inside the run: ``xcheck`` (13
passed), ``scan-lane`` (8, 6 chains), ``scan-tile`` (32, 29 chains),
``slvt-share`` (2.6% of 349,316 cells), ``ir-split`` (0.1533% + 1.8001% =
1.9534%), ``check-channels`` (9.990 um), the final floorplan checks of both
levels, and flat timing::

    SS func  PASS setup whole tile: 25.0 ps, scan_in[0] to u_lane0/u_result/u_tail/data_q[222]$_DFFE_PP_/SI
    SS func  PASS clock insertion: maximum 511.7 ps at u_crossbar/g_queue[1].u_queue/req_credit$_SDFF_PN0_/CLK, cap 600 ps
    SS func  flat_timing: minimum insertion 332.8 ps at u_bank4/u_sram/clk, spread 179.0 ps
    SS func  flat_timing: top part at most 220.7 ps against its 250 ps share, lane part at most 248.0 ps against its 300 ps share
    FF func  PASS hold whole tile: 4.6 ps, u_egress/g_holding[1].entry_data[137]$_DFF_P_/QN to u_egress/upd_data[137]$_DFFE_PP_/D
    FF func  PASS hold inside u_lane0: 8.8 ps
    flat timing: all runs passed

Bank access met all six stages for all 32 lane and bank pairs at SS and
FF.

Repeatability
-------------

Clean-4 gives every figure of lane-17 and tile-15 again, and the same
layout. With the header dates left out, the top's final DEF is the same as
tile-15's line for line, and the lane's ECO DEF differs from lane-17's in
one net name only: ``u_scheduler/pick$func$/work/clean4/rtl/eat_lane_scheduler.v:133$8961.$result``,
a name that synthesis builds from the path of the source file and so from
the checkout's folder. Of the 26 hand-off files, 21 have the same SHA-256
as tile-15's hand-off; the five that differ are both GDS files (their
timestamps and the three text records of that net name), both SPEF files
(the date line, and in the lane's the same net name) and the lane's
netlist (the same net name). The layout picture of the routed top,
written from clean-4's database by ``flow/scripts/tile_images.tcl``, is
byte for byte ``runs/tile/tile_routed.png``.

Hand-off
--------

``make handoff handoff-read HANDOFF_RUN=clean-4 NUM_CORES=8`` in the same
clone and build, at 8af0287, wrote the hand-off in 10 min 42 s and read
it back::

    handoff_tile_model: wrote .../eat_tile_slow.lib (753 pins, 1172 timing arcs)
    Hand-off: /work/clean4/build/handoff, run clean-4, 26 files
    handoff_read_check: check_setup gives 2 warnings
    handoff_read_check: PASS
    Hand-off read: the tile's abstract, models and budgets read and link in both modes

The two warnings are ``presetn`` and ``rst_n``, which the SDC bounds by
``set_max_delay`` alone. ``runs/handoff/MANIFEST`` lists the 26 files.

CI
--

``.ci/run`` from a fresh clone of 8af0287, with an empty ``HOME``, on cores
8 to 14 beside the lane's flow, passed in 17 min 43 s. The same from a
fresh clone of 789e672, which adds this record and the README and
integration notes' figures, passed in 16 min 50 s on an otherwise idle
machine.

Not run
-------

``signoff run --release`` was not run on this build. Total CPU time and the
peak memory of the whole run were not measured; the peaks above are the
detailed routers' own figures. The build was not repeated on another
machine.
