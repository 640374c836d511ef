=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets.
Rows R1 to R9 come from the first reading of the plan and rows S1 to S6 from
a second one.
Rows T1 and T2 come from the first layout runs and the four-state netlist
simulation, and change the plan.
Rows U1 to U6 come from a reading of the plan after the partition became
129.6 um wide, with the figures of the first runs on that outline.
Rows R10 to R12 come from a reading of the revised plan for the second
floorplan, with the partitions in two rows, and change the plan.
Rows E1 to E3 come from a reading of the block error counting change of
release 1.1 against the released interface, RTL and flow, for operation,
mode changes and budgets.
Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At 410 um by 205 um the eight partitions needed 296 um of the west
       273 um, one bank of four stacked macros was 252 um tall, and the
       partitions and both channels were 214 um tall.
     - serious
     - The outline is derived from the partition row (about 320 um) and a
       bank region of about 110 um with five macro columns, giving about
       430 um by 206 um with 10 um channels and an 8-bit register data bus.
       This outline was replaced by the one of T1 and then by the second
       floorplan (R10).
     - CI floorplan script, placed runs of ``hpt_top``
   * - R2
     - Counted over the rows left after partitions and macros, the top's
       11,000 instances filled about 10% of its area, so 52% was out of
       reach.
     - serious
     - Utilization is cell and macro area over core area, and at the top it
       counts every cell and macro of both levels.
     - CI floorplan script at both levels
   * - R3
     - The cell ceilings of 48,000 and 22,000 pass netlists of up to three
       times the estimates.
     - serious
     - None. The sizes are estimates and synthesis settings alone move a
       count by about half, so the ceiling only catches a runaway netlist.
       ``DESKEW_DEPTH`` sets the size nearest 24,000 and 11,000 instances,
       and the counts are tracked against those figures.
     - placed runs (cell counts in the run table)
   * - R4
     - The frame start was the first A1 byte, which had left the deskew
       before the A1A2 match completed, so the lanes could not align before
       the next frame, beyond 100,000 cycles.
     - serious
     - The frame reference is the lane's first A2 byte, and the position
       counters and descrambler start there.
     - ``test=workload``, ``test=exit`` and ``test=monitor``, which together use all 16 bit offsets,
       and ``test=framing``, in which the framers find and confirm the frame themselves
   * - R5
     - A reset of one domain took its Gray pointer from 0111 to 0000 in one
       edge, so the other side could read a fill of 15 or stale words.
     - serious
     - The pointers are outside both domain resets and are set equal by the
       reset handshake while both sides hold.
     - ``test=reset`` in each phase of the crossing, Gray-bus script
   * - R6
     - Clock gates stayed closed during a core reset, so from an all-ones
       start every pending flag stayed set and each partition offered 480
       false events.
     - serious
     - The clock-gate wrapper opens the gate while its reset is active.
     - ``test=reset`` from a random start; the netlist from all ones is the
       gate simulation of sign-off, which has not run yet
   * - R7
     - At 24 bytes of skew the earliest lane needs 30 to 34 bytes, not the
       28 stated, against a deskew of 32.
     - minor
     - The deskew takes a word only when it has room, the rest waits in the
       elastic buffer, and the skew alarm is set from the combined room.
     - ``test=exit`` at 24.06 bytes of measured skew and ``test=workload`` at
       25.99 bytes (24 bytes of delay and almost a word of phase), worst phases, ``test=framing`` at
       about 31 bytes with the earliest deskew full, ``test=skew`` beyond the
       room
   * - R8
     - With bank = channel div 256 every partition offered bank 0 first, so
       a J1 burst took 1,536 cycles instead of 512.
     - minor
     - Bank = channel mod 3 and entry = channel div 3, giving about 520
       cycles and 1,536 at worst against a row of 14,757.
     - ``test=workload`` with one pointer on all 768 channels and no
       overrun
   * - R9
     - The goal of 39.8 Gb/s is 0.033% under the line rate, and 220 cycles of
       start-up in 100,000 gave 39.73 Gb/s.
     - minor
     - ``line_gbps`` counts from the first to the last valid mapper word
       after alignment.
     - ``test=workload``
   * - S1
     - With 24 bytes of skew, a search that starts between lane 0's and lane
       7's references holds the lanes on different frames, and the plan
       only raised a skew alarm, so alignment never completed or completed
       a frame off.
     - serious
     - A skew alarm or any partition fault restarts alignment in all lanes,
       and alignment is declared only when all eight references are held.
     - ``test=skew`` (lanes holding references of different frames raise the
       alarm; realignment on the next frame is not shown, because that frame
       begins 132,812 cycles later)
   * - S2
     - A 200-cycle pause of one lane clock overflowed the other lanes'
       buffers, and they went on with displaced data and valid set, because
       only a lane reset dropped alignment.
     - serious
     - An elastic-buffer overflow or underflow, a lane out of frame or a
       misplaced frame mark is a partition fault, and a fault drops
       alignment and restarts it.
     - ``test=skew`` (a lane clock stopped for 250 ns drops ``map_valid`` and
       sets alignment lost)
   * - S3
     - The top's IR analysis had no load for the eight partitions, which
       hold 192,000 of the 203,000 instances, so both levels could pass
       while the M7 straps drop far more.
     - serious
     - Each partition's full workload power is a load at its M6 to M7
       connections in the top's analysis, and the M7 straps are sized for
       it.
     - IR run of the top
   * - S4
     - The plan did not say what the mapper's 380 ps output delay is counted
       from. Counted from the clock pin, 531 ps is due while the pin
       registers are clocked at about 550 ps.
     - minor
     - The budget is counted from the mean ``core_clk`` arrival, as the port
       constraint does. The pin registers sit beside the pins and get an
       early branch if the placed timing needs it.
     - placed runs (mapper port timing at both corners)
   * - S5
     - After every alignment the first B3 comparison used a parity latched
       over an incomplete SPE, adding about 4 false errors a channel.
     - serious
     - Loss of alignment clears every channel's parity-valid state, and a B3
       result is sent only for a parity over a complete SPE since alignment.
     - ``test=b3`` (an alignment restart in the middle of an SPE, after which
       the cut SPE's errors are not counted)
   * - S6
     - A register answer could become ready while another frame was passing
       through the ring node, and both need ``ring_out``.
     - serious
     - The ring carries one outstanding request, and the host waits for its
       answer or a stated timeout longer than the slowest access.
     - ``test=reset`` (a read in the first ring cycle after each release) and
       ``test=regaccess``
   * - T1
     - At 45.9 um by 234.6 um, the width that a 2:1 top allows, the
       partition's global route needed 195% of its M3 tracks and 117% of its
       M5 tracks, with M4 and M6 below 40%.
     - serious
     - At 81.0 um the route still left 37,173 overflows, and at 97.2 um,
       with no overflow, the detailed route stalled near 47,000 violations.
       The partition is 129.6 um wide by 82.9 um, where it routes with no
       violation. The top's outline becomes 12.2:1, a listed miss of the 2:1
       target. Each trace memory takes a column of its own, since the lower
       row cannot stack two. Superseded by the second floorplan (R10), in
       which the partition is 86.4 um wide with its per-channel registers in
       bands and inferred clock gates, and the top is 2.05:1.
     - partition width and partition routing records in runs/, every layout
       run, CI floorplan script
   * - T2
     - The core-side state of the elastic buffer's reset handshake had no
       reset. Started unknown, it fed back through the synchronizers and
       stayed unknown, so every control output of the top was unknown after
       reset in the four-state simulation.
     - serious
     - A core reset holds the handshake at its request state, so that the
       lane side stops writing for the whole reset and the pointers are
       cleared as the reset ends.
     - four-state simulation of both levels, ``test=reset``
   * - U1
     - The ``core_clk`` pin is 579 um from partition 0's clock pin. At about
       50 ps for a BUFx16f and 100 um of M5 at the slow corner, the trunk put
       the partition pins near 400 ps, and with the partition's own 188 to
       243 ps its flops at 602 to 657 ps, over the 595 ps limit. The bank
       region, fed from the last pair's buffer, came latest and the branch
       alignment raised every other branch to it.
     - serious
     - The bank region fed straight from the pin buffer and branches
       aligned to a target taken once. Repeaters every 135 um instead of
       100 um made each stage 87 to 102 ps, so the 100 um spacing stays. If the trunk cannot reach the
       far partitions sooner, 595 ps cannot be met in a 1,289 um row, and the
       miss stays listed. Superseded by the second floorplan, in which the
       trunk drops about 110 um from the pin to the central channel and both
       partitions of a column hang on one buffer there.
     - the top's clock-tree runs, the project's clock-tree script
   * - U2
     - The alignment matches group means, while the partition alone spans
       55 ps and the top's groups spanned 78 ps, so the leaves across both
       levels exceed 100 ps of skew.
     - serious
     - Leaf clusters of at most 40 um at the top; the remaining skew is a
       listed miss with its figure.
     - the project's clock-tree script
   * - U3
     - The register bus ran from the register fabric at the east end to
       partition 0, about 1,000 um, in one cycle: 805 ps from the launching
       clock, -115 ps of setup after the tree. Synthesis had also merged the
       bus with the monitor's equal write buffer.
     - serious
     - The bus flops are kept apart from the write buffer and stand in the
       middle of the north channel while the rest is placed, so that each
       hop spans about half the row. A register stage in the middle would
       need a change of the register handshake. In the second floorplan the
       flops stand in the central channel between columns 1 and 2 while the
       rest is placed.
     - the top's timing at each stage, sign-off's slack check
   * - U4
     - In the first floorplan a VDD strap of the top fell 0.09 um inside a
       trace memory's edge at x = 1,098.79 um, and its M4 to M5 vias over
       that memory were missing.
     - minor
     - The memory keeps its other straps; the static IR analysis judges the
       grid as built.
     - sign-off's grid and IR checks
   * - U5
     - The plan placed the pointer SRAM in the partition's middle, while it
       stands at mid height against the east edge.
     - minor
     - The plan states the built position.
     - CI floorplan script
   * - U6
     - The top's utilization counted each partition by its placed area
       rather than its synthesized area, and the power-grid section counted
       192,000 of 203,000 instances in the partitions, against about 39,000
       in each of eight.
     - minor
     - Both figures are taken from the runs and named with them.
     - the runs table
   * - R10
     - The revised outline did not close with a central channel of 20 um.
       With it and 2.16 um margins, each partition core could be at most
       107.8 um high, so at least 99.6 um wide. Four columns with their gaps
       then take 414 um and the bank region about 84 um, 498.5 um in all:
       50.2% against 52%, and a die of 122,850 um\ :sup:`2` against
       120,000 um\ :sup:`2`.
     - serious
     - The channel is sized from its wire count, 41 rows (11.07 um). The
       partition's shape is derived for a 2:1 top, about 95 um by 113 um
       with the contents of the first full pass and 86.4 um by 103 um with
       inferred clock gates, and it is routed at that shape before the top
       is built.
     - the outline derived in the specification (Floorplan), the floorplan
       script on the placed top (utilization, outline, channel widths), the
       die-area goals of both levels, the partition's route (runs/, record
       *Partition shape for two rows*, which has its global route with no
       overflow)
   * - R11
     - Clock gates inferred in synthesis would stop scan shift. The
       inferring pass ties each new gate's test enable low or leaves it
       open, so every chain through a gated register stops, about 4,700
       flops a partition.
     - serious
     - A synthesis step connects the test enable of every inferred gate to
       ``test_mode``.
     - The flow check in CI that no clock gate has its test enable off
       ``test_mode``, seen failing with the enables left open
       (tests/cases/check_flow/gate_enable_open.tcl, 713 gates reported on
       the placed trial of the runs record *Partition shape for two rows*). The scan
       shift simulation through every chain of both levels and the
       partition's equivalence run, neither yet recorded on a netlist with
       inferred gates.
   * - R12
     - A skew share of 50 ps inside the partition had never been met. Every
       tree built gave 54 to 96 ps, and the ECO stage left 96 ps (161 to
       257 ps, runs/). Inferred gates add several hundred gated branches.
     - serious
     - At most 60 ps inside the partition and 40 ps for the top, which
       balances its partition pins and own sinks to the partition's measured
       earliest and latest arrivals. Gates in series are merged, so that
       each gated register has one gate. The ECO stage reroutes only the
       nets it touched, so the clock wires stay as routed.
     - the project's clock-tree script on the sign-off netlists and SPEF of
       both levels, which reports the partition's own spread beside the
       hierarchy's, not yet run on the second floorplan
   * - E1
     - In each monitor bank ``b3_amount_q``, ``stage2_data_q[3:0]``,
       ``increment_q`` and ``decrement_q`` load the same bits with no reset
       or enable, and the top's flat synthesis merges them into one set of
       flops. A block-mode selection in front of that set turns a G1 of
       0x08 into 0x01, so RDI-P is never set, and a pointer event of 0x06
       (LOP with an increment) reads as AIS-P with no increment counted.
     - serious
     - The change is placed against the released netlist. B3 block mode
       keeps the mode in a register of its own, loaded beside the amount and
       selected at the adder input, and ``rei_amount_q``, whose input is its
       own, takes the selection in front of it.
     - sign-off's equivalence of the ECO netlist against the patched RTL,
       the ECO configuration's frozen table, and ``test=block_count`` with
       ``BLOCK_COUNT`` at 1, in which RDI-P, C2, the trace, LOP-P, AIS-P and
       the pointer counters behave as in release 1.0
   * - E2
     - The drain of a burst of B3 events from all 768 channels takes about
       520 cycles in an order that the interface leaves free, and the write
       of ``BLOCK_COUNT`` reaches the core side a cycle earlier or later with
       the ring synchronizer's phase. A testbench written from the interface
       cannot tell whether channel 500 with five errors adds 5 or 1 when the
       write lands in that drain.
     - serious
     - The interface states the rule at the ports: a B3 or G1 byte that
       arrives after the write's answer counts by the new value, one that
       arrived more than 8,192 core cycles before the write's request by
       the old value, and between the two either count is correct.
     - ``test=mode_change``, with B3 and G1 bytes on both sides of
       that window, checked exactly, and inside it, checked for either value
   * - E3
     - With the order "route the changed nets, then repair", a hold buffer
       that the fast-corner repair puts on a new register's short input path
       (the released top holds +8.5 ps) has nets that are never routed, so
       the GDS has an open and LVS fails.
     - minor
     - The ECO stage repairs setup, hold and slew before it routes, and
       routes every net whose pins changed or were added.
     - sign-off's routing and LVS checks on the ECO database
