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

Not run or not checked
----------------------

- No ECO database is routed. The ECO's whole ``signoff run`` has not run on
  one. The trial run on the first pass was stopped after the checks above,
  once the unrouted nets were found.
- The scan shift and four-state simulations of the ECO database have not
  run to the end. The one on the first pass was cut short when another run
  of the same check emptied its folder.
- Flat timing, the Gray-bus, clock-tree and latency scripts across the
  hierarchy (``make eco-own-checks``) need the ECO's sign-off run and have
  not run.
- ``make views`` for the ECO top, the release target from a clean checkout,
  and ``signoff run --release`` on the ECO configuration have not run.

What stands
-----------

- The patched bench passes all twelve runs in CI, including the three new
  ones. The new runs fail on the released RTL and on a copy with the block
  selection in front of the merged flop (review row E1).
- The released design is unchanged: ``make signoff`` builds release 1.0.1
  with the same sources, and CI keeps testing it.
