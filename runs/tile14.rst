Tile-14 and tile-15: a design-wide slew limit at the top
========================================================

Runs
----

Flat timing of tile-13 missed by -39.8 ps at SS from ``scan_in[0]`` into
lane 0, because the top's net reached the lane pin with 725 ps of slew and
nothing held the lane's view pins to a limit (design review F11,
``runs/lane_eco.rst``). Both top runs below lay the top out again on
lane-17's views; the lane was not laid out again, and its sign-off was run
again beside the top's detailed route each time.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - build
   * - tile-14
     - 80f4e94
     - ``set_max_transition 320 [current_design]`` in both top SDC files;
       east port buffers onto their pins with repeaters along the stream
       channel (``tile_port_buffers.tcl``)
     - ``make tile-grt NUM_CORES=8`` on lane-17's views, then ``make
       signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, which continued from
       that global route
   * - tile-15
     - 4b65962
     - each synchronizer's first stage moved onto its second stage after
       global placement (``tile_reset_place.tcl``)
     - ``make tile-grt NUM_CORES=8`` from tile-14's global placement in a
       build folder of its own, then ``make signoff NUM_CORES=8
       SIGNOFF_FLAGS=--record`` there

Tile-14
-------

The placement hook moved 146 south and 268 east port buffers onto their
pins and added 252 and 267 repeaters::

    Tile ports: 146 south port buffers moved onto their ports, 252 repeaters at most 45 um apart up the channel to 134.5 um, nearest pins up to 397.9 um away
    Tile ports: 268 east port buffers moved onto their ports, 267 repeaters at most 45 um apart along the stream channel to 282.0 um, nearest pins up to 177.8 um away

Repair at placement then fixed 1,168 slew violations with 1,967 buffers in
1,022 nets, and the tree step inserted 12,670 hold buffers. Global route had
no overflow (23.79% of the resources used), and the flow's report at global
route gives +26.85 ps of setup and no pin over the slew limit, where the
trial of the limit alone (``runs/lane_eco.rst``) had 32 update outputs over
it. Detailed routing took 51 min 39 s on eight threads and ended with 0
violations.

