Release 1.1 ECO: block error counting on the released top
=========================================================

The ECO stage (``make eco-final``: ``flow/eco_cones.py`` and
``flow/eco_patch.tcl``) starts from the final database of the released top
and the netlist of the patched RTL, which the released flow synthesizes in a
copy of the sources with ``eco/block_count.patch`` applied.
The patched top synthesizes to 16,679 cells against 16,536, with two new
registers: ``u_register_fabric.block_count_q`` and one
``u_path_monitor.g_bank[0].u_bank.b3_block_q``, into which synthesis merged
the three banks' copies.

First pass
----------

The stage found 61 changed registers (``counters_q[15:0]`` and
``rei_amount_q[3:0]`` of each bank and ``answer_rdata_q[0]`` of the register
fabric), copied their cones, 789 cells, swept 342 released gates, stitched
the new registers ahead of the nearest ``core_clk`` register, and routed the
960 nets with changed pins to 0 violations.
A trial ``signoff run`` on it then failed three checks::

    FAIL  parasitics   fail SS: 791 of 23404 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  frozen       fail placement: 342 changes: _19694_ (removed), ...
                       fail clock_tree: 2 changes: ...b3_block_q$_DFF_P_ (added), ...block_count_q$_SDFFE_PN0P_ (added)
    ERROR equiv        error registers: 20 of 3369 registers' next states are undecided: ...crc_q[0], ...

The 791 nets were every net that the patch made, and none had a wire.
The stage made them before it opened the incremental global route, so the
global router never saw them, gave them no guides, and the detailed router
left them out without a violation.
The incremental global route now opens before the patch.

The undecided registers were the trace CRC registers of the three banks.
Their function is unchanged, but resynthesis gave their XOR trees over the
128-bit window another structure, and the equivalence of two different
parity trees was not decided.
Their cones are now copied from the patched netlist as well (``eco/setup.tcl``),
which raised the copied registers to 82 and the cells to 1,525.

The frozen changes are the patch itself: the gates removed and the
registers added.
``scripts/eco_frozen.py`` (``make eco-frozen``) lists them from the released
and ECO netlists in ``signoff/hpt_top_eco_frozen.toml``, with the reason.

Second pass
-----------

