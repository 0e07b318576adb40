Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below has the case that fails, its severity, the change made to
the plan, and the test or run that covers it. Bench runs are named by their
plusargs in ``designs/eat_tile.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pass-2 edge needs 32 products besides the 16 of the array, so a
       32-edge destination takes 404 cycles, or 3.16 cycles per tile edge
       against 2.25.
     - high
     - A weight unit with ``COLUMNS``/2 multiply-adders and ``COLUMNS``/2
       multipliers beside the array, a cutoff unit for pass 1 and a tail with
       its own reciprocal and multiplier.
     - ``test=workload`` (``FIGURE cycles_per_edge``) and the lane's cell
       count at its first synthesis (``runs/lane_synth_counts.txt``)
   * - R2
     - Valid and ready across two boundary registers send one result up to
       four times, and a request sent on a stale ready is lost.
     - high
     - One-cycle valid pulses and credit pulses at every lane boundary (2
       edge, 4 request, 2 result credits), and a four-entry request queue per
       lane in which only the head arbitrates.
     - ``test=backpressure`` (exactly one update per destination with
       ``upd_ready`` toggling) and ``test=bank`` (every request queue full)
   * - R3
     - Turn, start-up and conflicts use 32 to 40 of the 32 spare cycles of a
       32-edge destination.
     - medium
     - Two destination contexts share the array, and reads run ahead into a
       row queue.
     - ``test=workload`` on all four lanes and ``test=bank``
   * - R4
     - The top's 4,500 flops do not fit one chain of 2,000, and a lane of
       4,000 flops does not fit two.
     - medium
     - 17 chains: three per lane, four for the top's ``clk`` domain and one
       for ``pclk``, counted again at the first synthesis.
     - flop counts in ``runs/lane_synth_counts.txt`` and
       ``runs/tile_synth_counts.txt``, the floorplan check in CI, and the scan
       shift simulation
   * - R5
     - Writing the eight words of a table row one at a time into a maskless
       macro keeps only the last word.
     - medium
     - A 256-bit staging register per lane, committed by word 7. A table
       write while the lane is busy ends with ``apb_slverr``.
     - ``test=table`` (every word written, read back and used, and a write
       during traffic that must fail and change nothing)
   * - R6
     - A core reset with both toggles at 1 makes the APB side end a lost
       write with OKAY, and an APB reset alone makes the core perform an
       access nobody issued.
     - high
     - Each domain's reset state crosses to the other, resets realign the
       toggles without an access, an open access ends with ``apb_slverr``, a
       sticky ``STATUS.core_reset``, synchronizers without reset, counters on
       ``clk``, minimum lengths of 64 ``clk`` and 4 ``pclk`` cycles.
     - ``test=core_reset``, ``test=apb_reset`` and ``test=both_resets``
   * - R7
     - The 257th edge wraps onto edge 0, a count of 256 reads as 0 in 8 bits,
       and a short header shifts the framing of every later destination.
     - high
     - Framing by ``edge_last``, five header beats, a 9-bit count checked
       against the edges received, a drop without an update, a sticky error
       and a counter, the query in flops.
     - ``test=framing`` and the model case ``framing``
   * - R8
     - No edges give 1/0 and NaN, a distance beyond the table wraps the bin
       index, and an unclamped cosine rises again past the cutoff.
     - medium
     - A count of 0 gives an all-zero update, the cutoff is 0 at and beyond
       its radius, and the bin saturates at 63 with a fraction of 1.
     - ``test=ranges``, ``test=framing`` and the model cases ``ranges`` and
       ``framing``
   * - R9
     - A fill between the two passes weights the new value by the old key's
       score.
     - medium
     - The specification requires a layer's fill to finish before its first
       destination, and ``STATUS.idle`` lets software wait for that.
     - ``test=fill`` (idle polled before every fill, read-after-fill outcome
       on one row)
   * - R10
     - The lane macros turned in one row are 172.8 um wide against a lane of
       131.8 um, and the plan's outline is not a whole number of rows.
     - high
     - Two facing macro pairs across channels of about 8 um, and an outline
       of whole sites and an even number of rows.
     - the floorplan check in CI and the lane's global route
   * - R11
     - Each bank block draws 1.43 W/mm\ :sup:`2`, which leaves about 2.4% of
       drop over the bank blocks against a top share of 2%.
     - medium
     - 0.5% for the lane and 2.5% for the top, bumps as pad-sized sources on
       the M9 straps, a VDD and a VSS bump over each bank block.
     - the ``ir`` check of ``signoff/eat_lane.toml`` and
       ``signoff/eat_tile.toml``
   * - R12
     - About 691 lane pins do not fit the 66 um window on M5 alone.
     - medium
     - Pins alternate between M3 and M5 in the window, with no lane supply
       strap across it.
     - the floorplan check in CI and the top's global route