The top's sign-off passed every check but ``clocks``::

    FAIL  clocks       14 of 16 items passed, 370 s
            fail slew/func/TT: 138.05 ps (at most 60), u_reset/u_core_sync/stage_meta$_DFF_P_/CLK; 1 of 6812 pins over
            fail slew/shift/TT: 138.05 ps (at most 60), u_reset/u_core_sync/stage_meta$_DFF_P_/CLK; 1 of 6812 pins over
    SIGNOFF FAIL eat_tile (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Global placement had put that synchronizer's first stage at (172.9, 38.3) um,
next to the ``rst_n`` input buffer, and its second stage at (170.1,
146.5) um. The tree served it from the branch buffer
``clkbuf_5_0__f_clk_hub19854_regs`` at y = 133.65 um, over some 95 um of
wire (design review F12). The other figures of that sign-off at SS: setup
+26.4 ps (``scan_in[3]`` to ``u_lane0/scan_in[3]``), hold +9.7 ps (FF,
``u_egress`` holding entry into ``landing_data[790]``), worst signal slew
0.2772 ns with every pin of the design now held to 320 ps, static IR drop
1.800%, power 174.25 mW.

``make own-checks`` passed every check, flat timing included::

    PASS setup whole tile: 5.6 ps, scan_in[3] to u_lane0/u_result/u_tail/data_q[254]$_DFFE_PP_/SI
    PASS hold whole tile: 24.6 ps, fill_data[39] to u_fill/u_input/out_data[39]$_DFFE_PP_/D
    PASS setup across the u_lane0 boundary: 5.6 ps, scan_in[3] to u_lane0/u_result/u_tail/data_q[254]$_DFFE_PP_/SI
    PASS clock insertion: maximum 494.5 ps at u_fill/u_input/skid_data[235]$_DFFE_PP_/CLK, cap 600 ps
    flat_timing: top part at most 209.2 ps against its 250 ps share, lane part at most 248.0 ps against its 300 ps share
    flat timing: all runs passed

At FF the whole tile's hold was +8.8 ps, inside lane 0. Lane 0's scan inputs
keep the smallest flat margin: the top's own sign-off gives +26.4 ps on the
same port, so the lane's view still reads that path about 21 ps
optimistically. The other own checks: ``xcheck`` 13 passed, ``scan-lane``
8, ``scan-tile`` 32 (29 chains), ``slvt-share`` 2.6% of 349,746 cells,
``ir-split`` 1.9534%, ``check-channels`` 9.990 um, and the top's floorplan
check on the final database.

Tile-15
-------

The placement hook moved the top's six synchronizer first stages onto their
second stages, by 1.1 to 111.0 um, before the port buffers::

    Tile synchronizer: u_reset/u_apb_sync/stage_meta$_DFF_P_ onto u_reset/u_apb_sync/stage_sync$_DFF_P_, moved 11.4 um
    Tile synchronizer: u_reset/u_core_sync/stage_meta$_DFF_P_ onto u_reset/u_core_sync/stage_sync$_DFF_P_, moved 111.0 um
    Tile ports: 146 south port buffers moved onto their ports, 254 repeaters at most 45 um apart up the channel to 134.5 um, nearest pins up to 397.9 um away
    Tile ports: 268 east port buffers moved onto their ports, 267 repeaters at most 45 um apart along the stream channel to 282.0 um, nearest pins up to 177.8 um away

Repair at placement fixed 1,167 slew violations with 1,967 buffers in 1,022
nets, and the tree step inserted 11,990 hold buffers. After the tree,
``u_core_sync``'s first stage stands at (170.7, 146.1) um and shares the
leaf buffer ``clkbuf_leaf_262_clk_hub19856_regs`` with its second stage.
Global route had no overflow (23.83%) and +26.46 ps of setup with no pin
over the slew limit. Detailed routing took 53 min 19 s on eight threads and
ended with 0 violations; the flow's final report gives +31.41 ps of setup.

The lane's sign-off, run again beside the top's route, passed (29 passed,
setup +30.3 ps, hold +8.0 ps). The top's sign-off passed every check::

    PASS  clocks       16 of 16 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 109 s
    PASS  slack        36 of 36 items passed, 113 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  lvs          7 of 7 items passed, 742 s
    PASS  routing      6 of 6 items passed, 756 s
    SIGNOFF PASS eat_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - tile-13
     - tile-15
   * - setup slack
     - +21.7 ps
     - +31.4 ps (``u_crossbar`` queue 1 to queue 3)
   * - hold slack (FF)
     - +3.2 ps
     - +4.6 ps (``u_egress`` holding entry to ``upd_data[137]``)
   * - worst signal slew, every pin held to 320 ps
     - 0.2842 ns (standard cell pins only)
     - 0.2622 ns
   * - clock slew at TT
     - 26.5 ps
     - 29.3 ps
   * - static IR drop (VDD)
     - 1.800%
     - 1.800%
   * - power on the workload, four lanes in
     - 174.34 mW
     - 174.41 mW
   * - synthesized cells, placed cells
     - 28,259, 50,298
     - 28,259, 49,788
   * - wire length
     - -
     - 1,156,178 um

``make own-checks`` passed every check: ``xcheck`` (13 passed),
``scan-lane`` (8), ``scan-tile`` (32, 29 chains), ``slvt-share`` (2.6% of
349,316 cells), ``ir-split`` (1.9534% together), ``check-channels``
(9.990 um), flat timing and the final floorplan checks of both levels. Flat
timing::

    SS func  PASS setup whole tile: 25.0 ps, scan_in[0] to u_lane0/u_result/u_tail/data_q[222]$_DFFE_PP_/SI
    SS func  PASS hold whole tile: 14.7 ps, fill_data[176] to u_fill/u_input/out_data[176]$_DFFE_PP_/D
    SS func  PASS clock insertion: maximum 511.7 ps at u_crossbar/g_queue[1].u_queue/req_credit$_SDFF_PN0_/CLK, cap 600 ps
    SS func  flat_timing: top part at most 220.7 ps against its 250 ps share, lane part at most 248.0 ps against its 300 ps share
    FF func  PASS hold whole tile: 4.6 ps, u_egress/g_holding[1].entry_data[137]$_DFF_P_/QN to u_egress/upd_data[137]$_DFFE_PP_/D
    FF func  PASS hold inside u_lane0: 8.8 ps
    flat timing: all runs passed

Bank access met all six stages for all 32 lane and bank pairs at SS and FF.
``scan_in[0]`` into lane 0, -39.8 ps in tile-13, now has +25.0 ps flat.

CI
--

``.ci/run`` from a fresh clone of 4b65962, with an empty ``HOME``, passed in
1,044 s (17 min 24 s) on seven cores at ``nice -n 5``, beside the top's
detailed route of tile-15. The same from a fresh clone of ed9cd36, on an
otherwise idle machine, passed in 996 s (16 min 36 s).

Hand-off
--------

The first ``make handoff handoff-read HANDOFF_RUN=tile-15 NUM_CORES=4`` at
4b65962 stopped in the tile's budget, since the SDC's new limit had no rule
there::

    handoff_budgets: FAIL no rule for 'set_max_transition' in the budget

``handoff_budgets.tcl`` (b01bef8) now writes a limit on the whole level into
the budget under ``Design rules``, and stops on a limit on part of it. A copy
of the functional SDC with the limit on ``upd_ready`` alone, read with the
same script, database and lane view, fails as it should::

    handoff_budgets: FAIL a slew limit on part of the level: 'set_max_transition 320.0000 [get_ports {upd_ready}]'

The same command at b01bef8 then wrote the hand-off of lane-17 and tile-15
(26 files, ``runs/handoff/MANIFEST``), and ``handoff-read``
read the tile's abstract, three models and both modes' budgets back and
linked them::

    handoff_tile_model: wrote .../eat_tile_slow.lib (753 pins, 1172 timing arcs)
    handoff_read_check: check_setup gives 2 warnings
    handoff_read_check: PASS
    Hand-off read: the tile's abstract, models and budgets read and link in both modes

The two warnings are ``presetn`` and ``rst_n``, which the SDC bounds by
``set_max_delay`` alone. The tile model's clock
tree paths at SS are 300.4 to 492.6 ps on ``clk`` and 81.3 to 88.8 ps on
``pclk`` (``doc/integration.rst``, Clocks).

What went unchecked
-------------------

Tile-15 was built in a build folder of its own that started as a copy of
tile-14's, with the lane's folder shared, so its synthesis, floorplan and
global placement are tile-14's: the stamps of those stages were unchanged
by 4b65962. The lane was not laid out again for either run; its views were
written again from lane-17's database by each ``make signoff`` with the
same content. The view still reads lane 0's scan input paths more
optimistically than flat timing (tile-14: +26.4 ps in the top's sign-off
against +5.6 ps flat on ``scan_in[3]``), so the flat check, not the top's
sign-off, bounds those ports.