The stage copied the cones of 82 registers (1,525 cells and the two
registers), swept 1,046 released gates, and took up the wires of the 2,046
nets with changed pins.
The repairs found one hold endpoint at 1.5 ps, on a ``counters_q`` input,
and no setup or slew miss at the 5 ps margins.
The detailed router went from 10,219 violations after its first pass to 680
after the second, and stopped in the third::

    [ERROR DRT-1231] Pin u_path_monitor.g_bank\[1\].u_bank.issue_data_q\[2\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_path_monitor.g_bank\[0\].u_bank.stage1_operation_q\[2\]$_DFF_P_/D does not have access point

Both pins belong to released registers that abut new cells, on nets that the
stage had not touched.
A cell beside a new one gets another pin access pattern, and these two
pins had no access point left under their old wires.
The stage then also took up the signal nets of every released cell that
abuts a new or moved cell in its row, 3,374 more nets, so 5,420 were routed
again; clock nets kept their wires.

Third pass
----------

The router went from 12,049 violations after its first pass to 591 after the
second, and stopped in the third on a pin of a released register beside the
new cells but in another row::

    [ERROR DRT-1231] Pin u_path_monitor.g_bank\[0\].u_bank.received_q\[37\]$_DFF_P_/D does not have access point

The stage now takes up the signal nets of every released cell within 1 um of
a new or moved cell in its row and the rows above and below: 6,877 nets
beside the 2,046 with changed pins, 8,923 in all.

Fourth pass
-----------

The router went from 12,399 violations after its first pass to about 870
in the third, and stopped again::

    [ERROR DRT-1231] Pin u_path_monitor.g_bank\[0\].u_bank.received_q\[3\]$_DFF_P_/D does not have access point

This pin's net was among the 8,923 whose wires were taken up, so old wires
are not the cause.
The new cells were legalized against released registers of the bank's read
registers, and a new cell that abuts such a register can leave its D pin
with no access point at all.
The next pass is to keep the new cells from abutting released cells
(placement padding on the new cells before legalization) and to take up
only the nets with changed pins again. If a pin is still left without an
access point, the nets of the pins that the router names are taken up and
routed again, as the closing traps of sign-off describe.

Fifth pass
----------

The stage was split at the global route: ``flow/eco_patch.tcl`` writes
``eco_placed.odb`` with the guides, and ``flow/eco_route.tcl`` takes up wires
and runs the detailed router, so that a route can start again without the
patch.
Two routes ran side by side from one patched placement, in which the new
cells had one site of padding on each side.

With only the 2,046 nets whose pins changed taken up, the router went from
10,103 violations to 616 and stopped in its third pass on the same pin as
before::

    [ERROR DRT-1231] Pin u_path_monitor.g_bank\[0\].u_bank.received_q\[3\]$_DFF_P_/D does not have access point

That pin's net is the memory's read data (``u_received.u_macro/rd_out[3]``
to the register), which the patch does not touch, and no new cell stands
within 2 um of the register.
``pin_access`` on the released and the patched databases gave the same
preferred access points on 66,216 of the 66,218 pins that both hold, this
one included, so neither the new cells nor their padding change the pin.
The stop comes from the router's incremental start on the released wires,
in a search window that the new markers open beside them.

With every wire taken up and the guides kept, the router went from 10,795
violations to 53 in three passes and to 0, and the stage ended.
Its own timing report then showed the real fault of all the passes so far::

    Endpoint: u_register_fabric.answer_rdata_q[0]$_SDFFE_PN0P_
         1   28.2  449.4  203.8  919.4 ^ eco__20054_/Y (AO21x1_ASAP7_75t_R)
         1   60.3  507.7  164.1 1556.3 v eco__20065_/Y (AO21x1_ASAP7_75t_SL)
                                -911.9   slack (VIOLATED)

The repairs had read the released extraction, which has no wire for a new
net, and reported ``no estimated parasitics. Using wire load models``, so
they saw none of the new cones' wire delay and found nothing to do.
The new cells of the register read multiplexer stood at the mean of their
released neighbours, several of them far apart.

Sixth pass
----------

The new cells are now moved in twenty rounds to the mean of every cell they
connect to, new cells included, and then legalized; the padding is gone.
The repairs estimate every wire from the placement and hold every released
cell and every released net that no new cell reaches, so that they change
the patch alone.
They found one slew miss, mended by two buffers and a resize, and two setup
endpoints at -40.8 ps, mended by four threshold voltage swaps (+11.6 ps
estimated), and no hold miss at the 5 ps margin.
Every wire is taken up, with the guides kept (``eco_reroute all`` in
``eco/setup.tcl``).

The detailed router went from 11,400 violations after its first pass to
1,905, 204 and 0 in nine passes, in 59 minutes, and left 438,624 um of
wire against the released 415,201 um.
The routed wires showed that the placement estimates had been optimistic::

    Endpoint: u_register_fabric.answer_rdata_q[0]$_SDFFE_PN0P_
         2   25.3  209.1  184.7  896.6 ^ eco__17554_/Y (AND2x2_ASAP7_75t_R)
                                -54.6   slack (VIOLATED)
    eco__23416_/A1                        320.00  374.40  -54.40 (VIOLATED)
    u_path_monitor.g_bank[0].u_bank.b3_amount_q[0]$_DFF_P_/QN  320.00  371.51  -51.51 (VIOLATED)

Three setup endpoints of the new cones missed by up to 54.6 ps, and the
released registers whose outputs the new cones now load (the merged
``b3_amount_q[0]`` among them) went above the 320 ps slew limit.
Hold held +8.6 ps at the fast corner.
A repair step on the routed wires follows the route
(``flow/eco_repair.tcl``): the same holds on released cells and nets, the
released ECO stage's margins of 15 ps of setup and 10 ps of hold on the
extracted parasitics, then an incremental route of the nets that it
changes, on wires that this route laid.

The repair split the patch's loads off five released drivers with a buffer
each, added six buffers for slew on the patch's own nets and resized nine
patch cells (seven threshold voltage swaps), which took the worst setup
slack to +18.4 ps and left hold at +8.6 ps on the routed wires.
Its count line (``5038 cells of the patch``) includes the tap cells, which
are physical-only and so not in the released netlist.
The incremental route of the 39 changed nets went from 624 violations after
its first pass to 0 in four passes, in 49 minutes, and did not stop.
Eight released nets then stood 0.2 to 4.9 ps over the 320 ps slew limit::

    _15981_/A                             320.00  324.88   -4.88 (VIOLATED)
    _19491_/B                             320.00  320.71   -0.71 (VIOLATED)

The first is a load of ``stage2_operation_q[1]``, whose patch loads were
split off; the others moved with the whole reroute.
A last step (``flow/eco_slew.tcl``) swaps each driver of a net at the
300 ps slew target to the SLVT flavour of its cell in place, which needs no
new placement or wires: 37 drivers, after which the stage report lists no
slew violation, with setup +11.7 ps at SS and hold +8.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - pass
     - commit
     - nets routed again
     - router violations
     - result
   * - first
     - e39913d
     - 960
     - 0
     - the 791 new nets left unrouted
   * - second
     - 3e2c199
     - 2,046
     - 10,219, then 680
     - stopped, DRT-1231 on two pins in the same row as new cells
   * - third
     - 474282e
     - 5,420
     - 12,049, then 591
     - stopped, DRT-1231 on a pin one row away
   * - fourth
     - 9fd3360
     - 8,923
     - 12,399, then about 870
     - stopped, DRT-1231 on a pin whose net was taken up
   * - fifth, changed nets
     - trial
     - 2,046
     - 10,103, then 616
     - stopped, DRT-1231 on an untouched released net
   * - fifth, every wire
     - trial
     - 21,120 wired nets
     - 10,795, then 53, then 0
     - routed; setup -911.9 ps on the new cones
   * - sixth, every wire, then the repair
     - this record's commit
     - 21,120 wired nets, then 39
     - 11,400, then 204, then 0; then 624, then 0
     - routed; setup +11.7 ps, hold +8.5 ps, no slew violation in the stage report

Sign-off
--------

The ECO configuration's whole ``signoff run`` of commit 280baa9, on the
database of the sixth pass, with ``--record``::

    PASS  frozen       6 of 6 items passed, 173 s
            note: placement: frozen.except allows 1046 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 222 s
    FAIL  mutants      9 of 10 items passed, 2377 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3228 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL hpt_top_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

With the draw confined to the logic that release 1.1 changes, every mutant
lands in the register fabric and the monitor banks, and 13 register fabric
mutants survived, most of them in logic of release 1.0.1 that no run
checked exactly.
The register access run now checks the register map as the interface gives
it (commit fc75508), and the bench, gate-level, coverage and mutants checks
of that commit pass (``--only bench,gatesim,coverage,mutants``): 27 of 30
mutants caught in the whole draw and 18 of 20 in control logic, line and
branch coverage 99.7% and 98.2%, and the twelve runs in 109 s.
The five survivors left are listed in the patched testbench notes: one is a
read-back bit that the interface does not specify, and four change only
copies that no port shows or an answer that no run can make late.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1 ECO
   * - setup, worst (SS)
     - +15.5 ps
     - +11.7 ps
   * - hold, worst (FF)
     - +8.5 ps
     - +8.5 ps
   * - slew, worst
     - 317.1 ps
     - 317.7 ps at FF (``_21502_/B``), 312.8 ps at SS
   * - core_clk latency and skew, the top's own registers (sign-off)
     - 471.4 ps, 47.2 ps
     - 472.5 ps, 47.8 ps
   * - static IR drop
     - 0.97%
     - 0.97%
   * - power, workload at TT (estimate)
     - 202.2 mW
     - 202.3 mW
   * - cells added, removed, resized, moved
     -
     - 1,540, 1,046, 36, 0
   * - nets rerouted
     -
     - 16,517
   * - wire
     - 415,201 um
     - 438,636 um

``make eco-own-checks`` on that sign-off run and the ECO database passed
flat timing in both modes at SS and FF (setup +11.7 ps, hold +8.5 ps), the
Gray-bus script (all 16 buses at 80.0 to 115.7 ps), the clock-tree script
(core_clk at 483.3 to 537.2 ps over every register and memory of both
levels, 53.9 ps of skew), the latency script (7 cycles in every lane), the
floorplan and scan check, and the scan shift simulation (204 chains, 56,937
flops).
``make views-eco`` wrote the 24 views of release 1.1.
The four-state simulation of the ECO database passed on 2026-12-27 (1,058 s)::

    FOUR STATE PASS: 77 control outputs known in 3999 core cycles after reset

Release bars
------------

``signoff run signoff/hpt_top_eco.toml --release`` of commit 11574ef, on the
same ECO database, judged every check with the release bars and the locked
limits (2026-12-27, 03:18 to 04:46)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  bench        24 of 24 items passed, 1215 s
    PASS  gatesim      24 of 24 items passed, 1889 s
    PASS  coverage     3 of 3 items passed, 1968 s
    PASS  mutants      10 of 10 items passed, 3361 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

This is the first whole run with the new register access run.
Its mutants figures are 27 of 30 (90%) and 18 of 20 in control logic (90%),
and line and branch coverage are 99.7% and 98.2%.
Every layout and timing figure equals that of the run of commit 280baa9
above, and ``record`` found the main figures within 2% of the recorded ones.

Not run or not checked
----------------------

- The release run of ``make signoff`` from a clean checkout, which now
  builds release 1.0.1 and then the ECO, has not run, and ``v1.1`` is not
  tagged.

What stands
-----------

- The patched bench passes all twelve runs in CI, including the three new
  ones. The new runs fail on the released RTL and on a copy with the block
  selection in front of the merged flop (review row E1).
- The released design is unchanged: ``make signoff`` builds release 1.0.1
  with the same sources, and CI keeps testing it.
