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

The south channel's two slew misses of tile-9 are gone.

The second run, in the same checkout at 203cae8 on the same results
(``signoff run signoff/eat_tile.toml -j 10 --record``, DRC 1,955 s), is the
top's record in ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed
   OPEN  goals        0 of 1 items passed
   SIGNOFF OPEN eat_tile (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's. The top stands open on the throughput
goal alone.

Own checks on tile-10 with lane-12
----------------------------------

``make flat-timing NUM_CORES=4`` on the sign-off results of both: PASS in
all four runs. Whole tile setup +0.7 ps at SS (``u_lane0/u_array/query[0]``
to ``scan_out[3]``), hold +6.8 ps at FF; hold inside the lanes at least +8.6
ps; bank access met in all six stages for all 32 pairs; clock insertion at
most 481.0 ps (cap 600), top part at most 213.3 ps (share 250), lane part
at most 242.6 ps (share 300) at SS. ``make ir-split``: PASS, lane 0.1533%,
top 1.8044%, 1.9577% together. Scan shift, SLVT share, channels and both
floorplan checks pass (``runs/index.rst``).

The flat setup margin to ``scan_out[3]`` is 0.7 ps, where the top's own
run, on the lane's timing view, reads +11.7 ps on the same output. Both
reports were read path by path (sign-off's ``timing/func/SS/setup.rpt`` and
``effective.sdc``, and ``build/flat_timing/func-slow.rpt``), and the
difference has two parts:

* The output budget. The SDC's ``at_mean_arrival clk`` picks the register
  clock pin nearest the mean clock arrival as the output delay's reference
  pin. At the top the lanes are timing views, so the mean is that of the
  top's own registers and banks: the reference is
  ``u_crossbar/g_return[2].u_return/rsp_data[150]$_DFF_P_/CLK`` at 487.1 ps.
  Flat, the lanes' flops count too, and the reference is
  ``u_lane2/u_weight/u_sum/s1_zero_sign$_DFF_P_/CLK`` at 466.4 ps. The
  required time at the port is 20.7 ps earlier flat.
* The lane's clock-to-output. The view's arc from ``u_lane0/clk`` to
  ``scan_out[3]`` at SS brings the port's arrival to 1,060.4 ps; flat, the
  same path arrives at 1,050.8 ps, 9.6 ps sooner.

20.7 - 9.6 = 11.1 ps, the gap between +11.7 and +0.7 (rounded). The path
itself is the lane's last scan flop of chain 3, its output buffer, and the
top's six buffers up the south channel; flat timing's margin is real but
comes from a budget whose reference moves with the set of registers that a
run can see.
