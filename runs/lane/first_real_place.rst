First placement of the real lane RTL
====================================

The lane RTL first synthesized as 94,613 cells (12,447 um2) and 10,471 flops
with ``ASAP7_USE_VT = LVT RVT``. The run before it, with SLVT in the list,
mapped 36.3% of the cells to SLVT against the limit of 28%, so SLVT was taken
out of the list. The outline script then sized the lane at 3,715 sites by
574 rows (200.61 x 154.98 um, aspect 1.294), and the run went through detailed
placement in 19 minutes on four threads. Stitching was made with
``SCAN_CHAIN_LIMIT=3500`` on the command line, because three chains of 2,000
cannot hold 10,249 scan flops. The committed setting stays at 2,000, so the
flow stops at stitching until the lane has six scan ports or fewer flops.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in (flow development only)
     - first real RTL
   * - cells after synthesis
     - 35,471
     - 94,613
   * - scan flops
     - 1,735
     - 10,249
   * - outline (core)
     - 142.67 x 110.70 um
     - 200.61 x 154.98 um
   * - placed utilization
     - 50.2% at a growth factor of 1.10
     - 52.1% at 1.02
   * - worst setup slack after placement (SS)
     - -109 ps
     - -208 ps
   * - total negative slack
     - -538 ps
     - -4,135 ps
   * - SLVT share
     - 31.2%
     - 0%

The worst paths, from ``make lane-paths``::

   -208.1  33  u_tree/u_position/s2_offset[2] -> u_tree/u_position/s3_cutoff[22]
    -62.3  27  u_scheduler/valid[0] -> u_row_queue/u_value_order/fill[2]
    -49.5  26  u_scheduler/valid[0] -> u_edge_buf1/u_sram/addr_in[5]
    -38.4  28  u_scheduler/older -> u_weight/u_sum/s1_small[0]
    -25.9  27  u_weight/u_weight_unit/u_exp2/s2_step[6] -> u_exp2/e[22]
    -19.5  25  u_config/bin_shift[2] -> u_tree/u_position/s1_sum[9]

The first group (60 of the 92 failing endpoints) is the cutoff interpolation
of ``eat_position``. Its third stage does the 11 by 10 bit product of drop and
offset in a 12-row compressor, the 28-bit final add, a leading zero count and
the normalizing shift in one cycle. A register after the final add removes
it. The scheduler paths run from ``valid`` and ``older`` through the context
pick, out to ``u_weight`` and back, into the edge buffer address and the row
queue fill. The edge buffer address reaches the SRAM pins without a register.

The grid, macro, pin and layer checks of ``check_floorplan.py`` pass on this
database, and the chain checks fail (three chains of 3,415 to 3,417 flops).
The log checks of ``lane-ci`` pass on this run's logs. Routing, the clock tree
and hold were not run.
