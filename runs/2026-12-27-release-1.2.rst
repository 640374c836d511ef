Release 1.2: two partition mends, block error counting in the RTL, both levels laid out again
=========================================================================================

Two faults of the partition were found at the ports of ``hpt_top``, in release
1.0.1 and in the ECO top of release 1.1 alike.
Both sit in ``hpt_lane``, so the partition and then the top were laid out
again from synthesis.
The top's block error counting, which release 1.1 had placed as an ECO on the
routed top of release 1.0.1, went into the RTL with them (commit 0eef7e2),
since a top laid out again has no use for an ECO on the old one.
The ECO stage and its patch stay in the tree and run at commit 2df8a7e.

Faults and mends
----------------

After a negative justification the H3 byte carries the SPE byte before
position 0.
From an old pointer *P* it is SPE byte 783 − *P* of the SPE that began at
*P*: J1 when *P* is 0, and path overhead row 9 − *k* when *P* is 87\ *k* (B3
from 696, C2 from 609, G1 from 522).
The SPE marker counted the byte in the SPE but built the J1 and path
overhead marks from the payload alone and compared the pointer with the row
table's position 1023 for it, so the byte was never J1 or path overhead.
From *P* = 0 ``map_j1`` stayed 0 on the new J1, the trace window lost a byte
and B3 compared the wrong parities; from 696, 609 and 522 the B3, C2 or G1
event of that frame was lost.
The marker now takes position 782 for the H3 byte and builds the marks from
the whole SPE mark (commit bf2ec66).
The model and the bench's line transmitter had the same rule and were
corrected with the new run (commit 649bb75).

The framer's input history and hit registers have no reset.
On leaving a lane reset the pattern logic still held the words of the last
reset cycle and of the three synchronizer cycles, and took a match from
them: planted A1 and A2 words put the lane in frame one pattern late, and the
line's own last A1 word at edges 0 to 3 put it in frame one frame early.
A three-bit count of the words taken after the reset now holds the match off
until the history holds only words from the fourth edge on.

Each run fails on the RTL before the mends and passes after them:

.. list-table::
   :header-rows: 1

   * - run
     - RTL before bf2ec66
     - RTL of bf2ec66
   * - h3_overhead
     - ``mapper: frame 3 row 3 byte 193 (column 2 channel 1, byte 0):
       expected data 41 spe 1 j1 1 ais 0, seen 41 1 0 0``, the trace not
       accepted, C2 counted 4 frames, RDI-P not raised; stopped at 20
       failures
     - BENCH PASS, 386,178 core cycles
   * - framer_reset
     - 12 failures: ``planted A1 and A2 words at edge 0: not in frame after
       the pattern of frame 3`` on lanes 0 to 3, ``last A1 word of the frame
       at edge 0: already in frame after the pattern of frame 3`` on lanes 4
       to 7; the edge-4 case passes
     - BENCH PASS, 8,406 core cycles
   * - exit, b3 (with the corrected model)
     - fail on ``map_j1`` of channel 727's H3 byte and on channel 704's G1
       event
     - pass

The two runs are in the partition's bench check alone: sign-off allows twelve
runs a bench, and the top's bench has twelve.

Layout
------

Both levels were built from an empty build folder on this machine with the
committed flow, threads pinned as before (5 in the partition, 8 at the top).
The partition went from synthesis to GDS in 39 minutes and the top in 75
minutes, against 1 h 18 and 1 h 45 in the release run of release 1.0.
A fresh clone of commit 649bb75, advanced to e3b7a61, rebuilt the partition's
routed and final databases and netlist, and the top's routed and ECO
databases, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - this build
   * - partition: synthesized, final cells, registers
     - 28,242, 33,944, 6,696
     - 28,339, 33,578, 6,699
   * - partition: setup, hold at FF (sign-off)
     - +1.3 ps, +10.0 ps
     - +4.2 ps, +10.0 ps
   * - partition: wire, power
     - 240,570 um, 16.88 mW
     - 249,300 um, 16.63 mW
   * - top: synthesized own cells
     - 16,516
     - 16,679 (16,659 in the ECO of release 1.1)

The partition's sign-off run with ``--record`` gave SIGNOFF PASS, 28 passed,
with mutants 30 of 30 and 18 of 20 and coverage 99.7% and 97.3%.

The top's slew
--------------

The top's first sign-off run on this build failed ``electrical`` alone, on
five pins at the slow corner::

    wire8432/A    0.320000    0.464549   -0.144549 (VIOLATED)
    wire8438/A    0.320000    0.402411   -0.082411 (VIOLATED)
    place3909/A   0.320000    0.363143   -0.043143 (VIOLATED)
    wire8436/A    0.320000    0.347851   -0.027851 (VIOLATED)
    hold8819/A    0.320000    0.340941   -0.020941 (VIOLATED)

All five are output nets of the partitions, from the central channel at
x 270 to 290 um down to the output stage below the first memory column at
x 365 um.
The ECO stage had routed them again after its repairs, and the router gave
each about 95 um of M2 along the channel and 107 um of M3 down the corridor
beside the partitions.
Two were driven by BUFx2 cells that the stage's repair had put in the channel
on wire load estimates, so its slew ladder, which reads the extracted
wires, saw no load on them.
On that wire a BUFx16f in their place still left 368 ps, so the wire had to
change.

