Release run of release 1.1: stopped at the end of the working session
======================================================================

``make signoff`` ran on a fresh clone of commit 11574ef with an empty build
folder on its own disk path, from 03:06 UTC on 2026-12-27.
From that commit on the target applies the release bars (``--release``) to
each sign-off run, and after building release 1.0.1 it builds the ECO of
release 1.1 and signs it off.
The run had not finished when the working session ended, and it was stopped
at 10:30, as the ECO's sign-off run began.
Nothing of release 1.1 is taken from it yet.

What it showed
--------------

Release 1.0.1 was rebuilt from synthesis and reproduced the signed-off
builds, and both levels passed the release bars::

    SIGNOFF PASS hpt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_floorplan: hpt_lane holds its floorplan and scan targets
    check_floorplan: hpt_top holds its floorplan and scan targets
    SCAN SHIFT PASS: 24 chains, 6696 flops

.. list-table::
   :header-rows: 1

   * - file
     - earlier build
     - this run
   * - partition netlist, LEF, Liberty of each corner, clock latency report
     - release run of commit c085eb6
     - identical bytes
   * - top netlist and clock-tree database
     - release run of commit c085eb6
     - identical bytes
   * - top SPEF
     - release run of commit c085eb6
     - identical apart from the date line
   * - ECO: patched top's netlist, cones, placed and repaired database
       before the route, routed database
     - ECO build that passed ``signoff run --release`` (commit 11574ef)
     - identical bytes
   * - ECO: extracted parasitics after the route
     - the same build
     - identical apart from the date line
   * - ECO: repaired and final databases, final netlist
     - the same build
     - identical bytes

The project's failure tests (``make test-checks-all``) each failed as they
should on their damaged inputs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - this run
     - release run of commit c085eb6
   * - partition, synthesis to views
     - 03:06 to 04:57 (1 h 51)
     - 1 h 18
   * - top, synthesis to GDS
     - 04:57 to 07:38 (2 h 41); detailed route 1 h 13, ECO 52 minutes
     - 1 h 45; detailed route 45 minutes, ECO 35
   * - ECO: patched synthesis, cones, patch placement
     - 07:38 to 07:43
     -
   * - ECO route, every wire
     - 07:43 to 09:19 (1 h 36), no violation
     - 59 minutes in the ECO build that passed the release bars
   * - ECO repair on the routed wires and its reroute, SLVT swaps, fill and
       GDS
     - 09:20 to 10:29
     - 49 minutes of reroute in that build

The router's own times were about 1.5 times those of the earlier release
run on the same inputs, for the same result, so this machine ran the flow
more slowly.
The partition also shared the machine for its first 100 minutes with the
ECO's ``signoff run --release`` and four-state simulation.

Diagnosis
---------

The release target's longest chain is the partition's flow, the top's flow,
the ECO stage (two detailed routes of the whole top, 59 and 49 minutes on
the earlier machine), the ECO's sign-off run (about 55 minutes, most of it
DRC) and the checks across the hierarchy.
At the earlier machine's speed that is about 6 hours 10 minutes; at this
run's speed about 8 hours 30, longer than a working session.
The second detailed route, after the repairs on the routed wires, changes
only 39 nets, but the router still works through every tile in its first
two iterations (22 and 24 minutes).

What follows
------------

- Commit b1d3741 runs the ECO's checks across the hierarchy side by side
  after its sign-off run, 7 minutes in place of about 25.
- The next release run starts at the beginning of a working session with
  nothing else on the machine.
  Because every stage is rebuilt only when the content of its inputs
  changes, a release run that is stopped can be continued by the same
  command in the same checkout and build folder, which rebuilds nothing
  that is already built; a record of such a run says so.

The patched bench with the read-back checks of commit 3c45b20 passed the
bench, gate-level, coverage and mutants checks on the ECO design (``signoff
run --only bench,gatesim,coverage,mutants``): 28 of 30 mutants caught (the
MON_COMMAND read-back mutant among them) and 18 of 20 in control logic,
coverage 99.7% of lines and 98.2% of branches.

Not run
-------

- The ECO's sign-off run with the release bars and the ECO's own checks in
  this run.
- The checks across the hierarchy of release 1.0.1 in this run.
