Lane clock tree, routing and first full sign-off
=================================================

The lane of commit 85681e5 was taken from synthesis to GDS on eight threads
(``make lane-final NUM_CORES=8``), its views were written one corner a session
from the routed parasitics (``make lane-views``), and ``signoff run
signoff/eat_lane.toml`` was run in full. The routed lane is
``runs/lane/lane_routed.png``.

Clock tree
----------

Three changes followed the first tree (``runs/lane/abc_place_cts.rst``). The
``clk`` pin moved to the middle of the north edge, the constraints drive it
with the top's buffer type, and after the tree each clock gate is hung on the
register-tree net whose arrival takes out its own branch delay. The port wire
fell from 74 to 83 ps to 10.8 ps. Note that the minimum of the first record
(172.9 ps) came from a report with both corners loaded and is a fast-corner
figure. Measured with the slow corner alone on the tree database:

.. list-table::
   :header-rows: 1

   * - tree
     - minimum (ps)
     - maximum (ps)
     - mean (ps)
     - hold buffers
   * - first (commit 55f009a), both corners loaded
     - 172.9 (FF)
     - 380.9
     - -
     - 10,839
   * - rebalanced (commit 85681e5), SS alone, placement estimate
     - 258.0
     - 294.5 (``u_edge_buf0`` clock pin)
     - 273.7
     - 10,106
   * - rebalanced, routed, SS view (``min/max_clock_tree_path``)
     - 208.3
     - 263.6 (rise), 287.4 (fall)
     - -
     - -

The gate moves were small (most gates stayed on their net or moved to its
neighbour), because the builder's own balancing already clocked them 100 to
140 ps early this time. The hold buffers are nearly all on ``QN`` to ``SI``
shift paths, which a 15 ps margin on top of the 10 ps uncertainty cannot pass
unbuffered.

Routing
-------

Global route had no overflow (M2 41%, M3 32%, M4 15%, M5 6%, M6 8%) and
detailed routing ended with no violation after its sixth iteration::

   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 17 violations.
       Completing 100% with 0 violations.

The final report gave setup +35.1 ps and a design area of 13,221 um2 (58%).

Sign-off
--------

``signoff run signoff/eat_lane.toml -j 8 --record`` ended with SIGNOFF FAIL,
22 checks passed and five failed::

   FAIL  ir           drop/VDD : 25.944 % (at most 0.5), 182 mV at u_result/u_tail/data_q[238]$_DFFE_PP_ (170.613, 132.57)
   FAIL  slack        hold/shift/SS : -0.005708 ns (at least 0), scan_in[4] to u_array/query[7].part[40]$_DFF_P_/SI
   FAIL  electrical   slew/func/SS : 90 pins over; worst u_row_queue/port_row[197]$_DFF_P_/SE 0.387 ns (at most 0.32)
                      port_buffers : 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[4]
   FAIL  sdc          driver/func : clk: BUFx12_ASAP7_75t_L is no mid-size cell (drive 8 at most)
   FAIL  rtl          random : 8 differences from the RTL in 64 random runs of 20000 cycles: u_weight.u_sum.s1_infinite_sign in cycle 0, ...

Bench, gate-level simulation (24 of 24), coverage (100% lines and branches),
mutants (93.3% and 80.0%), equivalence, crossings, placement, grid, routing,
DRC, LVS, power (29.0 mW), clocks (skew 30 ps) and the port budgets passed.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

* IR drop. Outside the north strip the worst drop was 0.33%. The grid kept
  its M5 and M6 straps out of a 6 um pin window, so the cells under it drew
  their current along the M1 and M2 rails from the west half of the edge.
  The straps now stop 0.4 um short of the edge (``LANE_PIN_WINDOW_DEPTH``).
* Port buffers and the hold miss. ``buffer_ports`` runs before the chains are
  stitched, so two scan inputs met their first flop directly, and the hold
  miss sat on one of them. The stitch script now buffers every scan input.
  A first try that also marked the port buffers dont_touch stopped the hold
  repair (``RSZ-3009 insert_buffer failed on drvr_pin 'rsp_data[194]'``), so
  they stay free.
* Slew. The scan enable tree met the limit in the flow and missed it
  extracted, so repair now sizes with 20% slew and load headroom.
* Clock driver. The check allows a mid-size driver at most, so the clock pin
  is now driven by a ``BUFx8``.
* RTL comparison. Every difference is in cycle 0 of a random run, in the
  weight unit's sign and exponent registers. Those registers follow RTL
  registers that only ever hold a constant (the sign of ``e = exp(x)``, the
  sign and top exponent bit of the bin fraction, which lies in [0, 1]).
  Synthesis ties such bits off, while the random runs start them at random
  values, so the two differ for one cycle. The fix is to narrow those
  registers in the RTL. It was not made in this pass, and the item stands in
  ``signoff/pending``.

Second run
----------

The lane of commit 75cec8d, with those four fixes, was built again from
synthesis and signed off the same way. Detailed routing again ended with no
violation. ``signoff run`` ended with SIGNOFF FAIL, 25 checks passed and two
failed::

   FAIL  ir           drop/VSS : 0.778 % (at most 0.5), 5.45 mV at clkbuf_leaf_566_clk_regs (84.51, 49.14)
                      drop/VDD : 0.65857 % (at most 0.5), 4.61 mV at clkbuf_leaf_566_clk_regs (84.51, 48.87)
   FAIL  rtl          random : 9 differences from the RTL in 64 random runs of 20000 cycles: ... in cycle 0

.. list-table::
   :header-rows: 1

   * - figure
     - first run (85681e5)
     - second run (75cec8d)
   * - setup slack, worst mode and corner
     - +35.1 ps
     - +42.5 ps
   * - hold slack, worst mode and corner
     - -5.7 ps
     - +6.8 ps
   * - IR drop, worst rail
     - 25.94%
     - 0.778%
   * - slew misses
     - 90 pins
     - 0
   * - clock insertion, SS (sign-off's mean arrival)
     - 253 ps
     - 252 ps
   * - clock skew
     - 30 ps
     - 42 ps
   * - cell area, utilization
     - 9,825 um2, 57.6%
     - 9,822 um2, 57.6%
   * - power on the workload
     - 29.0 mW
     - 29.0 mW

The drop now peaks at the leaf clock buffers between the M5 straps, which are
5.4 um apart, so the next grid needs a closer strap pitch over the logic. The
RTL comparison is unchanged. Both stand in ``signoff/pending``. The floorplan
check on the final database fails utilization (57.6% against 54% within 3
points), since the 10,127 hold buffers came after the outline was sized.