A stage after the ECO stage (``flow/wires.tcl``, the top only) reads the ECO
stage's extraction, takes every two-pin net over the 300 ps ladder target,
gives each driver the largest buffer of its threshold voltage, and routes the
net again on guides of one M7 column and one channel row.
The first trial took the row at the load and ran it inside the south-row
partition, where M1 to M6 are blocked, and stood at 12,391 violations after
the first pass; it was stopped.
With the row taken in the channel, the nets routed clean on M7 and M4 and
the two BUFx2 nets fell to 277 and 234 ps, but two nets behind a BUFx16f
stayed at 327 and 349 ps on 210 um of wire.
The stage now puts a BUFx16f in the channel row 4 um from the corner of each
such net over 150 um.
Its first sign-off run failed ``parasitics``, ``routing`` and ``lvs`` on the
seven nets from the old drivers to the new repeaters, which the tool had
given new names: the global router's incremental pass began after the
insertion, so it routed neither half, and only the half that kept the old
name had straight guides.
Both halves now take straight guides, and a net that was given none stops
the stage.

The next sign-off run failed ``electrical`` on one pin and ``slack`` on one
path::

    fail slew/func/SS: 1 pins over; worst wires_repeater08843/A 0.439 ns (at most 0.32)
    fail hold/func/FF: -0.000299 ns (at least 0), u_output_stage.strip_data_q[62]$_DFF_P_/QN
         to map_data[62]$_DFF_P_/D; 1 of 8405 endpoints miss

The repeater for ``ev_ready[1]``, a net that runs 200 um along the central
channel, had gone 4 um from the net's corner, which lies at the load end,
and left the inverter before it 215 um of M2 and M4.
Repeaters now go halfway along the net, kept on the channel row and 4 um
clear of the corner.
The hold path has no cell of the stage on it: the detailed router reworks
wires around the rerouted nets, and this one lost its last picoseconds.
A stage after the wire stage, ``flow/hold_swap.tcl``, swaps the first LVT or
SLVT cell of each data path under 3 ps of hold to its RVT twin in place,
which moves no wire.
With a 3 ps margin it swapped ``place4962`` (BUFx3) and read +2.8 ps on the
path, but flat timing across both levels read -0.0 ps there::

    FAIL: core_clk hold slack -0.0 ps at map_data[62]$_DFF_P_/D

The stage now takes the launching register among the candidates, with a
6 ps margin: it swapped ``u_output_stage.strip_data_q[62]`` alone and reads
+7.2 ps on the path, setup unchanged at +20.9 ps.

Result
------

On the build of commit f850c3b, after the supply feed points were
generated again for the new floorplan (the IR check had stopped on a feed
point that lay on no VDD wire)::

    SIGNOFF PASS hpt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail hpt_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL hpt_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition's GDS was written again when ``finish.tcl`` changed to read
its input by name, after the partition's sign-off run.
Its database and netlist are byte-identical to the judged ones, and its GDS
differs in its date records, but the check asks for a run on the same GDS.
The partition's run and then the top's must be repeated; until then the item
stands in ``signoff/pending``.
The top's own power, 67.1 mW at TT, leaves out the partitions, which count
only through a passing ``levels``; the figure that this run wrote to
``runs/signoff.csv`` must be recorded again with the repeated runs.

.. list-table::
   :header-rows: 1

   * - figure, hpt_top
     - release 1.0.1
     - release 1.2
   * - setup, worst of every mode and corner
     - +15.5 ps
     - +20.9 ps
   * - hold, worst (FF)
     - +8.5 ps
     - +7.2 ps
   * - slew, worst (SS)
     - 317.1 ps
     - 308.1 ps
   * - clock slew at TT, port skew
     - 50.2 ps, 23.0 ps
     - 42.3 ps, 22.5 ps
   * - static IR drop, VDD and VSS
     - 0.97%, 0.92%
     - 1.16%, 0.68%
   * - wire
     - 415,201 um
     - 412,510 um
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.1%, 97.3%
     - 99.8%, 98.4%
   * - flat timing, setup at SS and hold at FF
     - +18.5 ps, +6.9 ps
     - +16.8 ps, +4.4 ps
   * - core_clk over both levels
     - 482.2 to 537.9 ps, 55.7 ps
     - 468.2 to 528.3 ps, 60.1 ps

The own checks on the final databases and the two sign-off runs pass:
``check_floorplan`` on both levels, the failure tests of every own check,
the scan shift through 204 chains and 56,961 flops, the four-state run (77
control outputs known in 3,999 cycles), flat timing in both modes at SS and
FF, the Gray buses (83.9 to 133.5 ps, at most 49.7 ps of spread), the clock
tree and the latency (7 cycles in every lane).

Not run
-------

The release run, ``make signoff`` from a clean checkout of the final
commit, was not run: the clone of commit 649bb75 was stopped when the wire
stage was added, and the stages after it outlasted the session.
The hand-off views were not written.
CI (``.ci/run`` from a clean clone of commit 02510ce, empty HOME) passed in
2,671 s on a loaded machine.
