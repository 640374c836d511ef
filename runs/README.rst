Runs
====

One row a run that reached a stage.
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with ideal clocks after
global placement and repair, with scan flops, clock gates, 5% OCV and the
specification's uncertainties; a slack shown as 0 is met.
Rows from commit 559074f on have propagated clocks after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - core_clk WNS / TNS
     - lane clocks WNS
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - first synthesis
     - 7506c1e
     - hpt_lane
     - synthesis
     -
     -
     -
     -
     -
     - 30,958 (4,258 um2)
     -
   * - first placement
     - 7506c1e
     - hpt_lane
     - global placement
     - -509 ps / -778 ns
     - -1,020 ps
     - not run
     - 15 (GPL estimate)
     - not run
     -
     - 57.9%
   * - unit clock gates, byte-write fix
     - ca78449
     - hpt_lane
     - global placement
     - met (worst +26 ps) / 0
     - met
     - -10 ps at the fast corner, before hold repair
     - not run
     - not run
     - 39,692 (synthesis 41,100)
     - 56.5%
   * - unit clock gates, byte-write fix
     - ca78449
     - hpt_top
     - global placement
     - met (worst +39 ps) / 0
     - met
     - not run
     - not run
     - not run
     - 19,406 of its own (synthesis 16,822)
     - 46.3% of both levels
   * - partition at 45.9 um
     - 559074f
     - hpt_lane
     - global route (stopped)
     - met after the tree
     - met
     - 1,591 hold buffers at the tree
     - 490,207 after one round (M3 195%)
     - not run
     - 42,091
     - 59.1%
   * - partition at 81 um, density 0.55
     - ec33c60
     - hpt_lane
     - global route
     - met after the tree
     - met
     - repaired at the tree
     - 37,173 after 20 rounds (M3 84%, M5 64%); routes incomplete (GRT-0045)
     - not run
     - 35,381 placed, 38,337 after the tree
     - 50.9% placed
   * - partition at 97.2 um
     - ec33c60 and the width change
     - hpt_lane
     - detailed route (not finished)
     - met after the tree, -33 ps at global route
     - met
     - repaired at the tree
     - none
     - 51,535 after three passes
     - 35,236 placed, 38,752 after the tree
     - 50.8% placed
   * - top on the 81 um partition's tree views (trial)
     - ec33c60
     - hpt_top
     - detailed route
     - -66 ps after the tree, -130 ps at global route
     - met
     - 2,466 + 636 hold buffers
     - allowed to remain, not counted
     - 22 after 15 passes, then stopped
     - 18,397 placed, 22,196 at global route
     - 44.8% of both levels
   * - partition 97.2 um by 110.4 um, tracks held back (trial)
     - ece1eb1
     - hpt_lane
     - global route
     - met after the tree
     - met
     - repaired at the tree
     - 61,191
     -
     - 38,752 after the tree
     - 54%
   * - partition 97.2 um by 135.5 um at 44% (trial)
     - ece1eb1
     - hpt_lane
     - global route
     - met after the tree
     - met
     - repaired at the tree
     - 92,878
     -
     - after the tree
     - 44%
   * - partition 129.6 um by 82.9 um
     - ece1eb1
     - hpt_lane
     - detailed route, GDS
     - -23 ps at global route, met after extraction
     - met
     - -43 ps at FF in sign-off
     - 0 (43 with M5 held back)
     - 0 after 21 minutes
     - 39,102
     - 54.3%
   * - partition, ungated memory clock, ``-nordff``, ECO stage
     - 907e09e
     - hpt_lane
     - GDS and whole sign-off
     - -56 ps at global route, +11 ps in sign-off
     - met
     - -11.9 ps at FF, 19 endpoints
     - 0
     - 0 after the ECO's reroute
     - 41,088 synthesized, 39,741 final
     - 54.7%
   * - top on the routed partition
     - 4e6fe57
     - hpt_top
     - GDS and whole sign-off
     - met at global route, -47 ps in sign-off
     - met
     - -5.2 ps at FF, -47 ps in shift
     - 0
     - 3 after the ECO's reroute
     - 16,516 synthesized, 21,954 final
     - 42.3% of both levels
   * - pins on one edge, 95.04 um (a)
     - 937d100
     - hpt_lane
     - global route
     - met at placement
     - met
     - not run
     - 45,145
     - not run
     - 35,264 placed
     - 50.6%
   * - (a) with inferred clock gates, 95.04 um
     - 937d100
     - hpt_lane
     - global route
     - met at placement
     - met
     - not run
     - 41,518
     - not run
     - 26,455 placed
     - 53.4%
   * - (a) with inferred clock gates, 86.4 um
     - 937d100
     - hpt_lane
     - global route
     - met at placement
     - met
     - not run
     - 71,541
     - not run
     - 26,495 placed
     - 53.5%
   * - (a) with the register bands, 95.04 um
     - 33702c5
     - hpt_lane
     - global route
     - met at placement
     - met
     - not run
     - overflow after 20 rounds
     - not run
     - 35,672 placed
     - 50.9%
   * - (a), bands and gates, 86.4 um
     - 33702c5
     - hpt_lane
     - global route
     - met at placement
     - met
     - not run
     - 0
     - not run
     - 26,758 placed
     - 53.7%
   * - two-row build, second partition
     - 939a93a
     - hpt_lane
     - GDS and whole sign-off
     - -20.0 ps after the ECO stage, -20.4 ps in sign-off
     - met
     - met, +4.4 ps at FF
     - 0
     - 0, and 0 after the ECO's reroute
     - 28,242 synthesized, 33,384 final
     - 53.6%
   * - two-row top, second build
     - 9e813ff
     - hpt_top
     - detailed route (stopped)
     - -16.0 ps / -79.1 ps at global route
     - met
     - met at global route
     - 0
     - 6,194 after seven passes
     - 16,536 synthesized
     - 52.2% of both levels
   * - partition rebuilt from synthesis
     - 762cc6b
     - hpt_lane
     - GDS and whole sign-off
     - -63.4 ps after the detailed route, -61.6 ps in sign-off
     - met
     - met, +7.4 ps at FF
     - 0
     - 0, and 0 after the ECO's reroute
     - 28,243 synthesized, 33,479 final
     - 53.7%
   * - top with layer reductions, five repair orders
     - 762cc6b and later
     - hpt_top
     - global route (stopped)
     - +10.4 ps after the repair, -218.1 ps after legalization
     - met
     - -22.6 ps to -75.7 ps at FF after the repair
     - 0 before the repairs; 5,056 to 5,291 with a second route, 13
       congested gcells in the flow's order
     - 739 after three passes of a trial (12,214 and 2,440 before)
     - 16,536 synthesized, 1,066 slew repair buffers
     - 52.2% of both levels
   * - partition, select tree and core_clk trim (trial)
     - 0492718, ECO stage 9a429dc
     - hpt_lane
     - GDS, sign-off of slack, clocks, electrical and drc
     - +13.1 ps at global route, -64.8 ps / -131.9 ps after the detailed
       route, +3.6 ps after the ECO stage, +4.3 ps in sign-off
     - met
     - met, +8.4 ps at FF in sign-off
     - 0
     - 0, and 0 after the ECO's reroute
     - 28,243 synthesized, 33,862 final
     - 54.2% placed
   * - top, scan order by band
     - d0fff4a, partition 762cc6b
     - hpt_top
     - GDS and whole sign-off
     - +0.1 ps at global route, -58.6 ps / -543.8 ps after the detailed
       route, -5.7 ps after the ECO stage and in sign-off
     - met
     - +4.0 ps at FF at global route; in sign-off shift -37.7 ps at FF
     - 0
     - 8 M4 markers at memory joints, and 8 after the ECO's reroute
     - 16,536 synthesized, 20,727 final
     - 52.2% of both levels
   * - top, a row between stacked memories
     - 2c7b4ab, partition 762cc6b
     - hpt_top
     - GDS, sign-off of the layout and timing checks
     - +65.5 ps at global route, met in sign-off
     - met
     - met in func; in sign-off shift -41.3 ps at FF
     - 0
     - 0 from the fifth pass, and 0 after the ECO's reroute
     - 16,536 synthesized, 20,633 final
     - 52.2% of both levels
   * - partition, ECO rerouting every net
     - b418158, with the ECO stage of 0868c6c
     - hpt_lane
     - GDS, sign-off stopped after slack
     - -4.68 ps in sign-off (the core reset into a clock gate enable)
     - met
     - met
     - 0
     - 0 after the ECO's reroute
     - 28,242 synthesized, 33,945 final
     - 64.7% final
   * - partition, ECO rerouting the touched nets
     - b418158
     - hpt_lane
     - GDS and whole sign-off, SIGNOFF PASS
     - +1.3 ps in sign-off
     - met
     - +10.0 ps at FF in both modes
     - 0
     - 0 after the ECO's reroute of 363 nets
     - 28,242 synthesized, 33,944 final
     - 65.2% final
   * - top on the signed-off partition
     - b418158
     - hpt_top
     - GDS and whole sign-off
     - +14.7 ps at global route, met in sign-off
     - met
     - +10.0 ps at global route; in sign-off shift -5.0 ps at FF on 2 lane
       inputs
     - 0
     - 0 after the ECO's reroute of 486 nets
     - 16,536 synthesized, 21,430 final
     - 52.2% of both levels placed
   * - top, port wires with a double-width rule (stopped)
     - 25890dd with the rule
     - hpt_top
     - detailed route, first pass
     - met at global route
     - met
     - not run
     - 0, with the rule dropped from 23 nets
     - 25,020 at 40% of the first pass
     - 16,536 synthesized
     - 52.2% of both levels placed
   * - top, routed clock balance
     - 25890dd
     - hpt_top
     - GDS and whole sign-off
     - met at global route, +17.5 ps in sign-off
     - met
     - +9.3 ps at FF in sign-off, every mode
     - 0
     - 0 after the ECO's reroute of 280 nets
     - 16,536 synthesized, 21,080 final
     - 52.2% of both levels placed
   * - top, M3 and M5 closed beside the partitions (global route trial)
     - 25890dd with the trial
     - hpt_top
     - global route, 2 rounds
     -
     -
     -
     - 42,625
     - not run
     - 16,536 synthesized
     - 52.2% of both levels placed
   * - top, port crossings on M7
     - 13a5c3f
     - hpt_top
     - GDS and whole sign-off
     - met at global route, +15.5 ps in sign-off
     - met
     - +8.5 ps at FF in sign-off, every mode
     - 0
     - 0 after the ECO's reroute of 176 nets
     - 16,536 synthesized, 20,990 final
     - 52.2% of both levels placed
   * - release run, ``make signoff`` from a clean checkout
     - c085eb6
     - hpt_lane
     - GDS and whole sign-off, SIGNOFF PASS
     - +1.3 ps in sign-off
     - met
     - +10.0 ps at FF in both modes
     - 0
     - 0
     - 28,242 synthesized, 33,944 final
     - 65.2% final
   * - release run, ``make signoff`` from a clean checkout
     - c085eb6
     - hpt_top
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - met at global route, +15.5 ps in sign-off
     - met
     - +8.5 ps at FF in sign-off, every mode
     - 0
     - 0
     - 16,536 synthesized, 20,990 final
     - 52.2% of both levels placed
   * - release bars, ``signoff run --release`` with the lock judged
     - 943b49c
     - hpt_lane
     - whole sign-off on the release run's databases, SIGNOFF PASS
     - +1.3 ps in sign-off
     - met
     - +10.0 ps at FF in both modes
     - 0
     - 0
     - 28,242 synthesized, 33,944 final
     - 65.2% final
   * - release bars, ``signoff run --release`` with the lock judged
     - 943b49c
     - hpt_top
     - whole sign-off on the release run's databases, SIGNOFF PASS
     - +15.5 ps in sign-off
     - met
     - +8.5 ps at FF in sign-off, every mode
     - 0
     - 0
     - 16,516 synthesized, 20,990 final
     - 52.2% of both levels placed
   * - release 1.1 ECO, first pass
     - e39913d
     - hpt_top ECO
     - ECO route, trial sign-off: parasitics, frozen and equiv failed
     - met (stage report)
     - met
     - one repair at +1.5 ps
     -
     - 0 after the reroute of 960 nets, but the 791 new nets unrouted
     - 791 cells added, 342 removed
     -
   * - release 1.1 ECO, second pass
     - 3e2c199
     - hpt_top ECO
     - stopped in detailed route (DRT-1231)
     - met (repairs)
     - met
     - met at 5 ps margin
     -
     - 680 after the second router pass
     - 1,527 cells added, 1,046 removed
     -
   * - release 1.1 ECO, third pass
     - 474282e
     - hpt_top ECO
     - stopped in detailed route (DRT-1231)
     - met (repairs)
     - met
     - met at 5 ps margin
     -
     - 591 after the second router pass
     - 1,527 cells added, 1,046 removed
     -
   * - release 1.1 ECO, fourth pass
     - 9fd3360
     - hpt_top ECO
     - stopped in detailed route (DRT-1231)
     - met (repairs)
     - met
     - met at 5 ps margin
     -
     - about 870 in the third router pass
     - 1,527 cells added, 1,046 removed
     -
   * - release 1.1 ECO, fifth pass, changed nets (trial)
     - 7040359 with the stage split, uncommitted
     - hpt_top ECO
     - stopped in detailed route (DRT-1231 on an untouched released net)
     - not reached
     - not reached
     - not reached
     -
     - 616 in the second router pass
     - 1,527 cells added, 1,046 removed
     -
   * - release 1.1 ECO, fifth pass, every wire (trial)
     - 7040359 with the stage split, uncommitted
     - hpt_top ECO
     - routed
     - -911.9 ps / -1,378.9 ps (stage report)
     - met
     - +9.2 ps (FF)
     -
     - 0
     - 21,492
     -
   * - release 1.1 ECO, sixth pass, then sign-off
     - 280baa9
     - hpt_top ECO
     - sign-off, whole run: 29 passed, mutants failed (22 of 30)
     - +11.7 ps / 0
     - met
     - +8.5 ps (FF)
     -
     - 0; DRC pass
     - 1,540 added, 1,046 removed, 36 resized; 21,484 placed
     -
   * - release 1.1 ECO, release bars, ``signoff run --release``
     - 11574ef
     - hpt_top ECO
     - whole sign-off on the sixth pass's database, SIGNOFF PASS (31 passed)
     - +11.7 ps in sign-off
     - met
     - +8.5 ps (FF)
     -
     - 0; DRC pass
     - 16,659 synthesized, 21,484 placed
     -
   * - release run of release 1.1, ``make signoff`` from a clean checkout
     - 11574ef
     - hpt_lane, hpt_top, hpt_top ECO
     - both levels of release 1.0.1 rebuilt identical and signed off with
       the release bars; stopped in the ECO stage at the end of the
       session
     - +1.3 ps, +15.5 ps in sign-off
     - met
     - +10.0 ps, +8.5 ps at FF
     - 0
     - 0
     - as release 1.0.1
     -
   * - release 1.2, partition with the lane mends, sign-off ``--record``
     - 649bb75
     - hpt_lane
     - routed, ECO stage, sign-off: SIGNOFF PASS (28 passed)
     - -20.8 ps / -183.7 ps after detailed route; +4.2 ps in sign-off
     - met
     - +10.0 ps (FF)
     - 0
     - 0; DRC pass
     - 28,339 synthesized, 33,578 final
     - 54.0% placed
   * - release 1.2, top on the new partition views, first sign-off
     - 649bb75
     - hpt_top
     - routed and ECO stage; sign-off stopped after ``electrical`` failed
       (five output nets at 341 to 465 ps)
     - -47.3 ps / -69.5 ps after detailed route; met after the ECO stage
     - met
     - met
     - 0
     - 0
     - 16,679 synthesized, 20,792 final
     - 52.1% placed
   * - release 1.2, wire stage, first trial (rows at the load)
     - uncommitted
     - hpt_top
     - stopped in detailed route: 12,391 violations after the first pass
     -
     -
     -
     -
     - 12,391
     -
     -
   * - release 1.2, wire stage, channel rows, no repeater
     - uncommitted
     - hpt_top
     - to GDS; two nets left at 327 and 349 ps on the flow's extraction
     - met
     - met
     -
     - 0
     - 0
     - 20,799 final
     -
   * - release 1.2, wire stage with repeaters, first sign-off
     - uncommitted
     - hpt_top
     - sign-off stopped after ``parasitics``, ``routing`` and ``lvs`` failed:
       the seven nets from the drivers to the new repeaters had no guides
       and were not routed
     - met
     - met
     -
     - 0
     - 0
     - 20,799 final
     -
   * - release 1.2, wire stage of commit a233fc8, sign-off ``--record``
     - a233fc8
     - hpt_top
     - sign-off stopped after ``electrical`` (one repeater input at 439 ps)
       and ``slack`` (one hold path at -0.3 ps at FF) failed
     - met
     - met
     - -0.3 ps (FF)
     - 0
     - 0
     - 20,799 final
     -
   * - release 1.2, wire and hold swap stages, sign-off ``--record``
     - f850c3b
     - hpt_top
     - sign-off: 28 passed, ``levels`` failed (the partition's GDS written
       again after its run)
     - +20.9 ps in sign-off
     - met
     - +7.2 ps (FF)
     - 0
     - 0; DRC pass
     - 16,679 synthesized, 20,799 final
     - 52.1% placed
   * - release 1.2, both sign-off runs repeated on one GDS, ``--record``
     - f850c3b
     - both
     - partition SIGNOFF PASS (28 passed); top 28 passed, ``levels`` failed
       only on its stale pending row, which was removed
     - +4.2 ps, +20.9 ps in sign-off
     - met
     - +10.0 ps, +7.2 ps (FF)
     - 0
     - 0; DRC pass
     - as the row above
     -
   * - release 1.2, release run (``make signoff``, fresh clone)
     - 8439aee, 2f3f9e5
     - both
     - GDS and sign-off with the release bars: SIGNOFF PASS at both levels
       (29 and 30 passed), every own check passed
     - +4.2 ps, +20.9 ps in sign-off
     - met
     - +10.0 ps, +7.2 ps (FF)
     - 0
     - 0; DRC pass
     - identical databases to commit f850c3b
     -
   * - monitor run with the decrement burst, both levels built again
     - 09849c6, c170c2b
     - both
     - GDS and sign-off with the release bars: SIGNOFF PASS at both levels
       (29 and 30 passed), every own check passed
     - +4.2 ps, +20.9 ps in sign-off
     - met
     - +10.0 ps, +7.2 ps (FF)
     - 0
     - 0; DRC pass
     - ``record`` within 2% of the release run at both levels
     -

