Top: vertical demand in the bank region's logic columns
========================================================

The second two-row top build (record "Two-row build of both levels") stopped
at 6,194 router violations after seven passes, with about nine markers in ten
in the two logic columns of the bank region.
This record finds why, and follows the fix through global route.

Cause
-----

The logic columns were not crowded with cells.
On the second build's global-route database the west column (x 383 to 398 um,
bank 0 and bank 1 logic) held cells at 0.50 to 0.66 of its row area between
y 90 and 140 um, where the markers peaked.
The guides were crowded instead.
A count of the vertical guides that cross the line y = 110 um inside the west
column, against the tracks of the column's width, gave:

.. list-table::
   :header-rows: 1

   * - layer
     - guides crossing
     - tracks
   * - M3
     - 393
     - about 416
   * - M5
     - 277
     - about 287
   * - M7
     - 182
     - about 200

M3 and M5 were filled to 95% and 96% by the global router, which counted
every track because the top ran with no layer adjustment.
The detailed router loses several tracks of each column to pin access and to
the memories' pin edges, so these guides could not all be honoured.
Over the memory columns beside it M5 and M7 were nearly unused.
The demand comes from the monitor's vertical buses: the received and expected
trace registers (128 bits a bank), their select buffers, and the nets from the
central channel (y about 110 um) to the memories above and below.

Fix
---

The top now reduces the lower layers as the partition does
(M2 0.25, M3 0.35, M4 0.15, M5 0.10, M6 and M7 none), so the global router
sees the capacity that the detailed router can use and moves the overflow
onto M5 and M7 over the memories.

A second form, a region adjustment over the two logic columns alone
(``set_global_routing_region_adjustment``), was tried and dropped: the
installed global router reported wrapped resources for the region
(M2 38,937,736) and 9,773 overflows.

Repair buffers that land where no row is
----------------------------------------

With the layer adjustments, the repair after global routing stopped in
legalization::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  wire7295
    [ERROR DPL-0036] Detailed placement failed.

A run that listed every buffer that ``repair_design`` inserted found 601 of
1,066 inside a partition or a memory, where the resizer puts a buffer on the
wire's Steiner route.
The failing three stood over the lower half of the south-row partition of
column 3 (x 304 to 309 um, y 2.2 to 2.7 um), on the nets from a partition's
output through the central channel to the mapper output registers in the
south-east corner (``map_data[11]``).
The nearest row from there is the output strip east of column 3, about 61 um
away, which the 60 um reach of that run did not cover.
Other buffers of the same kind stood in the 2.16 um gaps between partition
columns, on the lane inputs that climb from the south pins to the central
channel (``lane_data5[6]``), and on the partitions' scan inputs that drop from
the north edge.

Six orders of the repairs were run from the same tree database (partition
views from its tree database, commit 762cc6b and later):

.. list-table::
   :header-rows: 1

   * - order
     - result
   * - slew, setup and hold repair inside the incremental router, as in the
       second build
     - legalization failed on 3 buffers (``DPL-0036``)
   * - slew repair outside the router, legalized at 120 um, then a second
       full global route in the same session
     - every buffer legalized (max displacement 104.9 um), but the second
       route reached no pins: ``EST-0026 Missing route to pin`` on every net
       from ``_00000_`` on, so the timing repair after it had no wires
   * - slew repair on the placement estimate ahead of the router (418
       buffers on 218 nets), legalized at 120 um
     - overflow 5,291 (5,281 on M6) after the router's 20 rounds; the
       incremental slew repair after it added 1,021 cells and failed
       legalization on 2 buffers
   * - the second build's order with ``-allow_congestion`` on the
       incremental router and a 120 um legalization at its end
     - 1,066 buffers on 453 nets legalized; setup +10.4 ps; the hold repair
       stopped after 18 buffers at -22.6 ps (see below); the end of the
       incremental route left congestion, after which the antenna repair
       found no routes (``GRT-0045``)
   * - slew repair outside the router, legalized at 120 um, pin access
       computed again, a second full route, then setup and hold inside the
       incremental router
     - the second route overflowed 5,056 times (5,054 on M6); the hold
       repair inserted 2 buffers and stopped at -75.7 ps; the antenna
       repair found no routes (``GRT-0045``)
   * - the fourth order with the antenna repair inside the same incremental
       session
     - the stage completes; 13 congested gcells after the last incremental
       route; setup -218.1 ps (TNS -1,568.8 ps) and hold -22.6 ps at
       global route

The legalization failures have one cause.
The incremental router takes ``-allow_congestion`` on its own call, and
without it any overflow after a move starts rip-up rounds that end in a full
legalization at the default reach::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire7718
    [ERROR DPL-0036] Detailed placement failed.

Reaching further does not remove the cost.
A buffer that is legalized 60 to 105 um from the wire it was put on turns
the wire back on itself, and these wires cross the bank region where its
horizontal capacity is smallest.
Every memory column runs from 13.87 um to 223.87 um, so each horizontal
wire from the central channel into the logic columns crosses the bank 0
column on M6 alone.
The overflow of the third order stood there::

    M6    760727    210455    27.66%    13 /  0 / 5281
    bbox = (396.7200, 107.1600) - (397.2900, 107.7300)   capacity:9 usage:10

The hold repair of the fourth order stopped on the inputs of the bank
memories::

    0     |  0 |  0 | 0 | +0.0% | -39.218 | -737.458 | u_path_monitor.g_bank[0].u_bank.u_counters.u_macro/wd_in[39]
    final |  1 | 18 | 0 | +0.0% | -22.589 | -144.859 | u_path_monitor.g_bank[0].u_bank.u_counters.u_macro/wd_in[39]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The second build, with every track offered, had inserted 221 hold buffers
at this stage and met hold.
Its path was not read in this run, so whether setup on the same pins
blocked the repair is open.

The last order is the flow's, because it is the only one that completes the
stage.
Its worst setup path shows what the far legalization does: the register
fabric's address register drives 52 fF with a 671 ps edge, since the buffer
that the slew repair had put on its wire now stands elsewhere::

    5   52.0  671.3  294.2  907.4 ^ u_register_fabric.address_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                            -218.1   slack (VIOLATED)

Three passes of the detailed router on that database (8 threads, the flow's
route settings, stopped after the third pass) show what the layer reductions
gained:

.. list-table::
   :header-rows: 1

   * - pass
     - second build, every track offered
     - layer reductions
   * - 1
     - 26,912
     - 12,214
   * - 2
     - 15,044
     - 2,440
   * - 3
     - 15,738
     - 739

Of the 739 markers after the third pass, 448 stood in the west logic column,
269 over the bank memory columns, 19 in the central channel and 3 in the
east logic column (227 shorts, 217 metal spacing, 163 end-of-line keep-out).
After two passes of the second build the west column alone held 10,166.
The route was not continued, since the timing of that database is not worth
routing.
The repair buffers need rows where the wires are: the 2.16 um gaps between
partition columns hold none, and the lane inputs and scan inputs that run
through them, and the output nets that cross the south row to the mapper
strip, are the nets that get the buffers.
Rows in wider gaps, or pin positions that keep these wires out of the
partitions' span, are the next attempts; neither was built.
