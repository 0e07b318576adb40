Lane-15 to lane-17: the slew ECO on the routed lane
===================================================

Runs
----

Lane-14 failed its sign-off on one pin: the hold delay cell
``u_radial_table/hold6413`` (``HB1xp67``) drove 18.0 fF of routed wire to
``u_radial_table/u_sram/wd_in[39]``, 0.5359 ns at SS against 0.32
(``runs/lane14_tile11.rst``). ``make lane-eco`` (``flow/scripts/lane_eco.tcl``)
now runs on the routed lane after ``lane-final``, in ``make signoff``. All
three runs started from lane-14's routed database in the build folder of
lane-14 and tile-11, so the lane was not laid out again before the ECO. Each
was one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - lane-15
     - eb9f18a
     - the ECO's detailed route ran over the old wires and crashed
   * - lane-16
     - 6db4f6a
     - routed with 0 router violations; lane SIGNOFF FAIL on ``frozen``,
       ``routing``, ``drc`` and ``lvs``; the top on its views (tile-12) was
       stopped in detailed routing
   * - lane-17
     - 3e6484b
     - routed with 0 router violations; lane SIGNOFF PASS, 29 passed; the
       top on its views is tile-13

What the ECO found
------------------

The script extracts the routed lane and lists the drivers of nets with a pin
over 300 ps at SS. On lane-14's database it listed one::

    Lane ECO: u_radial_table/hold6413/Y at 535.9 ps, driven by u_radial_table/hold6413/Y
    Lane ECO: u_radial_table/u_sram/wd_in[39] at 406.8 ps, driven by u_radial_table/hold6413/Y
    Lane ECO: 1 drivers over 300 ps
    Lane ECO: u_radial_table/lane_eco_buffer_015587 (BUFx4f_ASAP7_75t_R) at 56.754 42.39 drives 1 loads of u_radial_table/net6412

A trial with a bound of 288 ps also listed ``u_weight/u_weight_unit/_4616_/Y``
(291.8 ps at a load pin), which passes the limit, so the bound stayed at
300 ps. The hold path through the cell had 82.3 ps of slack at FF before the
ECO, enough for a buffer that shortens the delay cell's load.

Lane-15: the router ran over the old wires
------------------------------------------

With only the two changed nets' wires removed, ``detailed_route`` took a
guide for every net from the incremental global route and routed over the
wires that were kept::

    Completing 30% with 705134 violations.
    Completing 100% with 1797996 violations.
    Error: checkConnectivity break, net scan_in[1]
    Segmentation fault

The script now removes the wires of every net that is not special before the
detailed route (6db4f6a). The router then started as the routing stage had
(12,301 violations after the first pass, against 12,275 in lane-14) and
ended with 0 violations after 41 min 45 s on eight threads.

Lane-16: the router's patches were lost
---------------------------------------

The script wrote its database after the second extraction, and
``extract_parasitics`` drops the router's patches. The lane's sign-off::

    FAIL  frozen       7 of 8 items passed, 170 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  routing      5 of 20 items passed, 1262 s
            fail rules/Min_Area/M2: 14756 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed, 1780 s
            fail rule/V1.M2.EN.2: 15239 of 'enclosure of V1 by M2 on one side : 5nm'
    PASS  electrical   13 of 13 items passed, 452 s
    PASS  slack        36 of 36 items passed, 453 s
    SIGNOFF FAIL eat_lane (not signed off): 25 passed; failed: frozen, routing, drc, lvs

The slew miss was gone, and timing held (setup +30.3 ps, hold +8.0 ps). The
``[frozen]`` check found 1 cell added, none removed, resized or moved, and
56,566 nets rerouted. Its only miss was the exception for fillers, which
matched nothing, because fillers are not counted. The script now writes the
database right after routing (3e6484b), the exception is gone, and the stage
takes twelve threads. The top's run on lane-16's views (tile-12) had reached
detailed routing and was stopped.

