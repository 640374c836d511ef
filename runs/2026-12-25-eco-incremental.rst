Top ECO: only the touched nets routed again
===========================================

The ECO stage repairs slew, hold in both modes and setup on the routed
database, legalizes the new and resized cells with every other cell locked,
and lists each net whose pins were added, resized or moved.
Until this change it then took up every signal wire and routed the whole top
again from the guides.
On the routed top of commit 2c7b4ab that route took 52 minutes at 8 threads,
and the new wires gave back part of the slew repair: the stage repaired 28
slew violations found on the routed wires, and after the reroute 26 pins were
over the limit at the slow corner.

Cause
-----

An earlier attempt on the partition took up only the touched nets' wires,
and the router's first pass grew to 1,128,318 violations.
The same attempt on the routed top of commit 2c7b4ab (1,028 touched nets)
counted 49,646 violations at 20% of the first pass and 603,651 at 60%, and
was stopped.

The router was not at fault.
OpenROAD 26Q2 reads the wires in the database and, in its first passes,
leaves the nets that have routing in place.
The unchanged routed database, given to the router as it is, stood at 4
violations at 20% of the first pass and 10 at 50%.
The global route's incremental end changed the guides of 1,019 of the 1,028
touched nets and of no other net, the database holds no fill cells (they are
placed in the final stage), and no clock net was among the touched nets.

The fault was the stage's first step, which extracted the parasitics from the
routed database again.
The extractor rewrites every net's wire in its own order before it extracts:
all 21,859 wires of the routed top changed, from 2,090,563 decoder records to
870,437, with each net's segments joined into paths from its pins.
The router read the rewritten wires back and reported violations across the
die.
With the route stage's own parasitics read in place of a new extraction, the
same reroute stood at 465 violations at 20% of its first pass::

    with extraction       Completing 20% with 49646 violations.
                          Completing 30% with 384497 violations.
    route stage's SPEF    Completing 20% with 465 violations.

Fix
---

``flow/eco.tcl`` reads the route stage's ``route.spef`` into each corner and
no longer extracts before the repairs.
The stage extracts once, after the reroute, as before.
The stage then takes up the wires of the touched nets only, ends the
incremental global route, and runs the detailed router and one round of
antenna repair as the route stage does.
The trial named this reroute in the top's settings alone; on main it is the
ECO stage of both levels (commit after 62214e4), since the partition's ECO
had the same reroute of every net.

Results
-------

Both columns start from the routed top of commit 2c7b4ab and make the same
repairs: 20 buffers for 28 slew violations, 94 hold buffers in ``func`` and
608 in ``shift`` (the shift repair stops at -99.7 ps on the lane inputs, as
before), no setup repair, 722 cells legalized and 1,028 touched nets.

.. list-table::
   :header-rows: 1

   * - figure
     - every net routed again (before)
     - touched nets only (after)
   * - nets routed again
     - 22,581 (every signal net)
     - 1,028
   * - detailed route, wall time
     - 52 min 15 s at 8 threads, 7 passes
     - 64 min 23 s at 3 threads, 7 passes
   * - detailed route, processor time
     - 5 h 40 min
     - 3 h 8 min
   * - violations after passes 0, 1, 2
     - 8,055, 1,197, 749
     - 3,477, 144, 115
   * - violations after passes 3 on
     - 35, 3, 3, 0
     - 3, 2, 2, 0
   * - antenna violations
     - 0 nets, 0 pins
     - 0 nets, 0 pins
   * - cells (``eco.rpt``)
     - 20,633
     - 20,633
   * - setup WNS / TNS, every clock (``eco.rpt``, SS)
     - 0 / 0 (worst slack +9.0 ps, ``core_clk``)
     - 0 / 0 (worst slack +22.7 ps, ``core_clk``)
   * - worst hold path (``eco.rpt``, FF, ``func``)
     - +3.9 ps
     - +2.7 ps
   * - slew violators, SS, the stage's extracted parasitics
     - 26, worst 381.8 ps
     - 20, worst 569.3 ps

The reroute of the touched nets ended clean after seven passes, with no
antenna violation, and took 3 h 8 min of processor time against 5 h 40 min
for the whole top.
It ran at 3 threads, so its wall time is longer; at 8 threads it was not
run.
The first pass visits every tile of the die even with few nets to route, and
with the second it took 58 of the 64 minutes::

    [INFO DRT-0199]   Number of violations = 3477.
    [INFO DRT-0199]   Number of violations = 144.
    [INFO DRT-0199]   Number of violations = 115.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

No pin without an access point (DRT-1231) was met, so no untouched net had
to be freed.
Setup kept a worst slack of +22.7 ps, against +9.0 ps after the whole
reroute, both on the path from ``monitor_reset_n``.
Slew fell from 26 pins over the limit to 20, in the stage's report and in
``report_check_types -max_slew -violators`` with the slow corner alone on each
database's extracted parasitics.
The two worst are the inputs of ``place3757`` and ``place3766``, on nets that
the stage's own slew repair made (``wire8195`` and ``wire8194``, BUFx2).
The repair sizes new nets without their wires (EST-0027), and they are over
the limit after either reroute (381.8 and 352.5 ps after the whole reroute,
569.3 and 473.0 ps now), so a second slew repair after the reroute is the
next step for them.
Most of the others are inputs of hold buffers that the stage added.

Not checked
-----------

The run was made on a worktree with the partition's views of that build
copied in, not through make, and at 3 threads.
No ``signoff`` run was made on the new database, and the final stage (fill,
GDS, hand-off views) was not run after it.
Hold in ``shift`` after the reroute was not reported: the stage's report
gives setup by clock and the worst fast-corner hold path in ``func`` only.
The partition's ECO with this reroute was not run in this trial.
