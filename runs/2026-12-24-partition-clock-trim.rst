Partition: clock trim in the ECO stage, and the core reset's budget
===================================================================

The partition's ``core_clk`` spreads 67 ps at sign-off (279 to 359 ps in the
final database of the second two-row build), against its 60 ps share of the
100 ps skew target.
One endpoint missed setup by 20.4 ps: ``core_rst_n`` to the enable of the B3
unit's coverage clock gate.
Both were worked on in the flow of commit d4ffd7f, rebuilt from synthesis
(28,243 cells, 3,978.6 um2 after synthesis).

Clock trim
----------

On this build's routed database the registers and SRAMs took ``core_clk`` at
275.8 to 371.6 ps.
A trim step was added to the ECO stage ahead of the repairs: eight rounds, each
putting a BUFx6f in front of the earliest leaf groups, 32 buffers in all.
At the ECO stage's own estimate the spread fell to 314.7 to 368.2 ps
(53.5 ps), but the later leaves then captured what the earlier ones
launched sooner:

- the hold repair met 518 endpoints below margin, inserted 552 buffers, and
  still ended with ``RSZ-0064`` at -0.395 ps;
- 1,333 nets had changed pins, and after the reroute the stage's report
  read setup -57.8 ps (TNS -356.3 ps) from
  ``u_overhead_holding.scan_channel_q[1]`` to ``snapshot_data_q[9]``, where
  ``RSZ-0075 makeBufferedNet failed`` on the launch register's output, hold
  -10.0 ps at the fast corner (``c2_q[1]`` to the scan input of ``j1_q[6]``,
  launch clock 163.2 ps, capture clock 206.8 ps), and one slew of 321.7 ps
  (the scan input of ``u_deskew.storage_q[17][5]``);
- the timing view could not be written::

      abstract: 1 drivers without parasitics at slow, such as clock_trim0/Y

The step was taken out, and the partition's clock spread stays an open item
of the clock tree with its best figure.
A trim of this kind belongs in the tree stage, before routing and the hold
repair, where the router and the repair see it from the start. It was not
tried there.

Core reset budget
-----------------

The failing enable is checked at the clock gate's clock pin, which takes
``core_clk`` about 170 ps ahead of the registers' mean arrival.
``core_rst_n`` had the 350 ps input budget of the other core inputs, which
counts one top register stage in the central channel.
At the top the core reset comes from a register of its own beside the
partition pin through one inverter, so 250 ps of the period is its budget.
The partition's constraints and its sign-off configuration now give it that
budget; the top's constraints are unchanged.

ECO hold margin
---------------

The ECO stage repairs hold before its reroute.
With a 5 ps margin one scan path ended 1.3 ps short at the fast corner after
the reroute, so both of its hold repairs (functional and shift) now keep
10 ps.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - clock trim (dropped)
     - no trim, 10 ps hold margin
   * - trim buffers
     - 32
     - none
   * - hold buffers (func, shift)
     - 552 in func
     - 161, 48
   * - nets with changed pins
     - 1,333
     - 436
   * - setup after the reroute, func SS
     - -57.8 ps
     - -61.6 ps
   * - timing views
     - not written
     - written

Sign-off of the rebuilt partition
---------------------------------

The partition was built again from synthesis on the flow of commit 762cc6b
(detailed route 0 violations, ECO reroute 0 violations) and given a whole
sign-off run (sign-off skew 90.0 ps, mean ``core_clk`` arrival 303.6 ps,
clock slew 27.5 ps, static drop 0.89% on VDD)::

    SIGNOFF FAIL hpt_lane (not signed off): 26 passed; failed: clocks, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The passing checks include ``drc``, ``lvs``, ``equiv``, ``electrical``,
``ir``, ``bench``, ``gatesim`` and ``mutants``.
``record`` fails because the recorded setup slack is that of the second
two-row build (``setup_slack_ns: -0.061592, recorded as -0.020384``); the
figures were not recorded again. The other two:

.. list-table::
   :header-rows: 1

   * - check
     - finding
   * - ``clocks``
     - ``port_skew/func/SS/core_clk: 0.049889 ns (at most 0.04705)``, 84 of
       989 port registers more than 5% of the period from the mean of
       303.6 ps, the earliest ``u_b3_monitor.g_channel[51].complete_q`` at
       253.8 ps
   * - ``slack``
     - setup -61.6 ps at SS in ``func`` on 37 of 14,178 endpoints, the
       worst the overhead holding unit's snapshot registers
       (``snapshot_data_q[9]``); hold is met, worst +7.4 ps at FF; ``shift``
       is met

The failing path starts at ``u_overhead_holding.scan_channel_q[1]``, whose
output selects the snapshot of one channel out of 96 through a buffer tree.
After the detailed route its last buffer, a BUFx10, drove 119 loads with a
139.8 ps edge, and the path missed by 63.4 ps.
The ECO stage's slew repair split that net, and its setup repair then timed
the new nets on their global routes and ended at +0.6 ps.
Once the nets were routed again the path missed by 61.6 ps, the same as
before.

Three changes to the ECO stage were tried and taken back:

- a setup repair ahead of the slew repair, inside the incremental router:
  ``RSZ-0074 Failed to build tree from global routes for pin
  'u_overhead_holding.scan_channel_q[1]$_SDFF_PN0_/QN' ... found route to
  1 pins, expected 2``, also with ``-skip_buffering``;
- the same repair outside the incremental router: a crash in
  ``grt::GRouteDbCbk::instItermsDirty`` under ``dbInst::swapMaster``;
- a second ECO round on the first round's database: the same ``RSZ-0074``
  on the same net.

The select tree is the cause, and its repair belongs ahead of the detailed
route, where the tree stage and the placement set it up. This was not run in
the time of this build.
The port skew of this build's tree (49.9 ps) is wider than that of the
second two-row build, whose sign-off passed the same check.
The tree stage was not changed between them, and the constraints differ only
in the core reset's budget, which the placement's timing repair reads; what
moved the port registers' clocks was not found.
