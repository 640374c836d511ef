Release run: make signoff from a clean checkout
================================================

``make signoff`` ran once on a fresh clone of commit c085eb6, with an empty
build folder on its own disk path, from 06:32 to 10:48 UTC on 2026-12-26.
The target builds both levels from synthesis to GDS, runs ``signoff run`` at
each level and then the project's own checks.
Commit c085eb6 changed only the order of that target: the partition's
sign-off runs beside the top's flow, and the own checks that read only the
final databases run beside the top's sign-off.
Every flow file and the RTL are those of the builds that passed before.

Result
------

::

    SIGNOFF PASS hpt_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check_floorplan: hpt_top holds its floorplan and scan targets
    SCAN SHIFT PASS: 204 chains, 56935 flops
    FOUR STATE PASS: 77 control outputs known in 3999 core cycles after reset
    flat timing: func at fast, no negative slack in either level
    clock tree: every clock within its insertion and skew limits
    latency: 7 core cycles from the deskew output to the mapper pins in every partition
    rc=0

Reproduction
------------

The flow's thread count is pinned in each level's setup (5 threads in the
partition, 8 at the top), and the release run reproduced the builds that had
passed sign-off:

.. list-table::
   :header-rows: 1

   * - file
     - earlier build
     - release run
   * - partition netlist, LEF, Liberty of each corner, clock latency report
     - flow b418158
     - identical bytes
   * - top clock-tree database
     - flow 25890dd
     - identical bytes
   * - top global route (474,383 um, no overflow)
     - flow 13a5c3f
     - identical
   * - top netlist; top SPEF apart from its date line
     - flow 13a5c3f
     - identical bytes
   * - top LEF and Liberty of each corner, written by ``make views``
     - flow 13a5c3f
     - identical bytes
   * - GDS of both levels, compared record by record
     - b418158, 13a5c3f
     - identical apart from the library and structure date records

The figures of the earlier sign-off runs therefore stand for the release
build, and the release run's own reports give the same values (table below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - partition, synthesis to GDS (5 threads)
     - 06:32
     - 07:47
   * - partition views, one corner a session, ahead of the top's floorplan
     - 07:47
     - 07:50
   * - top, synthesis to GDS (8 threads); detailed route 49 minutes, ECO 39
     - 07:47
     - 09:32
   * - partition ``signoff run`` (6 jobs), beside the top's flow
     - 07:47
     - 08:31
   * - top ``signoff run`` (8 jobs), with the layout checks, the failure
       tests and the scan shift and four-state simulations beside it
     - 09:32
     - 10:23
   * - flat timing, Gray-bus, clock-tree and latency scripts
     - 10:23
     - 10:48

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - hpt_lane
     - hpt_top
   * - setup slack, worst of every mode and corner
     - +1.3 ps (func, SS)
     - +15.5 ps (func, SS)
   * - hold slack, worst of every mode and corner
     - +10.0 ps (FF)
     - +8.5 ps (FF)
   * - worst slew at SS
     - 294.5 ps (``output2297/A``)
     - 317.1 ps (``_23404_/A1``)
   * - clock slew at TT, port skew
     - 26.7 ps, 13.5 ps
     - 50.2 ps, 23.0 ps
   * - static IR drop
     - 0.95%
     - 0.97%
   * - router violations
     - 0
     - 0
   * - cells synthesized, final
     - 28,242, 33,944
     - 16,516, 20,990
   * - die
     - 9,325 um2
     - 104,364 um2
   * - wire
     - 240,574 um
     - 415,201 um
   * - power, workload at TT
     - 16.88 mW
     - 202.2 mW (estimate)
   * - coverage, lines and branches
     - 99.5%, 96.7%
     - 99.1%, 97.3%
   * - mutants killed, all and control
     - 100%, 90%
     - 90%, 80%
   * - core_clk across both levels
     -
     - 482.2 to 537.9 ps, 55.7 ps of skew, at most 45.2 ps inside a
       partition
   * - lane clocks
     -
     - 183.4 to 222.7 ps, at most 10.7 ps of skew
   * - flat timing, worst of func and shift
     -
     - setup +18.5 ps (func, SS), hold +6.9 ps (FF)
   * - Gray pointer buses
     -
     - all 16 at 80.0 to 115.7 ps, at most 35.7 ps between bits
   * - latency
     -
     - 7 core cycles in every lane
   * - scan shift
     - 24 chains, 6,696 flops
     - 204 chains, 56,935 flops across both levels

The own checks' failure tests (``scripts/test_checks.sh``, every group) all
failed on their bad inputs as expected in the same run.

Not run
-------

``signoff run --release`` was not run, because it accepts nothing open and
``signoff/pending`` holds the partition's size.
