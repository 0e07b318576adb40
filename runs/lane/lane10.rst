Lane-10: hold uncertainty at the SRAM clock pins in the tree step's repair
==========================================================================

Lane-10 is the lane of commit 96dfa26, built from synthesis to GDS on eight
threads in an empty build folder (``make lane-final``, 1 h 13 min), with
its views written one corner a session (``make lane-views``) and a full
sign-off with ``--record`` (``signoff run signoff/eat_lane.toml -j 6
--record``, 23 min).

Change against lane-7
---------------------

Lane-7 missed hold at FF by 2.2 ps on two endpoints, the write data of the
two edge buffer SRAMs from ``edge_wdata[13]``: the tree step's repair had left
them 15 ps, and routing took it. The tree step
(``flow/scripts/lane_cts_repair.tcl``) now gives paths captured at the four
SRAM clock pins 30 ps of hold uncertainty (10 ps of the SDC plus
``LANE_CTS_SRAM_HOLD_EXTRA`` = 20) before its repair; the stage SDC carries
it to the repair at global route. The sign-off SDC keeps 10 ps. A first run
of the same change (lane-9) reached global route and was stopped at the end
of a session.

What the run showed
-------------------

Tree step::

   Lane clock: 5955 ungated registers arrive at 273.8 ps on average
   Lane clock: hold uncertainty 30 ps on 4 SRAM clock pins
   [INFO RSZ-0032] Inserted 10991 hold buffers.
   worst slack max 1.4
   worst slack min 13.9

Global route added 174 hold buffers and 5 slew buffers. Detailed routing
ended with 0 violations; the final report gives setup +29.84 ps and the edge
buffer's write data +4.25 ps under the flow's 30 ps (+24.25 ps under the
sign-off's 10 ps).

Sign-off (``build/signoff/eat_lane/report.json``)::

   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row eat_lane:slack: remove the row
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 62.983 ps (at most 60), u_weight/u_weight_unit/u_bin/s1_position[8]$_SDFF_PP1_/CLK; 1 of 8611 pins over
         fail slew/shift/TT: 62.983 ps (at most 60), (the same pin)
   PASS  ir           drop/VSS 0.14857 %, drop/VDD 0.15329 % (at most 0.5)
   PASS  routing, drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants, power, electrical, sdc
   SIGNOFF FAIL eat_lane (not signed off): 25 passed; failed: slack, clocks

Figures: setup +29.8 ps (SS), hold +7.3 ps (worst in any mode and corner;
the SRAM write data now pass), 64,883 cells synthesized, cell area 9,891 um2,
29.02 mW, utilization 57.9% of the core (own check, fails as in lane-7).

Diagnosis of the clock slew miss: the register's leaf,
``clknet_leaf_27_clk_regs`` (a BUFx12 driving 11 loads), also carries the
score buffer SRAM's clock pin, which the tree step hung on the nearest leaf
14.8 um from its driver. At TT the register on the branch toward the SRAM
sees 63.0 ps (76.7 ps at SS, 56.6 ps at FF; the limit of 60 ps holds at TT).
Lane-7, with the same rule, placed its SRAM leaves differently and passed.

Fix (commit 00b8484): each SRAM clock pin gets a leaf buffer of its own,
placed beside the chosen leaf's driver and fed from that leaf's parent net,
so the SRAM keeps the leaf's arrival and no register shares its load. That
lane is lane-11.