The worst paths of the first placement of the partition all started at
``scan_en``, timed as a functional input with its fanout to every scan
multiplexer unbuffered; the functional mode now holds it by case analysis, as
the specification's modes state.
The cause of that run's lane-clock figure was not recorded.
Records of the runs that decided something:

- ``2026-12-23-bench-clock-gates.rst``: clock gates per register group, not per
  channel field.
- ``2026-12-23-mutation-baseline.rst``: byte writes that Yosys and Verilator
  read differently.
- ``2026-12-24-mutants.rst``: the framing run and the mutation bars met at the
  top.
- ``2026-12-24-partition-width.rst``: the partition widened to 81 um for its
  vertical routing.
- ``2026-12-24-first-layout.rst``: clock trees of both levels, the partition's
  global route and the top's detailed route.
- ``2026-12-24-partition-routing.rst``: the partition made 129.6 um wide, and
  what its first sign-off run found.
- ``2026-12-24-signoff-runs.rst``: the first whole sign-off runs of both
  levels.
- ``2026-12-24-partition-shape.rst``: the partition's pins on one edge, its
  register bands and inferred clock gates, for the two-row top.
- ``2026-12-24-flat-timing-gap.rst``: the partition's views written without
  its wires, and the flat script's port budgets.
- ``2026-12-24-two-row-build.rst``: both levels on the two-row floorplan, and
  where the top's detailed route left its markers.
