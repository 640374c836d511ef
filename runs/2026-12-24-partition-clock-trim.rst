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
     - see the next build's record
   * - timing views
     - not written
     - written