Changes after the review
------------------------

Work after the review changed the architecture in four places. Each change
was checked the same way, by working the case that made it necessary.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - change
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The dispatcher learns that a destination is bad only at its last beat,
       after the lane has taken the header and edges, and a header cut short
       on beat 2 leaves no free bit to mark the drop.
     - high
     - The dispatcher sends a closing beat after each destination, with
       ``edge_last`` high and ``edge_data[0]`` saying keep or drop. The lane
       frees the buffer on a drop. This costs one stream cycle per
       destination, against 72 cycles of lane time for a 32-edge one.
     - ``test=framing``, ``test=backpressure`` and the lane smoke test
   * - A2
     - The first lane synthesis at four columns counted 94,685 cells with the
       flow's first mapping, and 60,188 cells with abc mapping, against the
       plan's 27,000. At two columns the abc mapping gave 49,365. The plan
       counted the array as the main size, but five 24 x 24 multipliers and
       two position units dominate.
     - high
     - ``COLUMNS`` is set to 2, the value nearest 27,000 cells. Cycles per
       edge double, from 2.25 per tile edge at four columns to 4.5 at two
       (change A5).
     - ``runs/lane_synth_counts.txt`` and ``test=workload``
       (``FIGURE cycles_per_edge``)
   * - A5
     - The throughput goal was written for four multiply columns (2.25
       cycles per tile edge), while change A2 builds the lane with two. The
       requirements accept two to four columns, with cycles per edge
       scaling inversely.
     - medium
     - The goal ``bench_cycles_per_edge`` is 2.25 x 4 / 2 = 4.5 at two
       columns. The planned sizes are those of the RTL at two columns, about
       65,000 cells a lane and 28,000 at the top (``doc/spec.rst``,
       Physical targets). No function was added or removed to reach them.
     - ``test=workload`` (``FIGURE cycles_per_edge``, 4.07 at two columns),
       which fails above 4.5
   * - A3
     - About 8,100 lane flops at two columns (10,056 at four) do not fit
       three chains of 2,000, and the top's own 6,800 flops need four.
     - medium
     - Six chains per lane and five in the top, 29 in all, with
       ``scan_in[28:0]`` and ``scan_out[28:0]``. The lane window holds the six
       extra pins with the rest.
     - the floorplan check in CI, the flop counts in ``runs/``, and the scan
       shift simulation
   * - A4
     - Two sets of 16 FP32 accumulators cost 1,024 flops, and only the older
       context accumulates, because a context's pass 2 starts only after the
       older one's has issued its last slot.
     - low
     - One set of accumulators, handed to the tail in the cycle after the
       older context's last write. The younger context's first pass-2 slot
       waits until the tail can take the older one.
     - ``test=workload`` and the lane smoke test

Second review
-------------

A second reading of the plan against the requirements found three more
cases. Each was worked through the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A header gives 32 edges and ``edge_last`` comes with edge 20. The lane
       already holds the header and 19 edges, and a lane port without a
       cancel would either return a wrong update or keep the edge credit,
       so eight such destinations would stop the stream.
     - high
     - None needed. The closing beat of change A1 carries the drop, and the
       lane frees the buffer and returns the credit.
     - ``test=framing`` (twelve such destinations in a row, then good ones)
       and the dispatcher unit test
   * - S2
     - ``rst_n`` alone is asserted after edge 27 of a 32-edge destination,
       and the builder, which is not reset, then offers edges 28 to 32. The
       dispatcher takes them as a header, and a count of 0 on edge 28 frames
       correctly, so an all-zero update leaves for the wrong atom.
     - high
     - A new input ``edge_first`` marks the first header beat. After a core
       reset the dispatcher discards beats until ``edge_first``, and counts
       the discarded run as one framing error. A new ``edge_first`` before
       ``edge_last`` drops the open destination.
     - ``test=reset_framing`` (a core reset at every beat position with the
       builder running), ``test=framing``, the model case ``cut`` and the
       dispatcher unit test
   * - S3
     - The top's IR analysis lists only the banks' 32 mW, so the current
       that four lanes draw through the M8 and M9 grid is never analyzed.
     - medium
     - None needed in the configuration. The sign-off command counts each
       hardened lane at the top with the power of the lane's own sign-off
       run (29.03 mW each in the first full top run, whose worst drop lies
       over ``u_lane1``). ``scripts/ir_split.py`` fails unless the top's
       power check counts every one of the four lanes with that run's
       power.
     - the ``ir`` check of ``signoff/eat_tile.toml`` and
       ``scripts/ir_split.py``

