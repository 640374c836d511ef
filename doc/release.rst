=============
Release notes
=============

Release 1.2 (tag ``v1.2``)
==========================

Release 1.2 lays out both levels again from the RTL, which now holds block
error counting in the top and two mends of the partition.

- After a decrement the H3 byte carries the SPE byte before position 0, which
  is J1 when the old pointer was 0 and path overhead row 9 − *k* when it was
  87\ *k* (plan, section Marks and path overhead).
  The SPE marker now marks it, so ``map_j1``, the trace window and the B3,
  C2 and G1 events of such a frame follow the line.
- The framer takes its first match only from words sampled from the fourth
  ``lane_clk`` edge after a lane reset is released (interface, section After
  a reset).
  Words of the reset and synchronizer cycles put a lane in frame one
  pattern late or one frame early before.

The bench runs ``h3_overhead`` and ``framer_reset`` fail on the RTL before
the mends and pass after them, and ``exit`` and ``b3`` fail there too with the
corrected model.
The specification also states the skew band as built (up to 33 bytes aligns,
39 or more restarts with the skew alarm) and fills the gaps listed in its
Alignment, Pointer interpretation, Register map, Register ring and Clocks
sections.

The top gained a stage after its ECO stage, ``flow/wires.tcl``, that routes
two-pin nets over the slew target again straight on M7, with a repeater in
the channel on the long ones.
The ECO stage's reroute had left five partition output nets over the
320 ps limit on M2 and M3.
A stage after it, ``flow/hold_swap.tcl``, swaps the first LVT or SLVT cell of
a data path with under 6 ps of hold to its RVT twin in place; after this
build's reroute it swapped one register of the output stage.

The release run, ``make signoff`` on a fresh clone with an empty build
folder, built both levels to GDS and gave SIGNOFF PASS at both levels with
the release bars (29 checks passed at the partition and 30 at the top), and
every own check passed: flat timing (+16.8 ps setup, +4.4 ps hold at FF),
the Gray buses (83.9 to 133.5 ps, at most 49.7 ps of spread), the clock
tree (core_clk 468.2 to 528.3 ps, 60.1 ps of skew), the latency (7 cycles
in every lane), the scan shift and four-state simulations and the
floorplan check.
Its flow stages ran at commit 8439aee and its checks at commit 2f3f9e5,
which changes only run records, and its databases are identical to those
of the build of commit f850c3b.
The top's power with the eight partitions is 200.1 mW at TT (an estimate,
since the memory views are typical only).
The run records are ``runs/2026-12-27-release-1.2.rst`` and
``runs/2026-12-28-release-run-1.2.rst``.

Release 1.1 (not tagged)
========================

Release 1.1 was not tagged: its release run was stopped in the ECO stage, and
release 1.2 takes its function into the RTL.
Its ECO stage and patch run at commit 2df8a7e.

Release 1.1 adds block error counting to the path monitor: with
``BLOCK_COUNT`` (``PM_CONTROL`` bit 0) at 1, the B3 and REI-P counters count
errored blocks rather than bit errors (interface, section Register map).
It is an ECO on the routed top of release 1.0.1, and the partition, its views
and its sign-off are those of release 1.0.1.
The RTL, model and testbench change is one patch in ``eco/``, and
``make eco-final`` builds the ECO top from the released top's final database
(plan, section Block error counting).

The ECO adds 1,540 cells (the cones of 82 registers, two new registers and
13 repair buffers), removes 1,046 released gates, swaps 36 released cells to
their SLVT flavour in place, and moves no released cell.
The detailed router routed the whole top again from the kept guides, since an
incremental route on the released wires stopped four times on released nets
that the patch does not touch, and sign-off counts 16,517 nets whose wires
changed.

The ECO configuration's whole ``signoff run`` of commit 280baa9 passed 29
checks and failed one, ``mutants``, with 22 of 30 mutants caught in the
register fabric against 26 required.
The register access run of commit fc75508 checks the register map, and the
ECO configuration's ``signoff run --release`` of commit 11574ef then gave
SIGNOFF PASS with 31 checks passed, the lock judged, 27 of 30 mutants caught
(18 of 20 in control logic) and coverage at 99.7% of lines and 98.2% of
branches.
Setup is met at +11.7 ps, hold at +8.5 ps, the worst slew is 317.7 ps, and
DRC, LVS, equivalence and the frozen table pass.
The ECO's own checks pass on its database and sign-off run, the four-state
simulation among them.

Not yet done: the release run of ``make signoff`` from a clean checkout,
which now builds release 1.0.1 and then the ECO, and the tag ``v1.1``.
Five mutants of the register fabric survived the draw of that run, and the
patched testbench notes list the reason for each.
The interface now states what bits 7:1 of MON_COMMAND and PTR_COMMAND
read, the width that MON_SELECT keeps, the reset values of the monitor
access registers, that a write to a read-only register has no effect, what
a command on a channel above 767 does, and how a lane or core reset moves
RESTART_COUNT (interface, section Register map).
The register access run now checks them once, outside traffic, apart from
how a lane reset moves RESTART_COUNT in traffic; it writes no STATUS register
while aligned and sends no command to channel 1023.
It fails on a copy of the patched RTL with bit 5 of the MON_COMMAND read
set, which is one of the five survivors, and passes on the patched RTL
(``signoff run --only bench``, all twelve runs, the register access run in
98,266 cycles).
With it the mutants check catches 28 of 30 (18 of 20 in control logic) in
the same draw (``signoff run --only bench,gatesim,coverage,mutants`` of
commit 3c45b20), and four survivors remain.

