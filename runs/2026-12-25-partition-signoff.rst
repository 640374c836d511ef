Partition signed off on the flow of commit b418158
=================================================

The partition was built again from synthesis on the flow on main: the select
tree and tree trim of commit 9a429dc, the scan order of commit a4249c5, and
the ECO stage that reads the route stage's parasitics and routes only the
touched nets again (commit b418158).
The stage hashes of this build equal those that make gives at commit
b418158.
RTL 559074f, 28,242 cells from synthesis, 33,944 placed at the end.

First ECO: a reroute of every net
---------------------------------

With the ECO stage as it was before commit b418158, which took up every wire
and routed the partition again from the guides, the whole sign-off run
stopped on one endpoint::

    FAIL  slack        35 of 36 items passed, 539 s
          fail setup/func/SS: -0.00468 ns (at least 0), core_rst_n to _47439_/ENA;
          1 of 14178 endpoints miss, by 0.00468 ns in all

Every check that had ended by then passed, among them ``electrical``,
``clocks``, ``routing``, ``lvs``, ``equiv``, ``crossings``, ``bench`` and
``coverage``; the run was stopped for the second ECO.
The path is the core reset into the enable of a clock gate, through the
reset's buffer tree to the enables of about 700 gates (the wrapper ORs the
synchronized reset into each enable).
The stage's setup repair had found no endpoint under its 15 ps margin, and
the reroute of every net lost about 19 ps on this tree.

Second ECO: only the touched nets
---------------------------------

The same repairs (1 slew, 135 and 16 hold endpoints, 27 setup endpoints),
then 363 touched nets routed again with every other wire kept::

    eco: 363 nets with changed pins
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:31:09, elapsed time = 00:07:38

The reroute took 7 min 38 s at 5 threads, against about 30 minutes for the
whole partition, and the stage's own report put the reset path at +1.9 ps.

Sign-off
--------

``signoff run signoff/hpt_lane.toml --record -j 5`` on the final database::

    SIGNOFF PASS hpt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first ECO (every net)
     - second ECO (touched nets)
   * - setup, ``func`` at SS
     - -4.68 ps, ``core_rst_n`` to ``_47439_/ENA``
     - +1.3 ps, the same path
   * - hold, FF, both modes
     - not reached
     - +10.0 ps
   * - slew, capacitance, port buffers
     - pass
     - pass, worst slew 294.5 ps
   * - clock slew at TT, port skew at SS
     - pass
     - 26.7 ps, 13.5 ps (``core_clk``)
   * - core_clk registers, SS
     -
     - mean 320.1 ps, skew 41.2 ps
   * - routing, drc, lvs
     - routing and lvs pass, drc not reached
     - pass, pass, pass
   * - static drop
     - not reached
     - 0.95% VDD, 0.37% VSS (1.0% share)
   * - power, workload at TT
     - not reached
     - 16.88 mW (7.05 mW the register file's Liberty figure, an estimate)
   * - benches, gate level, coverage, mutants
     - benches and coverage pass
     - 13 of 13, 18 of 18, 99.5% / 96.7%, 30 of 30 and 18 of 20

The scan shift simulation (24 chains, 6,696 flops) and the four-state
simulation (9 control outputs known after reset) pass on this final
database.
The setup margin on the reset path is 1.3 ps; the checks across the
hierarchy (flat timing, clock tree) read this run with the top's.