Lane-17: signed off
-------------------

With the database written before extraction, the lane's sign-off passed
every check. The ECO's detailed route took 25 min 22 s on twelve threads
(41 min 45 s on eight in lane-16) and again ended with 0 violations::

    PASS  frozen       7 of 7 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  electrical   13 of 13 items passed, 392 s
    PASS  slack        36 of 36 items passed, 396 s
    PASS  routing      6 of 6 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1553 s
    SIGNOFF PASS eat_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The buffer's net carries 9.3 fF, and the cell in front of it now drives
1.1 fF. The script's own report after the route gives the path into
``wd_in[39]`` 42.5 ps of slew and 857.7 ps of setup slack at SS, and
13.1 ps of hold slack at FF.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - lane-14
     - lane-17
   * - worst signal slew
     - 0.5359 ns (``u_radial_table/hold6413/Y``)
     - 0.265 ns (``u_array/_4746_/A1``)
   * - setup slack
     - +29.3 ps
     - +30.3 ps
   * - hold slack (FF, shift mode)
     - +7.7 ps
     - +8.0 ps
   * - clock slew at TT
     - 27.1 ps
     - 27.5 ps
   * - static IR drop
     - 0.153%
     - 0.153%
   * - power on the workload (TT)
     - 28.93 mW
     - 28.935 mW
   * - placed cells, cell area
     - 74,881, 9,665 um2
     - 74,882, 9,664.7 um2
   * - ``[frozen]`` against lane-14
     - -
     - 1 cell added, 0 removed, resized or moved, 28,796 nets rerouted

The lane's views (``make lane-views``) came out with the same content as
lane-16's, so the top's stamps kept tile-12's synthesis, placement, clock
tree and global route, and ``make signoff`` went on with the top's detailed
route (tile-13). The top's final stage ran again, because the lane's GDS
changed.

Tile-13: the top signed off
---------------------------

The top's detailed route on tile-12's global route took 50 min 37 s on eight
threads and ended with 0 violations. The flow's final report gave +21.7 ps
of setup. The top's sign-off then passed every check, ``levels`` included,
which reads lane-17's verdict::

    PASS  electrical   13 of 13 items passed, 94 s
    PASS  slack        36 of 36 items passed, 96 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  lvs          7 of 7 items passed, 665 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS eat_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - clean-3
     - tile-13
   * - setup slack
     - +52.8 ps
     - +21.7 ps (``u_crossbar`` queue to ``u_fill`` input)
   * - hold slack (FF)
     - +5.5 ps
     - +3.2 ps (``u_egress`` holding entry to ``upd_data[115]``)
   * - worst signal slew
     - 0.2777 ns
     - 0.2842 ns
   * - clock slew at TT
     - 54.5 ps
     - 26.5 ps
   * - static IR drop (VDD)
     - 1.802%
     - 1.800%
   * - power on the workload, four lanes in
     - 174.43 mW
     - 174.34 mW
   * - synthesized cells, placed cells
     - -
     - 28,259, 50,298
   * - die
     - 356.562 x 466.830 um
     - 356.562 x 466.830 um

Own checks: flat timing misses on lane 0's scan input
------------------------------------------------------

``make own-checks`` then ran every check. Seven passed: ``xcheck`` (13
passed), ``scan-lane`` (8 passed), ``scan-tile`` (32 passed, 29 chains),
``slvt-share`` (2.7% of 349,826 cells), ``ir-split`` (1.9534% together),
``check-channels`` (9.990 um) and ``check-floorplan-final``. Flat timing
passed at FF and in shift mode, and failed in functional mode at SS::

    FAIL setup whole tile: -39.8 ps, scan_in[0] to u_lane0/u_result/u_tail/data_q[222]$_DFFE_PP_/SI
    FAIL setup across the u_lane0 boundary: -39.8 ps, scan_in[0] to u_lane0/u_result/u_tail/data_q[222]$_DFFE_PP_/SI
    PASS bank access: 32 of 32 lane and bank pairs meet 1250 ps in all six stages, so the 6-cycle latency holds
    PASS clock insertion: maximum 523.5 ps at u_registers/rdata_q[61]$_DFF_P_/CLK, cap 600 ps
    flat_timing: top part at most 221.6 ps against its 250 ps share, lane part at most 248.0 ps against its 300 ps share