Release 1.0.1
=============

Release 1.0.1 is release 1.0 under the release bars, tagged ``v1.0.1``.
Its RTL, constraints, flow and sign-off configuration are those of release
1.0, so its databases and views are the ones that the release run of commit
c085eb6 built.

``signoff run --release`` gave SIGNOFF PASS at both levels on those
databases, with the locked limits beside the checkout: 29 checks passed at
the partition and 30 at the top, ``lock`` among them
(``runs/2026-12-26-release-bars.rst``).
Every figure of release 1.0 below stands.

The specification now states the measured size (plan, section Size): about
34,000 cells a partition as placed (28,242 synthesized, 33,944 final), about
21,000 of the top's own (16,516 and 20,990) and about 293,000 instances and
20 SRAMs in all.
The per-channel registers of the overhead holding and B3 units are 81% of the
partition's generic gates (``make unit-cells``), and the deskew, at 32 bytes,
is 4%, whose reduction to 16 bytes would save 1.8% and fail the exit test.
The partition's size is therefore no longer an open item, and
``signoff/pending`` is empty.

Release 1.0
===========

Release 1.0 of ``hpt_top`` and its lane partition ``hpt_lane`` is commit
c085eb6, tagged ``v1.0``.
The records of the release (this note, the README figures and the run record)
were committed after it and change no source, constraint or flow file.
The size report ``make unit-cells`` (``scripts/unit_cells.tcl``) was added
after it as well, and builds nothing that the release contains.
``make signoff`` was run once from a clean checkout of that commit on
2026-12-26, with an empty build folder, and took 4 hours and 16 minutes.
It built both levels from synthesis to GDS, ran ``signoff run`` on each level
and then the project's own checks across the hierarchy.

Both levels give SIGNOFF PASS, with 28 checks passed at the partition and 29
at the top, and every own check passes.
One target of the plan is missed and stays open in ``signoff/pending``: the
partition has 33,944 cells against the planned 24,000.
``signoff run --release`` accepts nothing open, so it was not run, and the
release goes out with that item listed.

The release run reproduced the builds that had passed sign-off before it.
The partition's netlist, its LEF and its Liberty views of every corner are
identical to those of the partition build of flow commit b418158.
The top's netlist, and its extracted parasitics apart from the date line,
are identical to those of the top build that passed sign-off on the flow of
commit 13a5c3f.

Figures
-------

At the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a corner is named,
from the release run.
Figures that rest on the typical-only memory models are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - ``hpt_lane``
     - ``hpt_top``
   * - setup, every clock and mode
     - 0 ps
     - +1.3 ps
     - +15.5 ps
   * - hold at the fast corner
     - 0 ps
     - +10.0 ps
     - +8.5 ps
   * - slew
     - 320 ps
     - 294.5 ps
     - 317.1 ps
   * - static IR drop, VDD and VSS
     - 3% shared, 1.0% and 2.0%
     - 0.95%, 0.37%
     - 0.97%, 0.92%
   * - core_clk insertion and skew across both levels
     - 595 ps, 100 ps
     -
     - 482.2 to 537.9 ps, 55.7 ps (45.2 ps at most inside a partition)
   * - lane clock insertion and skew
     - 350 ps, 80 ps
     -
     - 183.4 to 222.7 ps, at most 10.7 ps
   * - Gray pointer buses, delay and bit spread
     - 600 ps, 150 ps
     -
     - all 16 at 80.0 to 115.7 ps, at most 35.7 ps of spread
   * - latency, deskew output to mapper pin
     - 10 cycles, equal
     -
     - 7 cycles in every lane
   * - flat timing across the hierarchy
     - 0 ps
     -
     - met in func and shift at SS and FF, setup +18.5 ps, hold +6.9 ps at FF
   * - die
     - 11,300 um2, 120,000 um2
     - 9,325 um2
     - 104,364 um2, 2.06:1
   * - power, workload at the typical corner
     -
     - 16.88 mW
     - 202.2 mW (estimate)
   * - throughput of the workload run
     - 39.8 Gb/s
     - 39.816 Gb/s
     - 39.816 Gb/s
   * - exit test
     - 100,000 core cycles, 24 bytes of skew
     - pass on RTL and final netlist
     - pass on RTL and final netlists

Hand-off
--------

``make views RUN="release run of c085eb6"`` writes the views of both
levels from the release run's databases and extraction, and lists them with
their generator and sha256 in ``build/views/MANIFEST``.
The integration notes describe each view.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file, for each level
     - contents
   * - ``LEVEL.gds``
     - layout
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of each corner
   * - ``LEVEL.v``
     - netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - sign-off extraction (one set of rules, so the three carry the same
       parasitics)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``LEVEL_pins.csv``
     - pin order as the neighbors read it: pin, side, layer and position

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - partition size
     - 28,242 cells synthesized and 33,944 at the end, against the plan's
       24,000, with 701 clock gates inferred in synthesis. The per-channel
       registers of the overhead holding and B3 units, with their update and
       read-out logic, are 81% of the partition's generic gates
       (``make unit-cells``). Closed in release 1.0.1, which takes the
       measured size into the specification.
   * - slew margin at the top
     - worst 317.1 ps against 320 ps, on a net driven by a BUFx5, which the
       ECO stage's buffer ladder does not list
   * - setup margin in the partition
     - +1.3 ps, on the core reset into a clock gate's enable
   * - repairs in the ECO stage
     - estimate changed nets from wire load models, because setting the
       parasitics source to detailed routing stopped ``repair_design``
       (RSZ-0074). Slew is judged and repaired on the routed parasitics
       in the same stage.