Findings after RTL freeze
-------------------------

A reading of the design at RTL freeze (lane-12 and tile-10) found five
weaknesses in its tests, margins and scripts (F1 to F5), none of which needed a
change of the RTL or of a limit. Two faults of the RTL and two weaknesses of a
check and of the targets table followed (F6 to F9). F6 and F7 changed the RTL,
as the RTL freeze table of the specification records. The layout of those
changes left one slew miss in the lane (F10) and a flat setup miss at a
lane's scan input (F11), and the top's layout that mended F11 a clock slew
miss at a synchronizer (F12).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The lane's mutant draw leaves 2 of 30 mutants over all modules and 4
       of 20 in control logic alive, and nothing says what they are.
     - low
     - Each survivor was traced through the mutated netlist. None can be
       reached from the tile's ports with the inputs that the specification
       allows, and the specification now says why for each (The lane, Edge
       slots, Weight unit and Tail). No test was added, because no input
       shows them.
     - the lane's ``mutants`` check (28 of 30 and 16 of 20, the same six
       survivors) and ``runs/lane/mutants.rst``
   * - F2
     - Flat timing gives +0.7 ps of setup at SS to ``scan_out[3]``, from the
       lane's last flop of chain 3 through six buffers up the south channel.
       The stitcher cut the chains straight from the placement serpentine,
       so chain 3 ended in the middle of the lane and its output crossed half
       the die to the pin window.
     - medium
     - Each lane chain now starts and ends at the scan flops nearest its own
       ``scan_in`` and ``scan_out`` pins (2.0 to 6.2 um away), and the long
       hops are shift paths between two flops. The port budget is unchanged.
     - ``check_floorplan.py`` (a chain end further than 15 um from its pin
       fails, in CI and on the final database) and flat timing. In clean-3
       the worst scan output has +62.6 ps in the top's own run, and the
       whole-tile flat margin is +10.5 ps, now at the chain's other end:
       ``scan_in[1]`` into lane 0 through the delay cells of the lane's
       input hold repair (``runs/clean3.rst``). That input hold budget is
       the next thing to change.
   * - F3
     - The top's floorplan check runs only on the routed top, so CI never
       holds the top's placement to its pin sides, macro orientation,
       channels, aspect, routing layers and chains.
     - medium
     - ``make test`` runs ``check_floorplan_tile.py --placed`` on the
       global placement that CI makes for the top's early sign-off. The
       check of signal wires above M7 needs wires, and on a placed database
       it reports NOT CHECKED instead of passing.
     - ``make test``, and two failing inputs in ``runs/ci.rst`` (a pin moved
       to the wrong edge, a bank turned)
   * - F4
     - CI takes 43 min 27 s on seven cores, against an aim of 20 minutes.
     - low
     - ``make test`` runs the flow and the function checks of both levels
       side by side, places the top on views of the lane's global
       placement instead of placing the lane a second time, and writes the
       three view corners side by side. Every check still runs.
     - ``runs/ci.rst`` (18 min 32 s on seven cores at 22abbf3)
   * - F5
     - Three scripts named the flow's installation by an absolute path,
       while the flow is found through ``$FLOW_HOME``.
     - low
     - Every script and the ORFS calls take the installation from
       ``$FLOW_HOME`` and stop when it is unset.
     - ``make test`` and ``make signoff`` on this machine, and the top
       elaboration check with the variable unset (it stops with
       ``FLOW_HOME is not set``)
   * - F6
     - Results held on ``upd_ready`` for about 4,900 cycles while a lane is
       in pass 2 hang that lane: its last value read is never issued, no
       update leaves and ``busy`` stays set until a core reset. The weight
       unit counted every weight read, repeats after a dropped weight
       included, and the scheduler compares that 9-bit count with the edge
       index of each value read. The count wrapped.
     - high
     - The count follows the first read of each edge, so a repeated read
       never moves it and it never exceeds the edge count (commit 0413083).
     - ``test=backpressure`` (the ``stall`` case, 55 releases of
       ``upd_ready`` from 4,860 to 5,240 cycles after the last beat); it
       failed before the change at a hold of 4,902 cycles with 19 of 20
       updates
   * - F7
     - ``edge_ready`` falls at header beat 1 or 2 of a destination that
       starts right after another ends, because its first beat waits in the
       input register while the previous closing beat is sent.
     - medium
     - Between destinations the dispatcher takes a beat only when it can
       start its destination at once (commit 67bd6a8). The specification's
       Dispatcher section says when ``edge_ready`` is low.
     - ``test=framing`` (11 destinations right after an empty one and 1 to
       5 cycles after one or two first-and-last beats), and a port monitor
       in every run; before the change 8 of the 11 stalled
   * - F8
     - The scan shift test picked the newest database by file date, so after
       ``make test`` placed the top again it ran on that placement while the
       other own checks read the routed top.
     - medium
     - ``tests/scan/run.sh`` takes the database in flow order, routed first,
       as ``flow/checks.mk`` does.
     - a build folder whose placed database is newer than the routed one:
       the script takes ``6_final.odb`` (commit eb03036)
   * - F9
     - The README's targets table held the cell counts to the project's own
       figures of RTL freeze (about 65,000 a lane and 28,000 at the top) and
       called them met, while the requirements give about 27,000 a lane,
       17,000 at the top and 125,000 for the tile as placed.
     - medium
     - The table gives the requirements' figures as limits, the synthesized
       and placed counts, and marks the three rows as missed (change A2).
     - the README's targets table
   * - F10
     - The routed lane of the mended RTL has one pin over the slew limit. The
       hold repair at global route put an ``HB1xp67`` delay cell in front of
       the radial table's ``wd_in[39]``, and detailed routing gave its net
       18.0 fF: 0.5359 ns at SS against 0.32. The flow repairs no slew after
       routing.
     - medium
     - ``make lane-eco`` (``flow/scripts/lane_eco.tcl``), which ``make
       signoff`` runs after ``lane-final``, buffers every net with a pin over
       300 ps at SS at its driver and routes the lane again. Sign-off, the
       views and the hand-off read its result, and a ``[frozen]`` table holds
       it to the routed lane before the ECO.
     - the lane's ``electrical`` and ``frozen`` checks
       (``runs/lane_eco.rst``)
   * - F11
     - Flat timing of tile-13 with lane-17 gives -39.8 ps of setup at SS from
       ``scan_in[0]`` into lane 0's first scan flop, while the top's own
       sign-off passes with +62.9 ps on that path. The top's net into the lane
       pin carries 60.5 fF, takes 240.0 ps and arrives with 725.2 ps of
       slew, which the lane's first ``HB1xp67`` hold cell turns into a much
       longer delay than the lane's view gives. The view's input pins carry
       no slew limit and the top's SDC sets none, so neither the top's repair
       nor its sign-off holds the lane pins to 0.32 ns. With a design-wide
       limit of 320 ps, tile-13 has 197 pins over it, nearly all lane inputs.
     - high
     - Both top SDC files set ``set_max_transition 320`` on the design, so
       the top's repair buffers the lane input nets and its sign-off holds
       every pin of the design to 320 ps. The update outputs, whose buffers
       stood some 137 um from their east pins, now have them on the pins
       with repeaters along the stream channel (``tile_port_buffers.tcl``).
     - ``make flat-timing`` (tile-15: +25.0 ps at SS on ``scan_in[0]`` into
       lane 0, ``runs/tile14.rst``) and the top's ``electrical`` check
       (tile-15: worst 0.2622 ns)
   * - F12
     - Tile-14's sign-off fails ``clocks``: at TT the clock pin of
       ``u_reset/u_core_sync/stage_meta`` has 138.05 ps of slew against
       60 ps. Global placement put that synchronizer's first stage at the
       ``rst_n`` pin, 111 um south of its second stage, and the clock tree
       reached it from a branch buffer over some 95 um of wire.
     - medium
     - ``tile_reset_place.tcl`` moves every synchronizer's first stage onto
       its second stage after global placement, and detailed placement puts
       it beside it.
     - the top's ``clocks`` check (tile-15: 29.3 ps at TT,
       ``runs/tile14.rst``)
