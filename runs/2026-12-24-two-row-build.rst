Two-row build of both levels
============================

RTL 559074f. The partition of 86.4 um by 103.14 um (pins on the south edge,
registers in bands, inferred and merged clock gates; record "Partition shape
for two rows") was taken to GDS twice, and the two-row top was built on it.
The second partition build (flow of commit 939a93a) is the one that the top
and the sign-off runs use.

Partition
---------

The first build routed to 0 violations in 13.5 minutes (DRT-0199
``Number of violations = 0`` after 15 passes), and its early sign-off run
(``--only`` the layout, timing and logic checks) showed four faults:

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix in the second build
   * - static drop 1.13% on VDD against the partition's 1.0%
     - M5 and M6 straps every 10.8 um, set when M3 and M5 were full
     - straps every 5.4 um; the banded partition leaves M5 three quarters
       free
   * - ``core_clk`` latest at the SRAM, 408 ps, against 273 ps at the earliest
       flop
     - the SRAM's clock pins hung on the output of the nearest ungated leaf,
       at the end of its longest wire
     - a BUFx6f of its own at each SRAM clock pin, fed from that leaf's input
   * - clock slew 77 ps at the typical corner on 3 register clock pins
     - inferred clock gates drive their registers without a buffer, and the
       ECO stage upsized only buffers
     - clock gates join the ECO stage's upsizing
   * - ``rtl``: 5,182 of 6,708 registers differ from the RTL
     - with ``test_mode`` free, an inferred gate opens in every cycle where
       the RTL's enable holds the register
     - the comparison holds ``test_mode`` at 0, as the functional mode does
       (``[[inserted]]``); ``equiv`` against the synthesized netlist passed
       both times

.. list-table::
   :header-rows: 1

   * - partition
     - first build
     - second build
   * - cells, final
     - 33,957
     - 33,384
   * - detailed route, ECO reroute
     - 0, 0 violations
     - 0, 0 violations
   * - ``core_clk`` at flops and SRAM (final database, SPEF read back)
     - 273.0 to 408.2 ps, mean 319.2
     - 279.0 to 359.1 ps, mean 324.7
   * - ``lane_clk``
     - 124.8 to 156.4 ps
     - 124.2 to 154.6 ps
   * - worst setup after the ECO stage, func SS
     - -7.6 ps
     - -20.0 ps (one endpoint, ``core_rst_n`` to a clock gate's enable)

The ECO stage first took up only the wires of the 210 nets whose pins had
changed and kept the rest, so that its slew repair would stand. The router,
started from the database, routed every net again over the kept wires::

    Completing 90% with 1128318 violations.

The stage therefore still reroutes every net from its guides when a repair
changed something, with the unchanged cells locked in legalization. It now
also repairs hold in scan shift: 6 hold buffers in the functional mode and 47
in shift.

Top
---

The two-row floorplan (454.0 um by 221.7 um, 2.05:1, 52.0% of both levels)
was first placed on a partition view written from the placed partition. Each
fault below stopped the flow once:

- Legalization failed on the port buffers of the lane pins under the south
  row and of the partitions' scan pins over the north row, where no rows are
  (DPL-0036 on 97, then 1 buffer). Port buffers anywhere over the partition
  span are now taken out; the partitions buffer their own ports.
- With the bank memories in the middle of the height, the mapper and ring
  outputs found no row; the memory columns now stand against the north edge.
- Row-end cells of the bank region stood in the placement blockage east of
  the last partition column (DPL-0033); that blockage is gone.
- A view written from the placed partition has its clock pin on every flop,
  so the tree took 1.6 ns to the partition pins; top trials take the view of
  the routed partition.

The first detailed route of the top (first two-row build) converged slowly (25,841, 13,156, 12,497,
5,525, 4,191 and 3,530 violations in its first passes) and was stopped. A
two-pass route of the same database wrote its markers: 13,156 in all, of
which about 12,000 stood in the two 10.8 um logic columns of the bank
region, between two columns of memory pins each, and the rest in the central
channel. The logic columns now take the bank region's spare width and each
memory's pin edge has a 1.08 um keep-out.

With the routed partition's views the top's tree aligns its own sinks to the
middle of the partition's earliest and latest arrivals: the partition pins
arrive at 240.8 ps, the top's register groups at 545.6 to 590.2 ps after 87
delay buffers, and the partitions' registers at 240.8 ps plus 279.0 to
359.1 ps.

The second top build (commit 9e813ff), with logic columns of 16.7 um and the
keep-out, was routed on the partition of the second build. Its detailed
route went no faster::

    DRT-0199 Number of violations = 26912, 15044, 15738, 9583, 7981, 6733, 6194

after seven passes and about 75 minutes, when it was stopped for lack of time.
The wider columns did not remove the cause; the addendum below gives where
this build's markers stand.


Addendum: markers of the second top build
-----------------------------------------

A two-pass detailed route of the second build's global-route database wrote
15,044 markers (5,853 end-of-line keep-out, 4,005 shorts, 2,331 metal
spacing, 1,466 end-of-line spacing, 1,120 cut spacing):

.. list-table::
   :header-rows: 1

   * - region
     - markers
   * - west logic column of the bank region (bank 0 and 1 logic)
     - 10,166
   * - east logic column (bank 2 and path-state logic)
     - 3,529
   * - central channel
     - 1,150
   * - over memory columns and partitions
     - 199

The logic columns still hold nearly all markers at 16.7 um. A picture of
the global-route database (since replaced in doc/ by the routed top) showed the path
monitor's cells packed against the memory pins along the whole west column,
so the next attempt is a lower placement density in the logic columns (a
partial blockage or cell padding there), not more width.
