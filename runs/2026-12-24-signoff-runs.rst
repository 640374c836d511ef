First whole sign-off runs
=========================

RTL 559074f. The partition comes from the flow of commit 907e09e (synthesis
with ``-nordff``, memory clocks on an ungated leaf, the ECO stage), the top
from the flow of commit 4e6fe57 on that partition's routed views. Both ran
``signoff run`` in every mode and corner, the partition with ``--record``.

Partition
---------

Stages of the build, slow corner with 5% OCV:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - core_clk WNS / TNS
     - other
   * - synthesis
     - 41,088
     -
     - 5,026 um2
   * - clock tree
     - 39,117
     - met
     - ``core_clk`` 255 to 317 ps estimated, ``lane_clk`` 120 to 133 ps
   * - global route
     - 39,117
     - -55.9 ps / -2.76 ns
     - no overflow, M3 68% and M5 54% of the tracks offered
   * - detailed route
     - 39,117
     - met
     - 0 violations after 19 minutes, no antenna violation
   * - ECO stage
     - 39,741
     - met
     - 24 slew buffers, 600 hold buffers, 34 resized, 1 clock buffer up;
       rerouted from its guides to 0 violations

The ECO stage exists because the first sign-off run of the routed partition
(the build of commit ece1eb1) failed hold by 43 ps at FF on 299 endpoints
and the 320 ps slew limit on 54 pins, and missed setup by 51 ps. Re-routing
only the touched nets left the router with 658,081 violations at half its
first pass, so the stage takes up every wire and routes again from the
guides, as long as the first route.

The routed ``core_clk`` reaches its 6,398 sinks between 161.2 and 257.4 ps
(mean 193.4 ps) and ``lane_clk`` its 301 sinks at 78.2 to 79.0 ps.

Sign-off of the partition, every check::

    PASS  lock, size, design, bench (13 of 13), coverage
    gatesim 18 of 19, rtl 6 of 7, equiv 6 of 7: only the stale pending rows failed
    OPEN  electrical  slew/func/SS: 37 pins over; worst 0.3562 ns (at most 0.32)
    OPEN  slack       hold/func/FF: -0.011888 ns, core_rst_n to align_held; 19 of 13468 endpoints miss
                      hold/func/SS: -0.005445 ns, scan_in[4] to ...g1_q[4]/SI; 4 endpoints miss
    OPEN  mutants     23 of 30 caught, 12 of 20 in control logic
    figures: setup_slack_ns=0.011014 hold_slack_ns=-0.011888 power_mw=14.122

Static IR drop of the partition alone is 0.97% on VDD and 0.69% on VSS,
against its share of 1.0%. DRC passes on the 36 of 126 windows that sign-off
samples, where 9,313 markers lie in 14 rules that stock blocks break too and
are not judged. LVS passes as sign-off runs it on this kit, which has no LVS
deck: the GDS's metal and vias are traced to the cells' pins. The remaining
misses stand in signoff/pending.

Top
---

The top was rebuilt on the routed partition's views: 1,289.1 um by 105.8 um,
nine memory columns, the new trunk and regional roots, and the register bus
flops held in the middle of the north channel during global placement. A
trial on the partition's clock-tree views had shown why: with the flops left
to the placer, the bus from the register fabric at the east end reached
partition 0 over about 1,000 um, 805 ps after its launching clock, and the
top missed setup by 115 to 324 ps after the tree; moving the flops after
global placement left the placer's buffers on the old route.

.. list-table::
   :header-rows: 1

   * - stage
     - own cells
     - core_clk WNS
     - other
   * - placement
     - 18,804
     - met (ideal clocks)
     - 97 register bus flops held in the middle
   * - clock tree
     - 21,314
     - met
     - 2,152 hold buffers; branch groups aligned from 563 to 629 ps
       (estimate)
   * - global route
     - 21,655
     - met
     - no overflow, M2 at 17% and M3 at 9%; 315 hold buffers
   * - detailed route
     - 21,655
     - met
     - 3 M4 spacing violations after 38 minutes
   * - ECO stage
     - 21,954
     - -33.8 ps
     - 89 slew buffers, 205 hold buffers, 4 clock buffers up; rerouted, 3
       M4 spacing violations again

Sign-off of the top, every check::

    PASS  lock, size, design, bench (21 of 21), coverage, mutants
    gatesim, equiv, rtl, drc, lvs, power: only stale pending rows failed
    OPEN  slack       setup/func/SS: -0.047026 ns, ev_ready[1] to u_lane1/ev_ready; 31 endpoints
                      hold/shift/SS: -0.046879 ns, lane_data3[0] to u_lane3/lane_data[0]; 128 endpoints
    OPEN  electrical  slew/func/SS: 47 pins over; worst level_q[42]/SI 0.4446 ns
    OPEN  clocks      slew/func/TT: 132.04 ps (at most 60), control_level[28]/CLK; 28 of 3367 pins
    OPEN  routing     rules/Metal_Spacing/M4: 3
    OPEN  ir          power.sources lies on no wire (sources of the earlier floorplan)
    figures: power_mw=181.36 setup_slack_ns=-0.047026 hold_slack_ns=-0.046879

With the power sources written again from this floorplan, ``signoff run
--only ir`` gives 1.84% on VDD and 1.85% on VSS, against the top's 2.0%.

The project's own checks on the two sign-off folders:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Gray-bus script
     - all 16 buses within bounds: 87.9 to 150.9 ps, spread at most 63.0 ps
   * - latency script
     - 7 core cycles from the deskew output to the mapper pins in every
       partition
   * - clock-tree script
     - ``core_clk`` 586 to 758 ps at the top's sinks and 621 to 776 ps at
       the partitions' flops, 189.6 ps of skew (missed); lane clocks 112 to
       126 ps with 13 ps of skew
   * - flat timing
     - func slow: setup -314.3 ps at ``u_alignment_pipeline.held_q[0]``,
       hold -8.2 ps; func fast: hold -32.5 ps; shift slow: hold -34.6 ps;
       hold misses at scan inputs inside ``u_lane4``

Flat timing and sign-off's top-level timing disagree on the alignment status
path by about 270 ps: sign-off times the partition by its Liberty view, the
flat run by its own netlist and extraction. The cause was not found in this
session.

On the final databases the scan shift simulation passes at both levels (24
chains of the partition, and 204 chains with 56,935 flops across the top and
its partitions), and the four-state simulation passes at both levels, with
the partition's 9 and the top's 77 control outputs known after reset.

The floorplan script on the final databases passes the partition (54.7%,
SLVT 0.3%, pins, memory) and fails the top three times: both levels fill
44.9% of its core against 52%, the outline is 12.18:1, and each bank's
path-state memory, half as wide as the counters above it, leaves a plain
channel of 19.29 um against 12 um.
