Top: first detailed route and sign-off run on the two-row floorplan
===================================================================

With the scan order fixed (record "Scan order: the cause of the top's long
repaired wires") the top's global route stage met timing with no overflow, so
the top was taken through the detailed route, the ECO stage and the final
stage, and given a whole ``signoff run``.
The partition under it is the routed partition of commit 762cc6b, with its
old scan order; its views and its own sign-off run are those of that build.

Detailed route
--------------

The top of commit d0fff4a routed in 54 minutes at 8 threads.
The ECO stage takes up every wire and routes again from the guides, and its
route took 50 minutes.

.. list-table::
   :header-rows: 1

   * - pass
     - route stage
     - ECO stage
   * - 0
     - 8,582
     - 8,497
   * - 1
     - 1,190
     - 1,281
   * - 2
     - 807
     - 871
   * - 3
     - 40
     - 27
   * - 4 to 24
     - 16, then 8 from pass 6 on
     - 10, then 8 from pass 6 on

The eight markers left are all M4 spacing at the joint of two memories
stacked in one column, where the wire to the lowest pin of the upper memory
(``rd_out[0]``) runs against the M4 blockage of the memory below::

    violation type: Metal Spacing
        srcs: inst:u_path_monitor.g_bank\[0\].u_bank.u_counters.u_macro net:u_path_monitor.g_bank\[0\].u_bank.received_rdata\[0\]
        bbox = (381.7360, 55.8720) - (381.7600, 55.9200) on Layer M4

Every column of memories had one marker at each joint: two in each of the
three trace columns and two in the path-state column.
The memories were placed abutted.
They now stand one row (0.27 um) apart, and a build of that floorplan (commit
2c7b4ab, from the floorplan on) routed with 7,886, 1,175, 883 and 54
violations in its first four passes and none in the fifth.

ECO stage
---------

On the routed database of commit d0fff4a the stage found 35 slew violations
(23 buffers), 64 hold endpoints in ``func`` (84 buffers), 31 setup endpoints
(8 cells resized) and 132 hold endpoints in ``shift``.
The shift repair put 626 buffers on the lane inputs and stopped::

    final |       0 |     626 |            0 |    +0.1% | -95.875 | -7699.324 | u_lane0/lane_data[11]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

These inputs are timed in shift from the ideal lane clock edge, because the
constraint counts each port's budget from the mean register arrival of its
clock and the top has no register of a lane clock of its own, only the
partition's clock pin.
The lane clock reaches that pin at 95 ps at FF (75 ps of it in the port's
driver and wire) and the partition's view asks for 35.4 ps of hold behind
it::

    16.9   23.3   35.2   35.2 v lane_data0[11] (in)
          100.7    0.0   35.2 v u_lane0/lane_data[11] (hpt_lane)
    ...
                   18.5    2.5   95.2 ^ u_lane0/lane_clk (hpt_lane)
                  35.4  140.6   library hold time
                       -105.4   slack (VIOLATED)

In the partition's own constraints the same budget counts from its lane
registers' mean arrival, about 64 ps later at FF.
The two levels therefore disagree by the partition's insertion delay, and the
top's hold repair spends buffers on wires over the south-row partitions,
where no row is.
The budget was not changed in this run.

Sign-off
--------

``signoff run signoff/hpt_top.toml -j 4`` on the final database of commit
d0fff4a (the static drop rerun alone with the feed points regenerated from
this floorplan, commit ef585f9):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - setup -5.7 ps at SS in ``func`` on 4 of 8,414 endpoints
       (``u_path_monitor.quotient_q[6]`` to the bank 1 issue entry); hold in
       ``shift`` -37.7 ps at FF on 15 endpoints and -19.8 ps at TT on 5, all
       lane inputs; every other mode and corner met
   * - ``electrical``
     - slew 31 pins over 320 ps at SS, the worst 526.5 ps on the mapper bus
       buffers; ``port_buffers`` 237 ports meet logic with no buffer
   * - ``routing``
     - the 8 M4 spacing markers above
   * - ``ir``
     - 1.21% on VDD and 1.23% on VSS, against the top's 2% share
   * - ``clocks``
     - every item passed: clock slew 45.0 ps, port skew at most 20.6 ps
   * - ``drc``
     - pass on 212 of the die's 1,058 windows, no marker outside the rules
       that stock blocks break
   * - ``mutants``
     - 27 of 30 and 16 of 20 caught
   * - ``power``
     - 196.4 mW on the workload at TT, 187.7 mW of it the memories'
       Liberty figures (an estimate)
   * - ``record``
     - six figures differ from those recorded for the first floorplan's top
       (die area, core area, cell area, wire length, power, setup); not
       recorded again
   * - ``equiv``, ``rtl``, ``lvs``, ``gatesim`` (18 of 18), ``bench``
       (21 of 21), ``coverage`` (99.1% of lines, 97.3% of branches),
       ``crossings``, ``sdc``
     - pass

The verdict::

    SIGNOFF FAIL hpt_top (not signed off): 23 passed; failed: clocks, record; open: routing, ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``clocks`` failed only because its pending row had nothing left to hold, and
``ir`` was open on a stale list of feed points, which passed when run again.

The mapper bus misses slew on the nets from the central channel to the
output strip: a partition's output reaches the strip stage's buffer in the
central channel, and from there one wire of about 210 um runs through the
2.16 um gap east of column 3 to the output registers, with no row on its way.
The ECO stage's own slew repair fixed these nets on their global routes, but
the wires of the full reroute came out longer.

The 237 ports without a buffer are those whose pins stand over a partition:
the placement stage removes their port buffers, since no row lies near the
pin, and the sign-off check wants a buffer between every port and its logic.

Build with a row between stacked memories
-----------------------------------------

The top of commit 2c7b4ab was built from the floorplan on, on the same
partition, and carried through the final stage.
Its global route stage met setup (+65.5 ps after the second repair) and
hold with no overflow, after 58 slew buffers and 98 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - commit d0fff4a
     - commit 2c7b4ab
   * - detailed route, violations a pass
     - 8,582, 1,190, 807, 40, then 8 to the end (54 min)
     - 7,886, 1,175, 883, 54, 0 (40 min)
   * - ECO reroute, violations a pass
     - 8,497, 1,281, 871, 27, then 8 to the end (50 min)
     - 8,055, 1,197, 749, 35, 3, 3, 0 (52 min, beside other runs)
   * - ECO repairs
     - 23 slew, 84 func hold, 626 shift hold buffers
     - 20 slew, 94 func hold, 608 shift hold buffers
   * - final cells
     - 20,727
     - 20,633
   * - sign-off setup
     - -5.7 ps at SS in ``func`` on 4 endpoints
     - met in every mode and corner
   * - sign-off hold in ``shift``
     - -37.7 ps at FF on 15 lane inputs
     - -41.3 ps at FF on 14 lane inputs, -40.8 ps at SS
   * - sign-off slew
     - 31 pins, worst 526.5 ps
     - 26 pins, worst 381.8 ps
   * - sign-off ``routing``
     - 8 M4 spacing markers
     - pass
   * - sign-off ``clocks``, ``lvs``, ``ir``, ``drc``
     - pass
     - pass (IR 1.21% on VDD, 1.23% on VSS; drc on 212 of 1,058 windows)

The build of commit 2c7b4ab had a sign-off run of placement, grid,
parasitics, electrical, slack, routing, clocks, lvs, ir and drc only; its
worst setup path keeps +9.0 ps.
Its verdict lists ``routing`` as failed only because the pending row for the
eight markers was still in place, with nothing left under it::

    SIGNOFF FAIL hpt_top (not signed off): 7 passed; failed: routing; open: slack, electrical; not run: lock, design, bench, ...

Checks across the hierarchy
---------------------------

The project's scripts read the sign-off runs of the partition (commit
762cc6b) and of this top:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - Gray buses
     - pass, all 16 within 600 ps and 150 ps (85.2 to 115.1 ps, 29.4 ps of
       spread)
   * - latency
     - pass, 7 core cycles from the deskew output to the mapper pins in every
       partition
   * - clock tree
     - fail: ``core_clk`` at 449.3 to 592.3 ps, 143.0 ps of skew against
       100 ps; each partition's registers at about 449 to 546 ps, the top's
       own sinks at 521.1 to 592.3 ps; every lane clock within 350 ps and
       80 ps (221.9 to 308.6 ps, at most 11.5 ps of skew)
   * - flat timing
     - fail: setup -61.6 ps at SS in ``func`` on the partition's own
       snapshot path; hold in ``shift`` -44.6 ps at FF and -10.1 ps at SS on
       the lane inputs of five partitions (``u_lane4/u_framer.data_q[3]``);
       ``func`` at FF met

The flat figures agree with the view-based ones in kind: the partition's own
setup miss, and the lane inputs' shift budget.
The scan shift and four-state simulations ran on the final databases of the
top of commit 2c7b4ab and the partition of commit 762cc6b::

    SCAN SHIFT PASS: 204 chains, 56935 flops
    FOUR STATE PASS: 77 control outputs known in 3999 core cycles after reset
