Lane with abc mapping at two columns, placement and first clock tree
===================================================================

The lane of commit 55f009a was synthesized at ``COLUMNS = 2`` with the
flow's abc speed script in place of ``SYNTH_ARGS = -noabc``, and taken
through detailed placement and a first clock tree on four threads. The
counts are in ``runs/lane_synth_counts.txt``. The worst-path excerpts are in
``runs/lane/place_excerpts.txt`` and the placed lane is
``runs/lane/lane_placed.png``.

Outline
-------

The first run of this RTL placed at 50.7% utilization against the 54% target,
and ``check_floorplan.py`` failed it. The outline hook summed the cell area of
the synthesized netlist, and the floorplan step then removed 4,553 unloaded
instances (the unread halves of the two ``eat_position`` instances at commit
700a03f), so the core was sized for cells that were never placed. The hook
now runs ``eliminate_dead_logic`` before it sums the area. The next run gave a
core of 3,176 sites by 492 rows (171.50 x 132.84 um, aspect 1.291) and 53.0%
at global placement, which the check passes.

Placement
---------

The functional paths meet the period after placement. The only failing
endpoints are 36 scan enable pins, because the flow times ``scan_en`` free at
the functional period with its 600 ps input budget, and the repair after the
tree buffers that net. The worst functional path runs from the configuration
register ``u_config/bin_shift[4]`` through 11 levels of bin selection in
``u_tree/u_position`` (620 ps) and the Booth rows of ``u_tree/u_position/u_scale``
(470 ps) into ``s1_sum``::

   FUNC     16.0 u_config/bin_shift[4]$_SDFFE_PN0P_/QN -> u_tree/u_position/s1_sum[22]$_DFF_P_/D
   FUNC     20.1 u_config/bin_shift[4]$_SDFFE_PN0P_/QN -> u_tree/u_position/s1_sum[23]$_DFF_P_/D

The same path was worst at commit 700a03f (+11.3 ps, into ``s1_sum[8]``).

First clock tree
----------------

The tree was built from ``BUFx12`` in LVT with the clock wires estimated on
M5, and the four SRAM clock pins were hung on register leaves after it. Setup
and hold then closed after repair, but the insertion missed the lane's
300 ps share::

     min     max
   172.9         network latency u_config/stage[0].part[27]$_DFF_P_/CLK
           380.9 network latency u_array/query[2].part[4]$_DFF_P_/CLK

Two causes show in the clock paths. The ``clk`` pin stands at the inner
corner of the north edge, and the port drove about 30 fF of unbuffered trunk
to the root buffers at the middle of the sinks (83 ps, and a 179 ps edge that
cost the first buffer 52 ps). The builder also put the 30 clock gates on a
tree of their own, clocked at about 196 ps, and the gated branches were not
balanced against the free ones (the staging registers of ``u_config`` at
173 ps, the query registers of ``u_array`` at 381 ps). The hold repair, with a
margin of 15 ps on top of the 10 ps uncertainty, put a buffer on nearly every
``QN`` to ``SI`` shift path, 10,839 in all.

A second tree was tried with a ``BUFx12`` inserted beside the ``clk`` pin to
drive the trunk, ``-balance_levels`` for the gated branches, and a hold margin
of 6 ps, which covers the 4 to 6 ps by which flat timing reads hold inside a
block worse than the block alone. The builder then buffered the trunk with 49
repair buffers and added 610 delay buffers for balancing, and both attempts
stopped in ``lane_cts_repair.tcl`` before any latency was reported::

   [ERROR FLW-0953] No ungated clock leaf for u_edge_buf0/u_sram

The trace from a leaf up to ``clk`` found no path through buffers alone in
the new tree. It now looks for the ``clk`` port rather than the net name, and
that also failed, so the cause is still open. The flow settings were returned
to the first tree, which ``build/eat_lane/db/4_cts.odb`` holds.

.. list-table::
   :header-rows: 1

   * - figure
     - first real RTL, COLUMNS 4, -noabc
     - commit 55f009a, COLUMNS 2, abc
   * - cells after synthesis
     - 94,613
     - 64,431
   * - scan flops
     - 10,249 in 3 chains
     - 8,360 in 6 chains of at most 1,394
   * - core
     - 200.61 x 154.98 um
     - 171.50 x 132.84 um
   * - utilization at global placement
     - 52.1%
     - 53.0%
   * - worst setup slack after placement (SS, ideal clock)
     - -208 ps
     - -8.0 ps (scan enable only), +16.0 ps functional
   * - total negative slack after placement
     - -4,135 ps
     - -172 ps (scan enable only)
   * - after the first tree: setup, hold (SS with repair)
     - not run
     - +4.1 ps, +13.6 ps with the 15 ps margin
   * - clock insertion, first tree
     - not run
     - 172.9 to 380.9 ps, 208 ps of skew
   * - hold buffers
     - not run
     - 10,839
   * - SLVT share
     - 0%
     - 0%

Not run or not checked: global and detailed route, so no overflow figure
exists yet; the fast corner was repaired by the flow but not reported here;
sign-off was not run on these databases. The timing views in
``build/eat_lane/views`` come from the first tree, whose insertion misses the
300 ps share, so the top must treat them as an estimate.
