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