- ``2026-12-24-top-logic-columns.rst``: the top's guides in the bank logic
  columns, the layer reductions, and the repair orders at global route.
- ``2026-12-24-partition-clock-trim.rst``: the clock trim in the ECO stage,
  the core reset's budget, and the rebuilt partition's sign-off.
- ``2026-12-25-scan-order.rst``: the scan stitching's sort keys, the cause of
  the top's long repaired wires, and the second repair at global route.
- ``2026-12-25-partition-select-tree.rst``: the channel select tree at
  placement, the core_clk trim in the tree stage, and the ECO's setup margin.
- ``2026-12-25-top-routed.rst``: the top's first detailed route and sign-off
  run on the two-row floorplan, and the gap between stacked memories.
- ``2026-12-25-eco-incremental.rst``: why a reroute of the touched nets alone
  failed in the ECO stage (the extraction before the repairs), and the top's
  ECO with only those nets routed again.
- ``2026-12-25-partition-signoff.rst``: the partition on the flow of commit
  b418158, the reset path that the whole reroute lost, and its passing
  sign-off run.
- ``2026-12-25-top-ports-hold-clock.rst``: port buffers over the partitions,
  scan shift hold on the lane inputs, and the core_clk trunk and memory
  clocks at the top.
- ``2026-12-25-top-routed-balance.rst``: core_clk balanced on the routed
  wires in the ECO stage and on the partition's view latency, the port wires
  over the partitions, strap pairs at the bank region's row ends, and the
  lane hold margin in shift.
