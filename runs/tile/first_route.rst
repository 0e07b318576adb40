Tile: first placement and global route
=======================================

This run placed the first synthesis of ``rtl/eat_tile.v`` with the lanes as
black boxes and read the crossbar congestion from a global route. The lane
views were a stand-in abstract of the planned outline (131.976 x 101.520 um,
694 pins in the inner half of the band edge) with register-like port timing,
so every timing figure below is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - synthesis
     - standard cells, area
     - 28,328 cells, 3,993 um2
   * - synthesis
     - flops on ``clk`` and ``pclk``, clock gates
     - 6,725 and 95, 14
   * - floorplan
     - scan flops swapped, kept off the chains
     - 6,802 and 6
   * - global placement
     - scan chains 12 to 15 (``clk``), 16 (``pclk``)
     - 1,678, 1,678, 1,678, 1,676 and 92 flops
   * - placement
     - design area, repair buffers
     - 80,756 um2 with macros, 39 buffers
   * - placement, slow corner
     - worst setup slack, TNS
     - +102.1 ps, 0
   * - global route, 5 iterations
     - overflow M2, M4, M6, total
     - 120, 218, 190, 532
   * - global route
     - usage M3, M6, M7
     - 51.8%, 36.7%, 1.9%

The worst setup path runs from ``u_egress/landing_index[17]`` to
``scan_out[15]`` (+102.1 ps). The worst functional paths start at
``upd_ready``, which enables all 266 flops of ``u_egress/upd_data`` and
``upd_index`` (+119.5 ps). The worst path between the top's own registers runs
from ``u_crossbar/g_queue[1].u_queue/entry_valid[0]`` to
``u_crossbar/g_queue[3].u_queue/entry_row[8]`` (+215.7 ps), and the bank read
cycle from ``u_bank6/u_sram`` to
``u_crossbar/g_return[3].u_return/return_data[247]`` has +632.6 ps.

Congestion
----------

.. image:: congestion.png

The router's congestion report lists single-track overflows in two places.
Most lie over the inner banks (x 49 to 74 um and 199 to 222 um), where the
west pins' ``fill_data`` and the east pins' ``upd_data`` cross the banks on M6
beside the outer banks' ``bank_rdata``. The rest lie in the middle of the
crossbar column. M7 carries less than 2% of the demand, because the pins and
the bank wires run east to west and M7 is vertical.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:bank_rdata\[1011\] ... net:fill_data[225] net:fill_data[222]
           comment: capacity:6 usage:7 overflow:1
           bbox = (49.0200, 217.1700) - (49.5900, 217.7400) on Layer -

The flow's own global route (30 iterations) was still removing overflow after
16 iterations and 12 minutes, with each iteration slower than the last, so it
was stopped. The figures above come from a route of 5 iterations that allows
congestion.

Open items
----------

* The flow's global route did not converge. The next step is to free M6 over
  the inner banks, either by thinning the band's M6 straps over the macros or
  by giving the ingress and egress pins room at the band ends, and to route
  again before the crossbar column is resized.
* Timing was read with ideal clocks and a stand-in lane view. Hold (-15.4 ps
  before the tree) was not repaired.
* The floorplan check of the top was not run, because the shared checker has
  no ``eat_tile`` level yet.
