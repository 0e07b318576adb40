Tile-9: the top on lane-11's views
===================================

Tile-9 is the top of commit 7ea6d54 (the flow of 96dfa26 with the 45% slew
margin) built on the views of lane-11 (``runs/lane/lane11.rst``), the lane
that signs off. Stages 1 to 5_1 (synthesis to global route) ran with ``make
tile-grt`` at the end of the previous build session; detailed routing, the
final report and the GDS ran with ``make tile-final NUM_CORES=8
TILE_LANE_VIEWS=build/eat_lane/views`` from global route (detailed route 59
min 34 s at a peak of 25.6 GB, 0 violations after the fourth pass). It was
signed off with ``signoff run signoff/eat_tile.toml -j 6 --record`` (about 1 h 04
min, DRC 3,808 s of it). The routed top is ``runs/tile/tile_routed.png``.

Flow figures
------------

Placement repair found 1,282 slew violations and inserted 1,846 buffers; the
tree step's repair inserted 11,385 hold buffers; repair at global route found
637 slew violations and inserted 719 buffers and 661 hold buffers.

From the final report, with extracted parasitics (``tile_final.rpt``)::

   worst slack max 36.0
   worst slack min 2.3
   Tile clock: slow corner, top registers arrive at 467.2 ps on average
   Tile clock: slow corner, u_lane0/clk at 217.8 ps, its flops at 469.7 ps, +2.5 ps from the top's mean
   Tile clock: slow corner, u_lane2/clk at 219.6 ps, its flops at 471.5 ps, +4.3 ps from the top's mean
   Tile clock: slow corner, latest clk arrival 536.2 ps at u_registers/rdata_q\[59\]$_DFF_P_/CLK, cap 600 ps

The lane clock pins stand at 217.2 to 219.6 ps extracted (250.8 to 251.5 ps
on the tree step's estimated wires), inside the 250 ps share.

Sign-off
--------

``build/signoff/eat_tile/report.json``::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst input399/A 0.339 ns (at most 0.32), output423/A 0.3377 ns (at most 0.32)
         fail slew/shift/SS: 2 pins over; worst input399/A 0.339 ns (at most 0.32), output423/A 0.3377 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 1.8069 %, drop/VSS 1.6094 % (at most 2.5)
   PASS  drc          3 of 3 items passed, 3808 s
   PASS  lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, clocks, power, crossings, macros
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row eat_tile:levels: remove the row
   OPEN  goals        bench_cycles_per_edge 4.0701 (at most 2.25)
   SIGNOFF FAIL eat_tile (not signed off): 26 passed; failed: electrical, levels; open: goals

Levels passes on its own now that the lane under the top says SIGNOFF PASS:
its only failing item is the pending row that the result made obsolete,
which is removed. Setup +33.3 ps (``scan_in[1]`` to ``u_lane0/scan_in[1]``
at SS), hold +2.3 ps, clock slew at most 22.2 ps at TT, port skew at most
23.7 ps against 62.5, 174.74 mW on the workload, 28,235 cells synthesized.

Diagnosis of the slew misses
----------------------------

Both pins sit in the south channel between ``u_lane2`` and ``u_lane3``:

- ``input399`` buffers ``scan_in[13]``. Its pin is at (176.253, 0) um, the
  buffer at (171.558, 135.540), so the port's driving cell (``BUFx4``) drove
  135 um of wire to it.
- ``output423`` (at the ``apb_rdata[12]`` pin) is fed from
  ``place16261`` at the band end of the channel through 134 um of M3
  (``6_final.def``: ``NEW M3 ( 173637 1539 ) ( * 135855 )``), 4,336 ohm and
  29.3 fF in the extracted SPEF. Global route had put the same net on M3
  (``route.guide``).

Global route's estimate read 0.173 and 0.170 ns at these pins, just under
the 0.176 ns that repair allows at a 45% margin, against 0.339 and 0.338 ns
extracted: the estimate drops most of what the long resistive wire does to
the edge at its far end. The channel carries a soft blockage, so global
placement leaves it empty and every south port's buffer ends at the band
end of the channel; raising the margin again would only move the limit.

Fix (ebd49a7): ``flow/scripts/tile_port_buffers.tcl``, run from the resize
hook after global placement, moves every south port's buffer onto its pin
and puts ``BUFx4`` repeaters up the channel at most 45 um apart towards the
nearest pin of the rest of the net, before repair sizes them. On tile-9's
placement it moved 146 buffers and added 411 repeaters; detailed placement
legalized them with the same largest displacement as before (50.5 um
against 46.0).

Own checks
----------

On tile-9 with lane-11 (``runs/index.rst``): flat timing passes in all four
runs (whole tile hold +2.3 ps at FF, setup +33.6 ps at SS, insertion at most
502.4 ps, top part at most 210.5 ps, lane part at most 244.6 ps, bank access
met for all 32 pairs), scan shift through all 29 chains (32 passed),
channels 9.990 um, aspect 1.309, SLVT 2.6%, IR split 1.9601%, top floorplan
check PASS. The flat whole-tile hold miss of tile-8 with lane-10 (-0.5 ps)
does not recur.
