Tile-7: input buffers on their ports, and the first post-route ECO
==================================================================

Tile-7 is the top of commit e608006 on the views of lane-7 (commit 224ad81),
built from synthesis on eight threads
(``make tile-final TILE_LANE_VIEWS=build/eat_lane/views``). It did not reach
GDS: the route step failed in its ECO, and no sign-off run was made.

Changes against tile-6
----------------------

* Each input's buffer was moved onto its port before placement repair
  (``tile_port_buffers.tcl``, since removed). In tile-6, 254 of the 419
  inputs met their first cell more than 30 um from the port, and the worst
  slew pin, input402/A (0.3365 ns at SS), sat 138 um from its port at the end
  of a wire that the port's driving cell drove. The script moved 419
  buffers, 252 of them from more than 30 um away.
* A post-route ECO in the route step (``tile_route_eco.tcl``, since
  removed): extract, repair slew and capacitance at a 10% margin, route the
  touched nets again in the same session.

What the run showed
-------------------

The clock tree step, on estimated wires::

   Tile clock: slow corner, top registers arrive at 517.5 ps on average
   Tile clock: slow corner, u_lane1/clk at 251.7 ps, its flops at 517.4 ps, -0.4 ps from the top's mean

The lane clock pins stood at 251.7 to 252.3 ps, over the 250 ps share by
up to 2.3 ps, against 239.1 to 247.3 ps in tile-6 (whose registers arrived
at 487.7 ps on average). The tree step inserted 10,920 hold buffers and
global route 845 more, with 116 slew buffers. Detailed routing took 64
minutes and 25.1 GB.

The ECO's extraction of the routed top (``5_2_route_eco.rpt``)::

   max slew violations: 6
   setup worst slack: 4.64117635068823
   hold worst slack: 3.6164682504402945
   u_apb_slave/_438_/A                   320.00  363.26  -43.26 (VIOLATED)
   u_apb_slave/place17858/A              320.00  350.75  -30.75 (VIOLATED)
   u_apb_slave/_467_/A                   320.00  345.30  -25.30 (VIOLATED)
   place15918/Y                          320.00  344.66  -24.66 (VIOLATED)
   u_apb_slave/place18060/A              320.00  338.02  -18.02 (VIOLATED)
   place15942/Y                          320.00  328.79   -8.79 (VIOLATED)
   ECO FAILED: can't read "::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)": no such variable

Moving the buffers onto the ports did not cure the slew: the long wire moved
behind the buffer, where repair on the global route's estimate left it, and
four of the six pins are now inputs of the APB slave, which sits about 140 um
up the channel from its ports. Setup in the same extraction is +4.6 ps
against tile-6's +27.95 ps in its final report; this run does not separate
the buffer move from lane-7's views as the cause. The buffer move is taken
out again (commit 941e470).

The ECO stopped because the route step erases the placement padding
setting. Having already inserted buffers, it left the design unrouted, and
the step failed without writing a routed database. Both route-step ECOs
now read every setting before they change anything, and the padding
defaults to 0. The lane's ECO was then run up to the router on lane-7's
routed database, with the router left out (``runs/lane/halo_and_hold.rst``).

The fixed ECO then ran in the lane (lane-8, ``runs/lane/halo_and_hold.rst``),
where the router's second call in the route step left 29,193 router markers
on nets the ECO had not touched. The hook is taken out at both levels, so
the top's flow is tile-6's again.

Open from this run: the top has not been rebuilt with the fixed ECO, the
lane clock pins' share at the top, and the 6 slew pins; tile-6 stays the
top's signed-off run.
