Scan order: the cause of the top's long repaired wires
=====================================================

The top's global route stage ended at -218.1 ps of setup and -22.6 ps of hold
(record "Top: vertical demand in the bank region's logic columns").
The slew repair put 1,066 buffers on 453 nets, and the buffers that landed
over partitions and memories were taken as the cause.
This record finds where those nets came from.

Cause
-----

The global route of the top's tree database (partition views from its tree
database, commit 762cc6b and later) was run again and read before any repair.
957 pins on 238 nets were over the 320 ps slew limit, 205 of them scan
inputs.
174 of the nets were driven from the bank logic, mostly the received,
expected and window registers of banks 0 and 1, and their routes were 100 to
275 um long in logic columns that are 13 um wide::

    u_path_monitor.g_bank[0].u_bank.expected_q[97]$_DFF_P_/SI  578.17  -258.17  net=_02957_ len=262 fo=4
        drv=u_path_monitor.g_bank[0].u_bank.received_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

A register's Q output that feeds the next scan input should travel a few
microns.
These travelled across the bank region.
The scan stitching sorted each clock's flops by their band of eight rows and
then by their position in the band, but the two sorts were made in the wrong
order, so the band was the inner key.
Every chain ran through the flops in the order of x alone (or of -x), over
every band at once.
In the partition, whose per-channel registers stand in columns, this gave
hops of 4 um on average (27,262 um in all for 6,696 hops, 225 over 30 um, on
the placement of commit 762cc6b).
At the top it joined flops of the two logic columns and the central channel
at random heights: 112,914 um for 3,367 hops, 1,499 of them over 30 um.
Each such QN output then drove a long wire to its scan input beside its
functional loads.

The buffers that the repair placed over memories were mostly on these same
nets.
Of 1,037 buffers from one repair pass on that route, 619 stood over a memory
or a partition, 426 of them over the three received-trace memories, since the
router took the long column nets over the memories on M5 and M7.
These moved about 10 um into the logic columns when legalized.
27 stood over partitions.

Fix
---

The sort now takes the band as the outer key, so each chain snakes through
its bands.
The top's bank region is walked in vertical bands, 2.16 um wide and as tall
as the memory columns (``scan_column_macros`` in the top's settings), since a
horizontal band there crosses the memories once a band.
The global route stage of the top also repairs slew and timing a second time
after the first legalization, from the legal places, before the antenna
repair.

The partition's flow uses the same stitching.
Its database in this build is still that of commit 762cc6b, with the old
order; it was not rebuilt with the new one in this run.

Result
------

The top, rebuilt from placement on the partition's routed views (partition of
commit 762cc6b, top of commit d0fff4a):

.. list-table::
   :header-rows: 1

   * - figure
     - before (trial, partition tree views)
     - after
   * - scan hops at placement, total
     - 112,914 um
     - 7,816 um
   * - scan hops over 30 um
     - 1,499
     - 35, 16 of them from one flop to the next
   * - slew violations found by the first repair
     - 459 (957 pins)
     - 58
   * - buffers from the first repair
     - 1,066 on 453 nets
     - 63 on 52 nets
   * - hold buffers
     - 18, then ``RSZ-0064`` at -22.6 ps
     - 179, met
   * - second repair
     - not run
     - 3 slew violations, no setup or hold violation
   * - global route wire length
     - 629,644 um (before the repairs)
     - 475,387 um
   * - overflow after the last incremental route
     - 13 congested gcells
     - 0
   * - setup, func SS, at the stage's end
     - -218.1 ps
     - met, +0.1 ps after the second repair
   * - hold, FF, at the stage's end
     - -22.6 ps
     - met, +4.0 ps

The last incremental route left seven pins over 320 ps, up to 362.6 ps, on
the mapper bus buffers; the ECO stage repairs slew on the routed database.
The first legalization still moved one buffer 107.5 um.
The comparison mixes two sets of partition views, those of the tree database
for the trial and the routed ones after, so the timing figures compare only
roughly; the slew and wire figures come from the placement and do not depend
on them.
