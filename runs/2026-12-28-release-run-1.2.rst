Release 1.2: the sign-off runs repeated on one GDS, and the release run
=======================================================================

The top's sign-off run of release 1.2 had failed ``levels`` alone, because
the partition's GDS was written again after the partition's run.
Both runs were repeated with ``--record`` on the unchanged build of commit
f850c3b, the partition's first and then the top's::

    SIGNOFF PASS hpt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row hpt_top:levels: remove the row
    SIGNOFF FAIL hpt_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition's item of ``levels`` now passed, and the check failed only on
the pending row that no longer had a failure under it.
The row was removed (commit 2f3f9e5), and ``signoff run --only levels`` on
the same runs then passed.
The partition's figures in ``runs/signoff.csv`` did not change.
The top's power changed from 67.1 mW to 200.1 mW at TT, since each
partition now counts with the 16.63 mW of its own run (an estimate, as the
memory views are typical only); every other figure of the top was unchanged.

Release run
-----------

The release run used a fresh clone with an empty build folder.
``make final-hpt_lane final-hpt_top`` built both levels from synthesis to
GDS from 02:55 to 05:42 UTC on 2026-12-28 on a clone of commit 8439aee,
beside the two sign-off runs above; the clone was then
brought to commit 2f3f9e5, which changes only ``runs/signoff.csv``,
``signoff/pending`` and the release note, and ``make signoff`` was started
there.
It found every stage up to date by the content of its inputs and ran the
sign-off and own checks from 05:43.

Result
------

::

    SIGNOFF PASS hpt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_floorplan: hpt_lane holds its floorplan and scan targets
    check_floorplan: hpt_top holds its floorplan and scan targets
    SCAN SHIFT PASS: 24 chains, 6699 flops
    SCAN SHIFT PASS: 204 chains, 56961 flops
    FOUR STATE PASS: 9 control outputs known in 3999 core cycles after reset
    FOUR STATE PASS: 77 control outputs known in 3999 core cycles after reset
    latency: 7 core cycles from the deskew output to the mapper pins in every partition
    gray bus: all 16 buses within 600 ps and 150 ps of spread
    flat timing: func at slow, no negative slack in either level
    flat timing: shift at fast, no negative slack in either level
    rc=0

With the release bars, ``lock`` and ``record`` ran at both levels and
passed (17 figures each within 2% of ``runs/signoff.csv``), and the top's
``levels`` passed on the partition's run of the same build.
The failure test of every own check failed as expected on its bad input
(26 cases).
The figures equal those of the ``--record`` runs: setup +4.2 ps and
+20.9 ps, hold +10.0 ps and +7.2 ps at FF, flat timing +16.8 ps setup at SS
and +4.4 ps hold at FF, core_clk 468.2 to 528.3 ps (60.1 ps of skew), lane
clocks at most 17.3 ps of skew, Gray buses 83.9 to 133.5 ps with at most
49.7 ps of spread, and 200.1 mW for the whole block at TT (estimate).

Reproduction
------------

Every flow stage's thread count is pinned, and the release build matched
the build that the ``--record`` runs judged:

.. list-table::
   :header-rows: 1

   * - file
     - build of commit f850c3b
     - release run
   * - partition final database and netlist
     - judged by the partition's run
     - identical bytes
   * - top routed, ECO and final databases, top netlist
     - judged by the top's run
     - identical bytes

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - partition, synthesis to GDS (5 threads), beside the partition's
       ``--record`` run
     - 02:55
     - 03:53
   * - partition views, one corner a session
     - 03:53
     - 03:56
   * - top, synthesis to GDS (8 threads); detailed route 40 minutes, ECO
       28, wire stage 25
     - 03:53
     - 05:42
   * - partition ``signoff run --release`` (6 threads)
     - 05:43
     - 06:51
   * - top ``signoff run --release`` (8 threads), beside the own checks on
       the final databases
     - 06:51
     - 07:52
   * - own checks across the hierarchy
     - 07:52
     - 07:56

Not run
-------

Nothing of ``make signoff`` was left out.
The hand-off views (``make views``) were written from the build of commit
f850c3b and its ``--record`` runs, whose databases the release run matched,
and are not committed.
CI (``.ci/run`` from a clean clone of commit 2f3f9e5, empty HOME) passed in
2,270 s.
