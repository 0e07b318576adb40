Lane-7: the macro grid halo, and hold after routing
===================================================

Lane-6 (commit dbc2ee2) missed only the lane's 0.5% share of the static
drop, at 0.710% on VSS, in a hotspot on the first row above the radial table
SRAM (``runs/lane/constant_bits_and_straps.rst``). Lane-7 is the lane of
commit 224ad81, which sets the macro grid's halo to 0.5 um, inside the 1.0 um
row keep-out, so that the core grid's M2 to M5 vias reach the rows beside
each SRAM. It was built from floorplan to GDS on eight threads
(``make lane-final``, synthesis as in lane-6), its views written one corner a
session (``make lane-views``), and signed off with
``signoff run signoff/eat_lane.toml -j 6 --record``.

Static drop
-----------

The hotspot is gone. Lane-6 against lane-7::

   OPEN  ir    drop/VSS: 0.70957 % (at most 0.5), 4.97 mV at clkbuf_leaf_562_clk_regs (82.296, 49.14)
   PASS  ir    drop/VSS: 0.14857 % (at most 0.5), 1.04 mV at u_score_buf/u_sram (46.192, 21.36)
   PASS  ir    drop/VDD: 0.15329 % (at most 0.5), 1.07 mV at u_score_buf/u_sram (46.192, 21.744)

The worst point is now at an SRAM's supply pins, and the drop is a fifth of
lane-6's. The ``eat_lane:ir`` row is out of ``signoff/pending``.

Hold after routing
------------------

The run failed slack on one path, at FF in both modes::

   FAIL  slack   hold/func/FF -0.002185 ns (at least 0), edge_wdata[13]$_DFF_P_/QN to u_edge_buf0/u_sram/wd_in[13];
                 2 of 17635 endpoints miss, by 0.004234 ns in all

The second endpoint is the same bit of the other edge buffer SRAM. The path
is a flop, an inverter and one buffer into an SRAM input, whose view asks for
50 ps of hold. The clock tree step had repaired hold with a 15 ps margin on
estimated wires (+14.6 ps after its repair); the flow's own final report,
on extracted wires, read -2.95 ps for the same path. Nothing in the flow
repaired hold after routing. Lane-8 below tried a post-route ECO for it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane-6 (dbc2ee2)
     - lane-7 (224ad81)
   * - setup, worst of both modes and three corners
     - +29.8 ps
     - +34.5 ps
   * - hold
     - +7.7 ps
     - -2.2 ps (FF, 2 endpoints)
   * - static drop, VSS and VDD
     - 0.710%, 0.531%
     - 0.149%, 0.153%
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - cell area
     - 9,857 um2
     - 9,836 um2
   * - power on the workload
     - 29.03 mW
     - 29.02 mW
   * - mean clock arrival at the port registers, SS
     - 
     - 238.1 ps (func), 253.8 ps (shift)
   * - final utilization (``scripts/check_floorplan.py``)
     - 57.7%
     - 57.6%

The verdict was SIGNOFF FAIL with 25 checks passed; ir failed only on its
pending row, and slack on the two hold endpoints.

Lane-8: a post-route ECO in the route step, taken out again
-----------------------------------------------------------

Lane-8 is lane-7 with a hook after the router in the route step (commit
941e470, ``flow/scripts/lane_route_eco.tcl``): extract the routed lane with
the flow's OpenRCX rules, repair hold under 8 ps with ``repair_timing
-hold``, legalize the new cells with every other cell locked, and call the
router a second time in the same session. Only the route step and those
after it ran again (``make lane-final``), then the views and
``signoff run signoff/eat_lane.toml -j 8 --record``.

The ECO did what it was for. Its extraction read the sign-off's hold figure
exactly, and after the second router call hold stood at +8.4 ps::

   Lane ECO: routed, before the ECO: 0 slew and 0 capacitance violations, hold -2.1850299434957194
   [INFO RSZ-0032] Inserted 4 hold buffers.
   Lane ECO: after the ECO: 0 slew and 0 capacitance violations, hold 8.40998107850361

Sign-off passed slack in every mode and corner (setup +34.2 ps, hold
+7.7 ps) and the drop (0.153%), but the second router call had damaged the
whole layout, not only the 8 nets that the ECO touched::

   FAIL  routing  rules/Min_Area/M2: 22249 in .../routing/violations.txt: _012_ at 73.269 91.485 um, ...
                  rules/Corner_Spacing/M3: 4160 ...
   FAIL  drc      rule/V1.M2.EN.2: 15658 of 'enclosure of V1 by M2 on one side : 5nm' ...
                  rule/M3.S.6: 957 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  lvs      gds/wires: 21 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 2.655 um, ...
   SIGNOFF FAIL eat_lane (not signed off): 23 passed; failed: routing, drc, lvs, slack

29,193 router markers and 16,772 DRC markers against 0 and 0 in lane-7;
slack failed only on its pending row. The pieces missing from the GDS are
end pieces a few nanometres long with a zero extension, for example
``( 108765 2655 ) ( 108870 * ) ( 108873 * 0 )`` in ``6_final.def``, on nets
that the ECO did not touch (net5750, net5748). The traced GDS had no open.

So a second router call in the route step's session does not serve as an
ECO on this machine: the markers are spread over the lane, on nets that
were not touched, which points at the router's second pass over a routed
design rather than at the 4 buffers. The hook is taken out at both levels,
and the flow is the lane-7 flow again; ``runs/signoff.csv`` keeps lane-7's
figures. The hold miss stays open in ``signoff/pending``. The ways left
are a larger hold margin for the SRAM inputs before routing, or an ECO in
a fresh session on the routed database with the touched nets' wires
destroyed, which a trial on tile-6's routed top showed to reroute the whole
design (1.19 million markers at 20% of the first pass, 28 GB) and was
stopped.