The top's own timing of the same path, read again on its sign-off database
and parasitics at SS with ``report_checks -through u_lane0/scan_in[0]``,
gives +62.9 ps, and it shows the cause. The net from the top's buffer
``wire12439`` (``BUFx16f``) to the lane pin carries 60.5 fF, and its wire
alone takes 240.0 ps and reaches the pin with a slew of 725.2 ps::

    60.5   17.9   36.8 1165.3 v wire12439/Y (BUFx16f_ASAP7_75t_R)
          725.2  240.0 1405.2 v u_lane0/scan_in[0] (eat_lane)

Flat timing carries that slew into the lane's first ``HB1xp67`` hold cell:
365.1 ps from ``wire12439``'s output to the delay cell's output, of which
the wire is 240.0 ps. The lane's view, written with the lane's own input
drive, does not show the slower delay cell, and the two analyses differ by
102.7 ps on this path. The top's flow did not buffer the net and its sign-off did not flag
it, because the lane view's input pins carry no slew limit and the top's
SDC sets none, so 0.32 ns holds only at standard cell pins. The other lanes'
scan inputs have +63.7 to +131.0 ps flat.

The same session on tile-13's sign-off database, with
``set_max_transition 320 [current_design]`` added, finds 197 pins over
320 ps, against none without it. Nearly all are lane input pins
(``edge_data``, ``cfg_wdata``, ``cfg_addr``, ``scan_in``, up to 808.6 ps at
``u_lane1/edge_data[28]``), and some are the top's own ``upd_data`` outputs
(up to 352.5 ps into the 10 fF load). The fix is in the constraints and the
top's layout, and was not made: the top's SDC must set that limit, so that
the top's repair buffers these nets and its sign-off holds them, and the top
must then be laid out and signed off again. Until then the design is not
signed off, and no hand-off of it is published.

Trial: a slew limit in the top's SDC
------------------------------------

A trial added ``set_max_transition 320 [current_design]`` after
``set_load`` in both of the top's SDC files, which is not committed, and ran
``make tile-grt`` on lane-17's views in a build folder of its own (eight
threads). Repair at placement fixed 1,235 slew violations with 1,791 buffers
in 1,155 nets, against 1,230, 1,776 and 990 in tile-12. Global route had no
overflow, and the flow's report at global route gives +22.35 ps of setup
(tile-11: +22.4 ps). A session on that database with placement parasitics
gives ``u_lane0/scan_in[0]`` a slew of 127.6 ps and the path +70.3 ps. The
flow's own report still counts 32 pins over the limit at global route, all
of them top outputs (``upd_data`` up to 419.9 ps, ``upd_index[6]``), so the
output port drivers need a look before that trial is routed.

What went unchecked
-------------------

During the top's sign-off, ``make tile-images`` was started for the layout
picture. Its prerequisite, the top's database, pulled the top's flow with the
top's own lane views, and before it was stopped it had written new
synthesis, floorplan and global placement results of the top into the build
folder (20:00 to 20:05). The routed databases, the GDS and the parasitics were
not touched, and the sign-off had read the synthesized netlist before then
(``equiv`` passed at 95 s, 19:58:56). A hand-off written at the same time read
the rewritten floorplan database and is not published. The layout picture in
``runs/tile/tile_routed.png`` was then drawn from ``6_final.odb`` by running
``flow/scripts/tile_images.tcl`` directly. The tile's flat setup miss was not
mended in this series.
