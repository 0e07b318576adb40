Lane-11: each SRAM clock pin on a leaf buffer of its own
========================================================

Lane-11 is the lane of commit 40708e3: lane-10 (``runs/lane/lane10.rst``)
with the change of 00b8484 and 40708e3 to the tree step. It was built in a
second checkout of the same commit, from lane-10's placed database (the
placement stamps were unchanged) through the clock tree, global and detailed
route and the final report, on eight threads, then written to views one
corner a session and signed off.

Change against lane-10
----------------------

Lane-10's only sign-off miss was one register's clock slew at TT, 63.0 ps
against 60 ps: its leaf also drove the score buffer SRAM's clock pin. The
tree step (``flow/scripts/lane_cts_repair.tcl``) still picks the nearest
ungated register leaf for each SRAM clock pin, but now moves the pin to that
leaf's parent net and puts a buffer of the leaf's cell in front of it,
beside the leaf's driver::

   Lane clock: u_score_buf/u_sram on u_score_buf/clkbuf_sram5796 beside leaf clknet_leaf_27_clk_regs, fed from clknet_6_8__leaf_clk_regs, 14.8 um from its driver

The first try stopped in ``insert_buffer`` with EST-0104 (inconsistent
parasitics state) after the pin had been moved in the database alone;
40708e3 estimates the parasitics again before the buffer goes in, as the
top's tree step does.

Flow figures
------------

Tree step: hold uncertainty 30 ps on the 4 SRAM clock pins, 10,906 hold
buffers, setup +1.4 ps and hold +14.8 ps after repair (lane-10: 10,991,
+1.4 and +13.9). Global route added 177 hold buffers and 5 slew buffers.
Detailed routing ended with 0 violations. Utilization 57.8% of the core
(``scripts/check_floorplan.py``, fails against 54% within 3 points, as in
lane-7 and lane-10).

How the build ran
-----------------

The build folder of the second checkout was a copy of lane-10's, so the
flow's final stage, whose GDS target follows the flow's own file dates,
found the copied results older than the checkout's files and began the
stages again from synthesis after the final report had been written. It
was stopped in the clock tree step, and the GDS was written from lane-11's
final database with the flow's ``do-gds`` alone. The netlist that the
restarted synthesis wrote equals lane-10's apart from the source paths in
its attributes (compared with the paths replaced). Results and logs of the
stages before routing in that folder come from the restart; those of
routing and the final report come from lane-11.

Sign-off
--------

In the second checkout (``signoff run signoff/eat_lane.toml -j 10
--record``), with the clocks row taken out of the pending list::

   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS eat_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

There the lock was not applicable (the locked limits were not found from
that checkout's place), so the run was made again in the main checkout on
the same results; that run is the lane's record (below).

The run in the main checkout, on the same results (``signoff run
signoff/eat_lane.toml -j 12 --record``, 14 min), is the lane's record in
``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS eat_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup +33.6 ps (SS), hold +7.2 ps (worst of both modes at SS, TT
and FF), static drop 0.153% VSS and 0.153% VDD (at most 0.5%),
0 router markers, DRC and LVS pass, 29.04 mW on the workload, cell area
9,886 um2, 64,883 cells synthesized. The lane is signed off; its final
utilization (57.8%) stays open in ``signoff/pending`` as an own check.

Own checks on lane-11: ``make scan-lane`` 8 passed, 0 failed;
``scripts/check_floorplan.py`` FAIL on utilization 57.8% only (outline
172.206 x 133.380 um, aspect 1.291).
