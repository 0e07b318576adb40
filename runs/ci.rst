CI on seven cores
=================

What CI runs
------------

CI runs ``.ci/run``, which checks that the tools are installed, empties
``build/`` and runs ``make test``. Since commit 2f5035a, ``make test`` starts
three streams side by side and waits for all of them. Each stream writes its
own log in ``build/ci``, and the target prints the three logs and fails at
the end if any stream failed. A stream that fails does not stop the others.

.. list-table::
   :header-rows: 1

   * - Stream
     - Steps, in order
     - Threads
   * - ``ci-flow``
     - lane synthesis, floorplan and global placement, ``lane-ci``; then
       ``check-floorplan-lane`` and ``lane-early`` beside the top's lane views
       (three corners side by side), synthesis, floorplan and global placement;
       then ``tile-early`` beside ``check-floorplan-tile``
     - 3 for the flow and ``tile-early``, 1 for each lane check and view
   * - ``ci-tile-checks``
     - ``model-test``, ``units``, ``tile-function``
     - 2, at ``nice -n 10``
   * - ``ci-lane-checks``
     - ``lane-function``
     - 2, at ``nice -n 10``

The thread counts are fixed in the ``Makefile`` (``CI_FLOW_CORES`` and
``CI_CHECK_CORES``) and do not follow the machine. Three runs of the flow
stream at three threads gave the same lane and top placements, instance for
instance, and the lane's global placement also equals that of clean-2, which
ran at eight threads. The flow is the longest stream, which is why the
function checks run at a lower priority.

Every check that ran before still runs, and each still fails the target.
``check-floorplan-tile`` is new. The lane's repair and detailed placement no
longer run in CI, because the top is placed on views written from the lane's
global placement (see the floorplan document of the top, section Lane views).
Before, they ran only to write those views.

Wall time
---------

Both runs started from a fresh clone with an empty ``build/`` and ``HOME``,
pinned to cores 8 to 14 with ``taskset -c 8-14 env HOME=$(mktemp -d) .ci/run``.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``make test``
     - real
     - user
     - sys
   * - c99268f (one step after another)
     - all steps passed
     - 43 min 27 s
     - 92 min 29 s
     - 4 min 44 s
   * - the change of 2f5035a on d8a7488 (three streams)
     - all steps passed
     - 19 min 55 s
     - 91 min 51 s
     - 4 min 3 s
   * - 22abbf3 (three streams, with the lane's new chain ends and the
       hand-off changes)
     - all steps passed
     - 18 min 32 s
     - 80 min 8 s
     - 3 min 28 s

The figures of the second row were measured on the change as first written, on top of
d8a7488, before it joined the lane's new scan stitching (2018b1e) and the
hand-off changes. The 22abbf3 run holds all of them. It ran while the top of
clean-3 was in detailed routing on the other eight cores.

Commits ce82ffc and 9110b8a (which adds the workload run's throughput check
to the testbench) were run one after the other, each from a fresh clone with
an empty ``build/`` and ``HOME``, unpinned, on an otherwise idle machine of 15
cores of an Intel Xeon at 2.0 GHz. Both passed, in 30 min 21 s and 30 min 50 s
of real time; user and system time were not measured. The flow stream was the
longest in both. The mutants checks took 1,234 s and 1,236 s at the tile and
1,477 s and 1,505 s at the lane, so the slower machine, not the new check,
makes these runs longer than the rows above.

The CPU time is about the same, so no work was added, and the saving comes from
running the streams side by side and from leaving out the lane's second
placement. During the second row's run, another job ran on cores 12 to 14 (a
timing model of the hand-off), so the streams had less than seven cores. The
lane's stages ran 10 to 25% slower than in the c99268f run, because of that
job and because the function checks share the cores.

Steps
-----

The flow's times are the sums of the ``Elapsed time`` lines of each stage's
logs. The function checks' times are the last check's time in the sign-off
command's output, which counts from the start of its run. The views, unit
tests and the stages of the 2f5035a run that the logs do not time are taken
from the files' dates.

