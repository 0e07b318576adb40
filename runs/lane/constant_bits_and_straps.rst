Lane-6: constant sign bits and the M5 strap pitch
=================================================

Lane-5 (commit 75cec8d) failed two sign-off checks. The RTL comparison's
random runs found 9 differences, all in cycle 0, and the static drop was
0.778% against the lane's 0.5% share. Lane-6 is the lane of commit dbc2ee2,
built from synthesis to GDS on eight threads (``make lane-final``), its views
written one corner a session (``make lane-views``), and signed off with
``signoff run signoff/eat_lane.toml -j 4 --record``.

RTL comparison
--------------

The lane-5 report named registers in the weight unit's sum and slope units::

   FAIL  rtl   random: 9 differences from the RTL in 64 random runs of 20000 cycles:
               u_weight.u_sum.s1_infinite_sign in cycle 0, u_weight.u_sum.s1_sign in cycle 0, ...

Each is fed by a register that only ever holds zero: the sign of the weight
(``eat_exp2``), and the sign and top exponent bit of the bin fraction
(``eat_weight_bin``), with their copies in ``eat_weight_unit``. Synthesis
removes those registers as constants, while the random runs start the RTL's
copies at random. The bits are now wires at zero. Lane-6 reads::

   PASS  rtl   random: 0 differences from the RTL in 64 random runs of 20000 cycles

Static drop
-----------

The lane-5 drop peaked at a leaf clock buffer between two M5 straps, so the
M5 pitch was halved to 2.7 um. Lane-6 reads::

   OPEN  ir    drop/VSS: 0.70957 % (at most 0.5), 4.97 mV at clkbuf_leaf_562_clk_regs (82.296, 49.14)
               drop/VDD: 0.53071 % (at most 0.5), 3.71 mV at clkbuf_leaf_562_clk_regs (82.296, 48.87)

The pitch was not the cause. Binned over 15 um squares, the VSS drop in
``ir/VSS.voltage.csv`` is under 1 mV everywhere except a strip at y = 45 to
60 um over x = 60 to 95 um, where it reaches 5 mV. That strip is the first
row above the radial table SRAM (x 58.4 to 91.6 um, top edge at 47.4 um).
The rows stop 1.0 um from a macro, but the macro grid's halo is 2.0 um, and
pdngen keeps the core grid's M2 to M5 vias out of the halo, so that row's
rails are fed only from beyond the SRAM's ends, about 17 um away. The next
change is a halo below the row keep-out. It was not built in this pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane-5 (75cec8d)
     - lane-6 (dbc2ee2)
   * - setup, worst of both modes and three corners
     - +42.5 ps
     - +29.8 ps
   * - hold
     - +6.8 ps
     - +7.7 ps
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static drop, VSS
     - 0.778%
     - 0.710%
   * - RTL comparison, random runs
     - 9 differences
     - 0 differences
   * - cell area
     - 9,822 um2
     - 9,857 um2
   * - power on the workload
     - 29.03 mW
     - 29.03 mW
   * - lane insertion in the SS view (``max_clock_tree_path``)
     - 260.6 ps
     - 252.8 ps
   * - final utilization (``scripts/check_floorplan.py``)
     - 57.6%
     - 57.7%
   * - scan shift simulation (``make scan-lane``)
     - 8 passed
     - 8 passed

The verdict was SIGNOFF FAIL with 25 checks passed, the IR drop open and the
RTL comparison failing only on its pending row, which has been removed.
