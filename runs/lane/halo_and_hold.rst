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
repaired hold after routing. The route step now does
(``flow/scripts/lane_route_eco.tcl``): it extracts the routed lane, repairs
hold under 8 ps and any slew or capacitance pin, legalizes only the new and
changed cells and routes the touched nets again in the same session.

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