.. list-table::
   :header-rows: 1

   * - Step
     - c99268f
     - 2f5035a
   * - lane synthesis
     - 1:29
     - 1:42
   * - lane floorplan
     - 1:57
     - 2:11
   * - lane global placement
     - 4:52
     - 6:06
   * - ``lane-early`` (and ``check-floorplan-lane``)
     - 1:06 (``-j 4``), the floorplan check not timed
     - 3:13 for both, beside the top (``-j 1``)
   * - lane repair and detailed placement
     - 3:53
     - not run
   * - lane views (three corners)
     - not timed, one after another
     - 0:26, side by side
   * - top synthesis
     - 0:51
     - 0:56
   * - top floorplan
     - 1:26
     - 1:24
   * - top global placement
     - 5:04
     - 5:19
   * - ``tile-early`` (and ``check-floorplan-tile`` beside it)
     - 1:12
     - 1:38
   * - ``model-test`` and ``units``
     - not timed
     - 1:50 (``UNITS_JOBS=2``)
   * - ``tile-function``
     - 8:57 (``-j 4``)
     - 17:14 (``-j 2``)
   * - ``lane-function``
     - 10:08 (``-j 4``)
     - 15:34 (``-j 2``)

The flow stream ended at 19:55 and the top's function checks at 19:08, so
the flow sets the time. Its path from lane synthesis to the top's early
sign-off takes 17 to 20 minutes in stages that run mostly on one thread, so
a shorter CI would need a shorter flow, not more threads.

The top's floorplan check in CI
-------------------------------

``check-floorplan-tile`` reads ``build/eat_tile/db/3_3_place_gp.odb``, the
database that ``tile-early`` judges. In the 2f5035a run it passed every check
and printed one line that was not a pass:

::

    NOT CHECKED signal wires above M7: a placed database has no signal wires, so check-floorplan-final checks them on the routed top
    check_floorplan_tile: PASS (0 failed, 1 left to the routed database)

The wire layer check walks each net's routed wire, and a global placement
has none, so it used to pass on nothing. With ``--placed`` it says so, and
``check-floorplan-final`` still checks the wires on the routed top. Every
other check reads what exists after global placement: the die, the lanes'
corners, orientations, channels and pins, the banks' orientations and pin
edges, the soft blockages and halos, the top pins' sides and layers, the
routing layer setting, the supply straps and the stitched chains.

Failing inputs
~~~~~~~~~~~~~~

A short odb script under ``build/badinput`` (not committed) wrote two copies
of a placed top that ``make test`` had built with the flow of 2f5035a: one
with ``u_bank0/u_sram`` turned from MY to R0, and one with ``upd_valid`` moved
from the east edge to the south edge.
Each copy was put in place of ``3_3_place_gp.odb`` and the target run with
the lane views that CI uses, then the good database was put back::

    openroad -python -exit build/badinput/make_bad.py build/eat_tile/db/3_3_place_gp.odb build/badinput/tile
    cp build/badinput/tile_pin_moved.odb build/eat_tile/db/3_3_place_gp.odb
    make check-floorplan-tile NUM_CORES=1 TILE_LANE_PLACED=$PWD/build/eat_lane/db/3_3_place_gp.odb

::

    FAIL 268 upd_* pins on the east edge (1 elsewhere)
    FAIL south pin layers M4 M5 M7
    check_floorplan_tile: FAIL (2 failed, 1 left to the routed database)
    make: *** [flow/eat_tile.mk:193: check-floorplan-tile] Error 1

and with the bank turned::

    FAIL u_bank0/u_sram is R0 in the band, pins face west
    FAIL no row within the macro halo (320 found)
    check_floorplan_tile: FAIL (2 failed, 1 left to the routed database)
    make: *** [flow/eat_tile.mk:193: check-floorplan-tile] Error 1

Note that ``make check-floorplan-tile`` without ``TILE_LANE_PLACED`` places
the top again on views of the lane's detailed placement, which it first
builds. The first attempt at the failing input did that, so the copy was
replaced by a new database and the check passed on it.

A stream that fails also fails ``make test``. With ``SIGNOFF=false`` and
``FLOW_HOME`` empty, all three streams failed within 15 s and the target
printed ``make test: failed: ci-flow ci-tile-checks ci-lane-checks`` and
exited with 2.

Not checked
-----------

The 2f5035a run was not repeated on an idle runner, so its time with seven
free cores is not known. The top placed on views of the lane's global
placement was not compared cell by cell with one placed on views of the
detailed placement. Both pass the floorplan check, the first also passes
``tile-early`` (the second was not given it), and their abstracts differ only
in the cells' implant shapes. A first run from a
clone outside the project's parent folder gave 19 min 42 s, but ``lock`` was
not applicable there, because the sign-off command found no locked limits
beside the clone. The run above was made from a clone that has them, and
``lock`` passed in all four sign-off runs.
