Partition: channel select tree and core_clk balance
===================================================

The partition's sign-off run on the flow of commit 762cc6b missed two checks.
Setup failed by 61.6 ps on 37 endpoints, all snapshot registers of the
overhead holding unit behind the 96-way channel select of
``scan_channel_q[1]``, and the port registers took ``core_clk`` up to 49.9 ps
from their mean against 47.05 ps.
Both were traced on the databases of that build and fixed in the placement and
tree stages.

Select tree
-----------

``scan_channel_q[1]`` selects one channel's 38 bits out of 96, and its buffer
tree reaches 3,656 pins.
The same path, read at each stage of that build (func, SS):

.. list-table::
   :header-rows: 1

   * - stage
     - launch clock
     - capture clock
     - data path
     - slack
   * - placement, ideal clocks
     - 0
     - 0
     - 782.3 ps
     - +104.7 ps
   * - tree
     - 342.5 ps
     - 286.3 ps
     - 808.0 ps
     - +60.0 ps
   * - global route
     - 349.2 ps
     - 293.6 ps
     - 846.2 ps
     - +23.5 ps
   * - detailed route
     - 344.2 ps
     - 285.9 ps
     - 929.2 ps
     - -63.4 ps

The capture clock is its early arrival, with the 5% derate.
The data path grew 147 ps from the placement to the routed database, 83 ps of
it in the detailed route.
Its SDFHx1 gave 125 ps from clock to QN, since the resizer may not size scan
flops, and the tree ran through a BUFx2 of 91 ps to a BUFx10 with 119 loads
over 13 by 23 um.
After the detailed route the gate at that net's far end took 158 ps with its
wire, against 117 ps on the global route::

    119   98.1  139.8   56.7  686.1 ^ place2049/Y (BUFx10_ASAP7_75t_L)
      1    1.3   60.4  157.6  843.7 v _29896_/Y (NAND2x1_ASAP7_75t_R)

At placement the path kept over 100 ps with ideal clocks, so no repair
touched it, and the global route stage of the partition repairs nothing.

The placement now caps fanout at 32 for its own repair, which splits each
select and broadcast net into local groups, and raises the fanout buffers to
BUFx6f.
Every register whose buffer tree reaches more than 200 pins becomes an SDFHx4
(20 registers: six of the seven channel select bits of the overhead holding
unit, the SPE marker's channel, data, J1 and valid registers, and one deskew
read register).
With the repair's own fanout buffers the path got worse: it put two BUFx2 in
series with 26 and 32 loads (168 ps), and the path kept +12.4 ps after the
tree, against +60.0 ps before.

Clock balance
-------------

The tree builder takes the 698 clock gates as the sinks of one tree and the
429 ungated registers as another, and pads the second with ten BUFx12f at its
root.
On the routed database the registers split by the depth of their gate:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - core_clk arrival
   * - B3 coverage gate and overhead pending gate, 8 cells deep
     - 672
     - 275.8 to 312.2 ps
   * - ungated, 14 cells deep
     - 430
     - 331.5 to 360.3 ps
   * - two gates in series, 13 cells deep
     - 41
     - 366.8 to 371.6 ps

The 672 registers behind the two unit gates reset synchronously from
``core_rst_n``, so all of them are port registers, which put the earliest
port registers (``u_b3_monitor.g_channel[51].complete_q``) 35 to 60 ps ahead
of the ungated ones.
``clock_tree_synthesis -balance_levels`` is obsolete in this OpenROAD
(``CTS-0132``) and changed nothing.

The tree stage now trims ``core_clk`` before its repairs.
Each round times the tree, finds the latest register or memory below every
buffer and gate, and puts BUFx4f in front of each branch that stays a buffer
delay or more ahead of a target 10 ps under the latest, as high in the tree
as its own sinks allow.
Three rounds placed 208 buffers.
The snapshot registers then take ``core_clk`` one more buffer later (nine
groups), because the select tree ends on them and their own paths kept over
100 ps at the tree stage.
The repair after the tree keeps 25 ps of setup margin, which the paths from
``core_rst_n`` into the clock gates' enables lost from the tree's estimate to
the global route (+12.6 ps to -13.1 ps in the run without it).

Routed result
-------------

