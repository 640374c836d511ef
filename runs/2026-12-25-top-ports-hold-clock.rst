Top: port buffers, scan shift hold and the core_clk trunk
=========================================================

The top's sign-off run of commit 2c7b4ab left three classes open that come
from the top's own flow: 237 ports with no buffer, hold in ``shift`` on lane
inputs, and a core_clk tree whose latest sinks stood within a few
picoseconds of the 595 ps insertion limit once the partition's own 347 ps
were added.
This record covers the fixes, judged on trial builds of the top on the
partition built on the flow of commit 9a429dc (worktree, top stages run
directly), and the build on main that followed.

Port buffers
------------

The placement stage removed the buffer of every port whose pin lies over a
partition, since no row stands by those pins: the lane pins under the south
row, the partitions' scan pins and the core reset over the north row.
Sign-off's ``electrical`` check wants a buffer at every port that switches.
The buffer is now kept and moved to the mean position of the pins that it
serves, which for these ports are partition pins on the edge that faces the
central channel, and the legalizer puts it in the channel's rows.
The port's own wire crosses the partition::

    place: 405 port buffers over the partitions moved to the pins that they serve

Scan shift hold
---------------

A lane input's shift budget counts from the lane clock's edge at the top's
pin, because the top has no register of a lane clock of its own, and the
partition's hold arc at ``lane_data`` asks for the data 130 to 180 ps after
that edge.
The flow repaired hold in ``func`` alone until the ECO stage, where the
shift repair put about 600 buffers on wires over the south row and stopped.
On the tree database of the first trial, read with the shift constraints
alone, exactly the 128 lane inputs missed, by 21 to 62 ps at FF.

A shift repair inside the top's global route session ran for 15 minutes
without one move, so it was moved to the tree stage, after the functional
repair, with ``HB4xp67_ASAP7_75t_R`` allowed for it alone (34 ps at FF
against 13 ps for a BUFx2).
With a 20 ps margin the repair also took every scan path between 10 and
20 ps, 2,257 buffers for 2,787 endpoints; with the functional pass's 10 ps
it took 243 buffers and 115 resizes for the 128 lane inputs.
At global route three lane 7 inputs were left at -13.9 ps, for the ECO
stage.

core_clk trunk and memory clocks
--------------------------------

The entry buffer meant for the core_clk pin stood over the north row and was
legalized into the central channel, where a repeater and the trunk root
followed it: 40 ps before the root.
The trunk root now stands in the channel below the pin and takes the port's
wire itself.
The memory clock buffers (BUFx6f, on the input of the nearest leaf) were the
bank region's latest sinks, because a memory clock pin takes about 25 fF.
Fed from one level higher in the tree they slowed that level's leaves by 15
to 20 ps; a BUFx12f on the leaf's input was kept.

.. list-table::
   :header-rows: 1

   * - tree stage, SS, placement parasitics
     - partition pins
     - latest top group
     - top groups
   * - entry buffer at the pin (first trial)
     - 240 to 244 ps
     - 620.9 ps
     - 570.7 to 620.9 ps
   * - trunk root in the channel
     - about 216 ps
     - 593.9 ps (memory clock buffers)
     - 543.7 to 593.9 ps
   * - memory buffers one level up
     - about 216 ps
     - 604.1 ps (bank leaves)
     - 549.9 to 604.1 ps
   * - memory buffers BUFx12f
     - about 216 ps
     - 589.7 ps
     - 544.9 to 589.7 ps

With the partition's registers at 325.2 to 366.8 ps behind its pin, the tree
stage estimate puts every core_clk sink of both levels between about 541 and
590 ps.

Build on main
-------------

The top of commit b418158 on the partition of the same commit, which signs
off (``2026-12-25-partition-signoff.rst``), was built by make from
synthesis.
The tree stage put the top's groups at 540.0 to 584.4 ps on estimated wires.
Global route met setup (+14.7 ps) and hold (+10.0 ps) with no overflow; the
shift hold repair of the tree stage left 14 lane inputs at -29.4 ps or
better.
The detailed route ended clean, and the ECO stage repaired 83 slew, 79 hold,
9 setup and 22 shift hold endpoints and routed its 486 touched nets again in
22.5 minutes at 8 threads, clean.

.. list-table::
   :header-rows: 1

   * - figure, whole sign-off run
     - top of 2c7b4ab (layout and timing checks)
     - top of b418158
   * - setup, every mode and corner
     - met, worst +9.0 ps
     - met
   * - hold in ``shift`` at FF
     - -41.3 ps on 14 lane inputs
     - -5.0 ps on 2 lane inputs
   * - ports without a buffer
     - 237
     - 0
   * - slew over 320 ps at SS
     - 26 pins, worst 381.8 ps
     - 49 pins, worst 459.7 ps
   * - core_clk across both levels (own script)
     - 449.3 to 592.3 ps, 143.0 ps of skew (partition of 762cc6b)
     - 472.1 to 590.4 ps, 118.4 ps of skew
   * - router violations
     - 0
     - 0

The port buffers now pass, and their price is the slew figure: 28 of the 49
pins are the inputs of the scan ports' buffers or the outputs that drive
them, each with about 105 um of wire between a pin over the north row and a
buffer in the central channel, with repair and hold buffers on the same
wires.
The clock tree's skew comes from the top's own sinks arriving after the
partitions' registers once routed: the tree stage balances to the partition's
latency report (346.9 ps mean) on estimated wires, while sign-off puts the
partition's registers at 320.1 ps behind its pin and the routed trunk came
out faster than its estimate.

The whole run, ``signoff run signoff/hpt_top.toml --record -j 8``::

    SIGNOFF FAIL hpt_top (not signed off): 26 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` read 2.64% on VDD with the feed points written for the previous
outline (the core is 3.5 um wider in this build); with the points
regenerated (``make power-sources``) it read 2.52% in a run of ``ir`` alone,
at 7 instances at the west end of one row in the bank region's east logic
column, where two BUFx12f buffers of the bank's clock tree stand.
``drc`` passed on 217 of 1,081 windows, ``mutants`` caught 27 of 30 and 16
of 20, and ``levels`` passed on the partition's run.
The drop's hot spot, the skew across levels and the scan ports' slew were
not worked on in this run.
