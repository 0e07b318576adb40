Lane mutant survivors
=====================

The lane's mutant draw runs the tile testbench with the mutated ``eat_lane``
in all four lane instances. At commit 2018b1e it caught 28 of 30 mutants over
all modules and 16 of 20 in control logic, above the bars of 26 and 14, with
six survivors. Each was traced through the mutated netlist of the draw
(``mutants/mutated.v``) to the register or condition that it changes. None
of them can be reached from the tile's ports with the inputs that the
specification allows, so each is answered by a design property, now stated in
the specification, and no test or case was added. The RTL, the seed and the
draw are unchanged.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - answer
   * - 11, ``eat_reciprocal``, ``nan`` inverted
     - The NaN flag of the divisor is used inverted, and its register takes
       its own inverted output, so it alternates in every cycle after the
       capture.
     - Specification, The lane, Tail: the reciprocal is packed exactly 25
       cycles after the capture, an odd number, so the flag reads true
       there, for every sum. The divider cannot be restarted or stretched.
   * - 23, ``eat_lane_edge_port``, ``body`` stuck at 1 in one
       ``query_load`` bit
     - One query word of one context is also written in cycles without a
       beat and with a closing beat.
     - Specification, The lane: between header beats the lane's port
       register holds the previous beat, which the word's own beat
       overwrites before any edge. A closing beat in the header belongs to a
       dropped destination, whose context is free.
   * - 91 and 95, ``eat_lane_weight``, ``sum_line[2]`` stuck at 1 in the
       write of ``sum0`` and ``sum1``
     - The sum is written on the last-weight flag alone, without the
       taken-weight flag.
     - Specification, The lane, Weight unit: ``done`` implies
       ``take_scale``, so the flags differ only in the first three cycles
       of a core reset (``sum_line`` is reset, ``sum_last`` is not). The sum
       written then is rewritten by the next destination in the context
       before the tail reads it.
   * - 96, ``eat_tail``, the match of ``DIVIDE`` inverted for ``step``
     - The channel counter is cleared in the idle and present states and
       held in the divide, instead of being cleared in the divide.
     - Specification, The lane, Tail: every destination passes the idle
       state before the divide, and the counter is read only while the tail
       multiplies.
   * - 108, ``eat_lane_array``, the reset of ``op_valid`` lost
     - The seven stage valid bits keep their values into a core reset.
     - Specification, The lane, Edge slots: they shift in the active-slot
       bit, which is reset, so they are clear after seven cycles of a reset
       that lasts at least 64. In those cycles they reach only the tree's
       stage bits and the scheduler's flags, both in reset, and the
       accumulators and pair register, which the next destination rewrites.

For mutant 108, the runs that start from random state (``core_reset``,
``apb_reset``, ``both_resets`` and ``reset_framing``, with
``+verilator+rand+reset+2``) and the core resets in mid-traffic were
examined first. Both kinds of run already exist and pass with the mutant.
A core reset reaches the lane through the reset pipeline for as many cycles
as ``rst_n`` is low, so only a reset shorter than seven cycles, below the
specified minimum, could carry a stage valid bit past it. A copy of the
testbench outside the repository, built against the draw's mutated netlist,
shortened the mid-traffic resets of the ``core_reset`` run to 4, 5 and 6
cycles with seeds 2, 7, 11, 13, 17 and 19. Every run passed both with and
without mutant 108, so even a reset below the minimum did not show it in
these runs.
Resets of 3 cycles and fewer stopped that copy of the testbench itself (a
negative wait), and were not judged.

The proofs of the draw did not decide these six within their limit (mutant
11 reached 7 frames with no output failing). The properties above are argued
from the RTL and are not proved.

Runs
----

The three runs used ``taskset -c 12-14`` and three threads. Commit c731b82
holds the specification's answers, and the commit of this record adds only
this file, which no check reads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - before
     - 2018b1e
     - ``signoff run signoff/eat_lane.toml -j 3 --only lock,design,bench,mutants --out build/probe/lane-mut``
     - mutants PASS, 28 of 30 and 16 of 20, bench check 121 s with its build
   * - after
     - c731b82
     - ``signoff run signoff/eat_lane.toml -j 3 --only lock,design,bench,mutants --out build/probe/lane-mut-after``
     - mutants PASS, 28 of 30 and 16 of 20, the same six survivors, bench check 139 s with its build
   * - coverage
     - c731b82
     - ``signoff run signoff/eat_lane.toml -j 3 --only lock,design,bench,coverage --out build/probe/lane-cov``
     - bench PASS (12 runs), coverage PASS, lines 1,109 of 1,109 and
       branches 869 of 869 (100%)

The before run's survivor lines::

   survivor 11 (all): rtl/eat_reciprocal.v:50: u_result.u_tail.u_reciprocal.nan inverted
   survivor 23 (all): rtl/eat_lane_edge_port.v:57: u_edge_port.body stuck at 1 in 'assign query_load[quarter] = body', in the logic of u_array.query_load
   survivor 91 (control): rtl/eat_lane_weight.v:231: u_weight.sum_line[2] stuck at 1 in 'sum_line[2] && sum_last[2]', in the logic of u_weight.sum0
   survivor 95 (control): rtl/eat_lane_weight.v:233: u_weight.sum_line[2] stuck at 1 in 'sum_line[2] && sum_last[2]', in the logic of u_weight.sum1
   survivor 96 (control): rtl/eat_tail.v:39: the case match for 'DIVIDE: begin' inverted, in the logic of u_result.u_tail.step
   survivor 108 (control): rtl/eat_lane_array.v:95: u_result.u_tail.u_reciprocal.rst_n stuck at 1 as the condition of 'op_valid <= 7'd0;', in the logic of u_array.op_valid

The after run's survivor lines are the same six, word for word, because the
draw comes from the RTL's text and only the specification changed.

The bench's twelve runs took 9.5 s of simulation together in the before run
and 17.1 s in the after run, when other flows loaded the machine, against
the design file's 40 s.

Not run
-------

The tile's configuration was not run, because neither its plusargs nor the
testbench changed. Gate-level simulation and the other sign-off checks were
not run, since only the specification changed.
