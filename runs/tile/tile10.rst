Tile-10: south port buffers at their pins, on lane-12's views
==============================================================

Tile-10 is the top of commit be640b8 built on the views and GDS of lane-12
(``runs/lane/lane12.rst``, SIGNOFF PASS), in the second checkout where
lane-12 was built, with ``make tile-final NUM_CORES=8
TILE_LANE_VIEWS=<checkout>/build/eat_lane/views``: from synthesis through
global placement on ebd49a7, then again from the resize stage on be640b8
(the placement stamps were unchanged). Detailed routing took 1 h 02 min 48 s
at a peak of 25.0 GB and ended with 0 violations. The routed top is
``runs/tile/tile_routed.png``.

Change against tile-9
---------------------

Tile-9 (``runs/tile/tile9.rst``) failed on two pins over the slew limit in
the south channel, where global placement had left each south port's buffer
at the band end of the channel. The resize hook now moves each of the 146
buffered south ports' buffers onto its pin and puts ``BUFx4`` repeaters up
the channel, at most 45 um apart, as far as the channel's end (134.5 um)::

   Tile ports: 146 south port buffers moved onto their ports, 254 repeaters at most 45 um apart up the channel to 134.5 um, nearest pins up to 393.1 um away

A first try (ebd49a7) carried the repeaters all the way to the nearest pin
of each net, up to eight on a scan port's net to an upper lane; the tree
step read -167.5 ps before its repair and -3.5 ps after it, and the build
was stopped there. With the repeaters stopping at the channel's end the tree
step read -60.3 ps before repair and -2.5 ps after it (tile-9: -49.3 and
+22.3), worst on ``scan_in[5]`` to ``u_lane1/scan_in[5]``: lane-12's slow
view gives that pin a setup time of -39.1 ps against -97.3 ps in lane-11's,
because its hold cells there are ``HB1xp67``. Repair at global route brought
the estimate to +21.0 ps (tile-9: +20.5).

Flow figures: placement repair found 1,211 slew violations and inserted
1,861 buffers; the tree step inserted 10,021 hold buffers; repair at global
route found 700 slew violations and inserted 774 buffers and 784 hold
buffers. Final report with extracted parasitics: setup +16.7 ps, hold
+6.8 ps; lane clock pins at 214.8 to 222.6 ps at SS (share 250), latest
clock arrival 513.6 ps (cap 600).

Sign-off
--------

``signoff run signoff/eat_tile.toml -j 8 --record`` in the second checkout
(DRC 2,380 s)::

   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst u_crossbar/g_return[1].u_return/_2395_/B2 0.2665 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 1.8044 %, drop/VSS 1.6073 % (at most 2.5)
   PASS  drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, clocks, power, crossings, macros, sdc
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row eat_tile:levels: remove the row
   OPEN  goals        bench_cycles_per_edge 4.0701 (at most 2.25)
   SIGNOFF FAIL eat_tile (not signed off): 27 passed; failed: levels; open: goals

That run began while the checkout still held the pending list from before
bd43871, whose levels row the lane's own PASS had already made obsolete; its
only failure is that row. Figures: setup +11.7 ps (``u_lane0/scan_out[3]``
to ``scan_out[3]`` at SS; +36.3 ps on inputs, ``scan_in[2]`` to
``u_lane0/scan_in[2]``), hold +6.8 ps at FF, signal slew at most 0.2665 ns,
clock slew at most 24.8 ps at TT, port skew at most 18.6 ps, 174.66 mW on
the workload, cell area 6,408 um2.

The south channel's two slew misses of tile-9 are gone, and the top now
stands open on the throughput goal alone. The second run, with the pending
list of 203cae8, is recorded below.