- ``2026-12-26-top-port-crossings.rst``: the port wires over the partitions
  moved from the corridors beside them onto M7, the ECO stage's slew ladder
  and straight reroute, and the top's first SIGNOFF PASS.
- ``2026-12-26-release.rst``: the release run, ``make signoff`` from a clean
  checkout of commit c085eb6, which reproduced both signed-off builds and
  passed at both levels with every own check.
- ``2026-12-26-release-bars.rst``: release 1.0.1, ``signoff run --release``
  at both levels on the release run's databases with the locked limits
  beside the checkout.
- ``2026-12-26-eco-block-count.rst``: release 1.1, the block error counting
  ECO on the released top: the new nets left unrouted, the trace CRC cones
  copied for equivalence, the reroutes that stopped on pins without an
  access point, the repairs that saw no wire on the new nets, the whole
  reroute and the repair on the routed wires, and the ECO's first sign-off
  run.
- ``2026-12-27-release-run-1.1.rst``: the first release run of release 1.1,
  which reproduced release 1.0.1 and passed its release bars, and was stopped
  in the ECO stage because the whole target outlasts a working session on a
  slower machine.
- ``2026-12-27-release-1.2.rst``: release 1.2, the H3 byte after a decrement
  and the framer after a lane reset mended in the partition, block error
  counting in the RTL, both levels laid out again, and the wire stage that
  took the top's partition output nets off M2 and M3.
- ``2026-12-28-release-run-1.2.rst``: release 1.2, both sign-off runs
  repeated on one GDS, and its release run.
- ``2026-12-28-bank-hazard.rst``: the monitor bank's issue hazard on the
  path state, which no run showed, the decrement burst of the monitor run
  that shows it, and both levels built again and signed off with it.