Rebuilt from synthesis on the flow of commit 0492718 (28,243 cells after
synthesis, as before), the partition met setup at global route (+13.1 ps,
the channel select path +70.3 ps, no overflow).
The detailed route ended with 0 violations and the channel select path at
+15.9 ps, but seven endpoints failed: five clock gate enables behind
``core_rst_n`` (-6.2 ps at worst) and two paths from
``u_pointer.u_interpreter.write_channel[0]``, whose SDFHx1 and x1 decode
gates drive 15 to 19 fF with edges of 210 to 314 ps::

    13   18.0  229.6  156.0  512.7 ^ u_pointer.u_interpreter.write_channel[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4   15.5  209.5  172.0  684.7 v _44864_/Y (NOR2x1_ASAP7_75t_R)
     8   18.6  314.0  217.6  902.3 ^ _45474_/Y (NAND2x1_ASAP7_75t_R)
                              -64.8   slack (VIOLATED)

The ECO stage repaired all seven to +0.2 ps with three threshold swaps and a
pin swap, and after its reroute the stage's report read -5.4 ps (TNS
-6.0 ps) on two endpoints, the worst ``core_rst_n`` into the enable of
``_47439_``.
Its setup repairs now keep 15 ps of margin for the reroute (commit 9a429dc),
and the ECO stage was run again on the same routed database.
This time the repair reached +15.9 ps with six threshold swaps and a pin
swap, the reroute ended with 0 violations and no antenna, and the stage's
report read +3.6 ps, the worst again ``core_rst_n`` into the enable of
``_47439_``.

Results
-------

The final database of this build was given the sign-off checks ``slack``,
``clocks`` and ``electrical`` in one run and ``drc`` in another
(``signoff run --only``, each with its own folder).
Every timing item passed; each of the first two failed only on its pending
row, which has nothing left under it::

    FAIL  slack        36 of 37 items passed, 257 s
            fail pending/*: nothing fails under the pending row hpt_lane:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 434 s
            fail pending/*: nothing fails under the pending row hpt_lane:clocks: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.004287 hold_slack_ns=0.00842

    setup/func/SS                0.004287 ns (at least 0), core_rst_n to _47439_/ENA
    port_skew/func/SS/core_clk   0.016418 ns (at most 0.04705), u_overhead_holding.snapshot_pending_q[0]$_SDFF_PN0_/CLK at 0.3371, mean 0.3207; 0 of 989 port registers over

The two rows were taken out of the pending list.
``drc`` passed on the 36 of the die's 99 windows that it drew::

    PASS  drc          3 of 3 items passed, 1546 s
            note: the deck ran on 36 of the die's 99 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - figure
     - before (flow of 762cc6b)
     - after (flow of 9a429dc)
   * - setup func SS, global route stage
     - -6.4 ps / -6.4 ps
     - +13.1 ps / 0
   * - setup func SS, detailed route stage
     - -63.4 ps / -512.8 ps
     - -64.8 ps / -131.9 ps
   * - setup func SS, ECO stage
     - -61.6 ps / -385.9 ps
     - +3.6 ps / 0
   * - setup func SS, sign-off
     - -61.6 ps on 37 endpoints
     - +4.3 ps
   * - hold FF, sign-off
     - +7.4 ps
     - +8.4 ps
   * - port skew func SS, sign-off
     - 49.9 ps, 84 of 989 registers over 47.05 ps
     - 16.4 ps, none over
   * - clock skew, sign-off
     - 90.0 ps
     - 38.0 ps
   * - mean core_clk arrival at the port registers, sign-off
     - 303.6 ps
     - 320.7 ps
   * - registers and memory, final database
     - 275.7 to 372.1 ps (96.4 ps)
     - 325.2 to 366.8 ps (41.6 ps)
   * - cells, final
     - 33,479
     - 33,862
   * - cell area, ECO stage
     - 5,700.6 um2 (64.0%)
     - 5,763.3 um2 (64.7%)

The global and detailed route rows of the second column come from the build
on commit 0492718, whose stages up to the detailed route are the same.

What failed or was not checked
------------------------------

- ``-balance_levels`` on the tree builder: obsolete, no effect.
- The fanout cap with the repair's own smallest buffers: +12.4 ps after the
  tree on the channel select path, against +60.0 ps.
- The tree stage without its setup margin: -13.1 ps at global route on the
  enables behind ``core_rst_n``.
- The ECO stage without its setup margin: +0.2 ps before its reroute and
  -5.4 ps after it.
- The tree trim raised the registers' mean arrival by about 19 ps, and with
  it the reference of every port budget, so the paths from ``core_rst_n``
  into clock gates that stand high in the tree lost as much. The 25 ps
  margin after the tree moved only two cells to a faster threshold, and
  these paths stay the worst of the partition (+4.3 ps in sign-off).
- The insertion delay inside the partition rose (mean 329.5 ps before and
  347.5 ps after in the final database, the latest register 372.1 ps and
  366.8 ps), against the plan's 250 ps. The top's tree and the hierarchy's
  clock-tree script were not run on it.
- The decode from ``write_channel`` into the overhead holding unit's clock
  gates is left to the ECO stage; its weak drivers are not sized at
  placement.
- Only ``slack``, ``clocks``, ``electrical`` and ``drc`` were run on this
  build. The whole sign-off run (equivalence, LVS, IR drop, the benches on
  the final netlist and the rest), the partition's timing views and the top
  were not.
