===========================================================
Receive high-order pointer processor: integration notes
===========================================================

Design
======

``hpt_top`` terminates the high-order path of one channelized STS-768 line.
It takes eight PHY lanes on the south edge and drives the 64-bit mapper bus
from the same edge, east of the lanes.
The core clock, the register ring and the test ports enter on the north
edge.
The block contains eight copies of the lane partition ``hpt_lane`` and a
bank region of twelve monitor memories.

The partitions stand in two rows of four, with a central channel between
the rows.
Column *j* holds lane 2\ *j* in the south row (orientation MX) and lane
2\ *j* + 1 in the north row (orientation R0).
All partition pins are on the partition's south edge, so in both rows they
face the central channel, and the two partitions of a column face each
other across it.
The bank region is east of the partitions.
The west and east edges carry no pins.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 44 26

   * - item
     - size
     - run
   * - partition core
     - 86.4 um by 103.14 um
     - partition sign-off
   * - partition die
     - 88.56 um by 105.30 um
     - partition sign-off
   * - top core
     - 457.488 um by 221.670 um, 2.06:1, 52.0% of the cells and memories
       of both levels
     - top floorplan run
   * - top die
     - 461.81 um by 225.99 um
     - top floorplan run
   * - central channel
     - 11.07 um
     - top floorplan run
   * - partition columns
     - 4 on a pitch of 90.72 um, with gaps of 2.16 um
     - top floorplan run
   * - bank region
     - 96.8 um wide
     - top floorplan run
   * - cells and memories of both levels, share of the top core
     - 52.2% placed, 59.8% in the final database
     - own checks

Release 1.0 (commit c085eb6) is signed off: ``make signoff`` from a clean
checkout of that commit passed at both levels, with every own check.
Release 1.2 lays out both levels again from the RTL, which holds block error
counting in the top and two mends of the partition, and is signed off by
its own release run (tag ``v1.2``).
The pin order and the floorplan rules above are unchanged; the partition
core is 86.4 by 103.68 um and the top core 456.19 by 222.75 um.
The measured figures below are those of release 1.0.
Release 1.2's are in the README and its run record.
The open items are listed at the end of these notes.

Measured figures
----------------

Each measured figure below names the run in the table that made it.
The RTL is that of commit 559074f in every run.
The partition was built from synthesis with the flow of commit b418158.
The top was built on the views of that partition build, with the flow of
commit 25890dd through its clock tree and with that of commit 13a5c3f from
global routing on.
The release run, ``make signoff`` from a clean checkout of commit c085eb6,
rebuilt both levels from synthesis and reproduced those builds: the
partition's netlist and timing views and the top's netlist are identical,
and its sign-off and own-check figures equal those quoted below.
Figures that rest on the typical-only memory models are estimates.

.. list-table:: Runs quoted
   :header-rows: 1
   :widths: 24 56 20

   * - run
     - what ran
     - commit
   * - release run
     - ``make signoff`` from a clean checkout: both levels from synthesis
       to GDS, ``signoff run`` of each level (SIGNOFF PASS, 28 and 29
       checks passed) and every own check
     - c085eb6
   * - partition sign-off
     - ``signoff run`` of ``hpt_lane``, every check: SIGNOFF PASS, 28
       checks passed
     - b418158
   * - top sign-off
     - ``signoff run`` of ``hpt_top``, every check, on the views of the
       partition above: SIGNOFF PASS, 29 checks passed
     - 13a5c3f
   * - earlier top sign-off
     - ``signoff run`` of ``hpt_top`` on the build before the port wires
       were moved to M7: SIGNOFF FAIL, 28 checks passed, ``electrical``
       failed. Figures quoted from it were not measured again.
     - 25890dd
   * - partition views
     - the clock latency report that the partition's slow view holds
       behind a BUFx16f, which the top's tree is balanced on
     - 25890dd, on the partition build of b418158
   * - own checks
     - the clock-tree, Gray-bus, latency and flat-timing scripts on the
       netlists and SPEF of the two sign-off runs, and the floorplan script
       on both levels' placed and final databases
     - b418158 (partition), 13a5c3f (top)
   * - scan shift
     - the scan shift and four-state simulations on the final databases of
       both levels
     - b418158 (partition), 13a5c3f (top)
   * - top floorplan run
     - the floorplan stage of the top
     - 25890dd

Hand-off views
==============

``make views`` writes the views of both levels into ``build/views`` and lists
them in ``build/views/MANIFEST`` with their generator, sha256, the commit and
whether the working tree was clean, and the sign-off run that they come from.
The listing is written by ``scripts/views_manifest.sh``, which fails when a
view is missing or empty or when the folder holds any other file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file (for each level)
     - contents
   * - ``LEVEL.gds``
     - layout. The top's GDS contains the partition's.
   * - ``LEVEL.lef``
     - abstract, with the supply straps as pins
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of one corner, written in a session with that corner
       alone and without the ports' driving cell
   * - ``LEVEL.v``
     - netlist without physical-only cells. The top's netlist instantiates
       ``hpt_lane``.
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics as extracted by the sign-off run. The kit has one set of
       extraction rules, so the three files carry the same parasitics and the
       corners differ in cell delay only.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``LEVEL_pins.csv``
     - pin table

The partition's views are needed to read the top hierarchically.
The partition's timing models are written from its routed database after
its extracted parasitics have been read back into the timer, and the step
stops when a driver with a load has no parasitics.
Their arcs are single values for an ideal edge at the pin and carry no OCV
derate, so a path across the partition boundary is judged by the flat
timing run.
A flat timing run reads both netlists and applies the partition's SPEF to
each ``u_laneN`` instance.
The mode constraints take the mean clock arrival from the sign-off command's
SDC helper (``at_mean_arrival``), so they must be read where that helper is
installed.

The pin table is written by ``scripts/pin_table.tcl`` from the final
database.
It is a CSV file with the columns ``pin``, ``direction``, ``side``,
``layer`` and ``position_um``.
The side is the die edge that the pin shape touches, and the position is the
middle of the shape along that edge, from the die's south-west corner.
Rows are sorted by side (north, east, south, west) and then by position.
Supply pins are not in the table.
The script fails, and writes no table, when a pin has no placement, no shape
or a shape that is not on exactly one die edge.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - layer
     - pins, west to east
   * - south
     - M7
     - Lane groups 0 to 7, lane 2\ *j* under the west half of column *j* and
       lane 2\ *j* + 1 under its east half. Each group is
       ``lane_dataN[15:8]``, ``lane_clkN``, ``lane_dataN[7:0]`` and
       ``lane_rst_nN``, so the clock is at the middle of its lane.
   * - south
     - M5
     - East of lane 7, under the bank region, the mapper bytes 7 to 0, each
       as ``map_data[8k+7:8k]`` with ``map_spe[k]``, ``map_j1[k]`` and
       ``map_ais[k]``, and ``map_valid`` last.
   * - north
     - M5
     - The scan chains of both partitions of a column over that column
       (chains 48\ *j* to 48\ *j* + 47), ``core_rst_n`` and ``core_clk``
       over the gap between columns 1 and 2, then at the east end
       ``scan_en``, ``test_mode``, the top's own scan chains,
       ``ring_rst_n``, ``ring_in[7:0]``, ``ring_clk`` and ``ring_out[7:0]``.

The lane pins stand on M7 tracks clear of the top's M7 supply straps.
Each lane wire climbs on M7 straight over the south partition of its column
to the central channel, where both partitions of the column have their lane
pins.
The partition routes on M1 to M6 only, so M7 over it is free apart from the
supply straps.
Exact positions and the layer of each pin are in the pin table of the
hand-off.
Ports were timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
5 fF load, so a weaker driver or a heavier load must be checked at
the chip.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 12 30

   * - clock
     - frequency
     - entry
     - setup uncertainty
     - contents
   * - ``core_clk``
     - 1.0625 GHz
     - north edge, over the gap between columns 1 and 2
     - 30 ps
     - core side of the partitions and all top units except the ring node
   * - ``lane_clk0`` to ``lane_clk7``
     - 311.04 MHz
     - south edge, middle of its lane group, on M7
     - 100 ps
     - framer and elastic-buffer write side of its partition
   * - ``ring_clk``
     - 156.25 MHz
     - north edge, with the ring
     - 200 ps
     - ring node

The ten clocks are asynchronous to each other.
The eight lane clocks carry one line and share its frequency, within 20 ppm
of 311.04 MHz.
Hold uncertainty is 10 ps on all clocks.
In scan shift all clocks run at 100 MHz.

``core_clk`` drops from its pin over the north row to a root in the central
channel.
The root feeds one buffer for each half of the array and, from each, one
buffer for each column, and both partition pins of a column hang on that
column's buffer.
The top's own sinks are grouped in regions beside each column and in the
bank region, each with a root of its own.
Delay buffers align them to the partitions' flops, which count at the
partition pin plus the earliest and latest arrivals that the partition's
slow view holds.
The tree stage balances on estimated wires, and the ECO stage moves each
branch again on the routed wires.
Each lane clock is a bare wire at the top.

.. list-table:: Insertion delay from the pin, late arrival at the slow corner with 5% OCV
   :header-rows: 1
   :widths: 28 22 14 20 16

   * - clock and sinks
     - arrival
     - skew
     - limit
     - run
   * - ``core_clk``, top's own flops and memories
     - 482.2 to 532.6 ps
     -
     - 595 ps
     - own checks
   * - ``core_clk``, partitions' flops and memories
     - 484.9 to 537.9 ps
     -
     - 595 ps
     - own checks
   * - ``core_clk``, both levels
     - 482.2 to 537.9 ps
     - 55.7 ps
     - 595 ps, 100 ps
     - own checks
   * - each lane clock
     - 183.4 to 222.7 ps
     - at most 10.7 ps
     - 350 ps, 80 ps
     - own checks
   * - ``ring_clk``
     - 92.0 to 108.3 ps
     - 16.3 ps
     - none
     - own checks

The partitions of the west columns (``u_lane0`` to ``u_lane3``) take
``core_clk`` at 484.9 to 532.6 ps and those of the east columns at 488.2 to
537.9 ps, 45.2 ps inside each (own checks).

Inside the partition, counted from its own pins, the clocks reach the
partition's registers and memory as follows (partition sign-off).

.. list-table:: Partition clocks, mean arrival at its registers
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - clock
     - slow
     - typical
     - fast
     - port registers at the slow corner
   * - ``core_clk``
     - 320.1 ps
     - 232.7 ps
     - 184.7 ps
     - 987, within 13.5 ps of the mean against 47.1 ps
   * - ``lane_clk``
     - 136.7 ps
     - 98.8 ps
     - 78.4 ps
     - 17, within 1.1 ps of the mean against 160.8 ps

The same run puts the registers at 301.0 to 342.2 ps at the slow corner, so
41.2 ps of clock skew, and reports at most 26.7 ps of clock slew at the
typical corner against 60 ps, over 6,697 clock pins.
The partition's slow view, with its SPEF and a BUFx16f on its clock pin as
the top drives it, puts ``core_clk`` at its flops and memory at 292.9 to
338.1 ps, with a mean of 317.5 ps (partition views).
The top's tree is balanced on this report.
The partition's final stage reports about 30 ps more, since it counts the
SDC's BUFx4 on the clock pin.
The partition's ``core_clk`` tree arrives later than its budget of 250 ps
in the specification and spreads less than its 60 ps.
Whether the block meets 595 ps and 100 ps across both levels is measured
by the clock-tree script, in the table above.

Port budgets
------------

Each port budget counts from the mean arrival of its clock at the block's
own registers, which sign-off takes midway between the early and the late
arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 16 24 34

   * - ports
     - clock
     - budget
     - note
   * - ``lane_dataN``
     - ``lane_clkN``
     - input delay 1.45 ns
     - Timed with the data arriving exactly 1.45 ns after the clock edge
       (the same value as minimum and maximum).
   * - ``map_*``
     - ``core_clk``
     - output delay 380 ps, minimum 0
     - the mapper's setup and wire, counted from the mean arrival
   * - ``ring_in``
     - ``ring_clk``
     - input delay 3.2 ns
     - the same value as minimum and maximum
   * - ``ring_out``
     - ``ring_clk``
     - output delay 3.2 ns, minimum 0
     -
   * - scan ports in ``func``
     - the chain's clock
     - 10% of the period each side
     - nothing is strobed in this mode
   * - all ports in ``shift``
     - the chain's clock
     - 4 ns of the 10 ns period each side
     - tester strobes
   * - resets
     - none
     - 600 ps to the first synchronizer stage
     - asynchronous, with no hold check

.. list-table:: Figures of the top's ports
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - mean ``core_clk`` arrival at the top's registers, slow, typical,
       fast
     - 471.4 ps, 362.6 ps, 302.8 ps
     - top sign-off
   * - mean ``ring_clk`` arrival at the top's registers, slow, typical,
       fast
     - 88.1 ps, 65.4 ps, 53.5 ps
     - top sign-off
   * - ``core_clk`` port registers, spread from the mean against 47.1 ps
       (5% of the period)
     - 109 registers, within 14.7 ps at the slow corner and 23.0 ps at
       the fast corner
     - top sign-off
   * - ``ring_clk`` port registers, spread from the mean
     - 41 registers, within 4.4 ps at the slow corner
     - top sign-off

The ``clocks`` check of the top passed.
The lane clocks reach no register of the top's own, so the top's sign-off
gives no mean arrival for them.
Inside the partition the lane inputs count from the mean ``lane_clk``
arrival at its registers, 136.7 ps at the slow corner (partition sign-off).

The chip's clock network must provide the following.

- ``core_clk`` at the north pin, and the mapper's input registers clocked at
  the block's mean ``core_clk`` arrival, which the block's Liberty view
  reports. A mapper clocked earlier or later by *t* loses or gains *t* of
  its 380 ps, and a later clock also takes *t* from its hold margin,
  because the outputs were timed with a minimum output delay of 0.
- Each lane clock routed with its lane's data to the M7 pins, so that the
  data reaches the pins 1.45 ns after the clock edge reaches the
  partition's lane registers. A PHY whose data can arrive earlier must have
  its hold margin checked at the chip, because the block was timed with
  1.45 ns as the minimum.
- ``ring_clk`` routed with the ring bytes in both directions.
- All clocks at 100 MHz in scan shift.

Resets
======

Each reset port is active low and asynchronous.
Inside, each is synchronized by a three-flop synchronizer in its own domain,
and each flop has a synchronous reset or none.
A reset therefore acts only while its clock runs.
All clocks must run during a reset, because the elastic buffer's reset
handshake needs both the core clock and the lane clock.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - reset
     - effect when asserted alone
     - minimum low time
   * - ``lane_rst_nN``
     - Lane *N*'s framer goes out of frame and its elastic buffer is emptied
       through the reset handshake. The partition reports a fault, so
       alignment is dropped in all lanes and ``map_valid`` falls. Alignment
       starts again once lane *N* is in frame. Pointer and monitor state is
       kept. ``lane_dataN`` is ignored while the reset is low and for three
       ``lane_clkN`` cycles after it rises.
     - 32 ``lane_clkN`` cycles
   * - ``core_rst_n``
     - All core-side registers reset. The pointer memories are swept in 128
       cycles and the monitor memories in 256. ``map_valid`` is 0, and no
       lane data is taken until the reset handshake ends. Ring accesses are
       answered busy until the monitor sweep has ended.
     - 64 ``lane_clk`` periods (206 ns, 219 ``core_clk`` cycles)
   * - ``ring_rst_n``
     - The ring node resets and ``ring_out`` carries idle bytes. Bytes on
       ``ring_in`` are taken from the fourth ``ring_clk`` edge after the
       reset rises. An access already handed to the core side completes and
       its answer is dropped, and a new request is answered busy until it has
       finished.
     - 16 ``ring_clk`` cycles

At power-up the three kinds of reset are asserted with all clocks running,
each for at least its minimum, and released in any order.
The order of release is free, because after any set of resets held for their
minimum each elastic buffer is empty with both flags clear.
After ``core_rst_n`` rises, the core logic leaves reset 5 or 6 core cycles
later, the pointer sweep ends 128 cycles after that, and the register ring
executes accesses from 262 core cycles after the rise.
Lane data may arrive before then.
The specification (section Resets) and the interface specification (section
After a reset) give the full behaviour.

Register ring
=============

The ring node takes one byte a ``ring_clk`` cycle from ``ring_in`` and
passes each frame that is not addressed to it with one cycle of delay.
The host keeps one request outstanding on the whole ring and sends no other
frame until its answer has arrived.
It waits at most 256 ``ring_clk`` cycles (1.64 us) for an answer.
Each access is answered within that time, so a missing answer was dropped
by a ring reset and the host may go on.

.. list-table:: Answer times
   :header-rows: 1
   :widths: 50 50

   * - access
     - time
   * - ID read
     - 9 ``ring_clk`` cycles from the last request byte to the response
       header
   * - any access during a core reset or its sweep
     - about 3 ``ring_clk`` cycles to a busy response (header 0xE0)
   * - monitor command behind a full J1 burst
     - about 130 ``core_clk`` cycles
   * - partition register access
     - at most about 1,700 ``core_clk`` cycles

During a core reset the host sees busy responses from the time the node sees
the reset until the monitor sweep ends, 262 core cycles after ``core_rst_n``
rises, and for the two or three ``ring_clk`` cycles in which the node
synchronizes the end.
A busy access has not been executed, so the host repeats it.
Frame formats and the register map are in the interface specification
(sections Register ring and Register map).

Scan
====

The design is full scan with clock gating.
Every clock gate takes ``test_mode`` as its test enable, the units' own gates
and those that synthesis infers from register enables in the partition
alike, so every gate is open in shift and capture.
Each chain lies in one clock domain.
The scan stitch step splits the flops of a domain evenly over that domain's
chains in both levels and stops when a chain would hold more than 400.
Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``.

.. list-table:: Chains (scan shift)
   :header-rows: 1
   :widths: 22 26 26 26

   * - chains
     - domain
     - flops a chain
     - run
   * - 24\ *p*
     - ``lane_clk``\ *p* in ``u_lane``\ *p*
     - 301
     - scan shift
   * - 24\ *p* + 1 to 24\ *p* + 23
     - ``core_clk`` in ``u_lane``\ *p*
     - 279, and 257 on chain 24\ *p* + 23
     - scan shift
   * - 192
     - ``ring_clk``
     - 103
     - scan shift
   * - 193 to 203
     - ``core_clk``, top
     - 297, and 294 on chain 203
     - scan shift

.. list-table:: Scan results
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - flops on the 204 chains
     - 56,935
     - scan shift
   * - shift through every chain at both levels
     - pass, the partition's 24 chains (6,696 flops) on its own database
       and all 204 chains on the top's
     - scan shift
   * - control outputs known within 3,999 core cycles after reset
       (four-state simulation)
     - 9 of the partition, 77 of the top, pass
     - scan shift

.. list-table:: Test controls
   :header-rows: 1
   :widths: 22 14 14 50

   * - state
     - ``scan_en``
     - ``test_mode``
     - what holds
   * - functional
     - 0
     - 0
     - clock gates and memory enables act
   * - shift
     - 1
     - 1
     - all clocks at 100 MHz, clock gates open, memory enables held off
   * - capture
     - 0
     - 1
     - functional data into the flops, clock gates open, memories held off

Only the functional and shift modes have constraints.
Capture is neither timed nor simulated.

Power
=====

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 14 14 16 56

   * - level
     - layer
     - direction
     - straps
   * - ``hpt_top``
     - M7
     - vertical
     - ``VDD`` and ``VSS``, 0.544 um wide, a pair at a pitch of 10.8 um across
       the core, ``VDD`` 1.024 um east of ``VSS``
   * - ``hpt_lane``
     - M6
     - horizontal
     - ``VDD`` and ``VSS``, 0.288 um wide, a pair at a pitch of 5.4 um

The partition's M5 and M6 straps stand every 5.4 um.
The top's M7 straps cross the partitions and join their M6 straps.
The chip feeds the block with horizontal M8 straps over the M7 straps.
The top's IR drop is analysed with feeds only where these cross the M7
straps: ``VDD`` at 5.4 um + *k* × 21.6 um and ``VSS`` at 16.2 um +
*k* × 21.6 um above the core's south edge.
The chip's M8 straps must cross at those heights for the figures below to
hold.

.. list-table:: Static IR drop, share of the 3% per rail
   :header-rows: 1
   :widths: 20 18 18 12 32

   * - level
     - VDD
     - VSS
     - share
     - run
   * - ``hpt_lane``
     - 0.95%
     - 0.37%
     - 1.0%
     - partition sign-off
   * - ``hpt_top``
     - 0.97%
     - 0.92%
     - 2.0%
     - top sign-off
   * - sum
     - 1.92%
     - 1.29%
     - 3%
     - partition sign-off, top sign-off

The partition's worst VDD drop (6.67 mV) is at the clock buffer of its
memory, and its worst VSS drop at the pointer memory itself (partition
sign-off).
The top's worst drops are at the supply connections of two partitions,
6.82 mV on VDD at ``u_lane5`` (227.9 um, 169.1 um) and 6.47 mV on VSS at
``u_lane2`` (137.2 um, 54.6 um), where the analysis draws each partition's
current (top sign-off).
The top's analysis loads each partition with its full workload power at its
M6 to M7 connections, and each memory with the specification's figure.

.. list-table:: Power in the sustained workload (``test=workload``, typical corner)
   :header-rows: 1
   :widths: 40 30 30

   * - scope
     - power
     - run
   * - one ``hpt_lane``, its memory included
     - 16.88 mW (estimate)
     - partition sign-off
   * - whole block, eight partitions included
     - 202.2 mW (estimate)
     - top sign-off

Of the partition's 16.88 mW, sign-off counts 7.05 mW in the memory and
4.77 mW in the clock network.
The top's figure counts each partition with the 16.88 mW of its own run,
and 193.4 mW of the total is in the partitions and the twelve memories.
The memory's power is only what its Liberty model and the specification's
figure give, and the activity comes from a run without cell delays, so
glitch power is left out.
Only the functional mode was analysed.
Power in scan shift was not measured.

Known risks
===========

Alignment advance
-----------------

The alignment advance fans out every core cycle to all eight partitions,
now in two rows around the central channel.
The alignment loop takes six core cycles.
The control and its pipeline registers stand in the central channel.
The advance, the restart and the core reset reach each partition from a
register copy of its own, kept as a separate flop in synthesis.
Both partitions of a column have their pins on the channel, so the copies
for the north and the south row end on the same channel.

.. list-table::
   :header-rows: 1
   :widths: 44 16 22 18

   * - figure
     - limit
     - value
     - run
   * - setup slack of the partition's outputs, the alignment status
       among them, at the slow corner within their output budgets
     - 0
     - +368.1 ps (worst output, ``align_level[1]``)
     - partition sign-off
   * - top setup slack at the slow corner on the alignment paths
     - 0
     - met. Every setup path of the top meets, the worst at +15.5 ps.
     - top sign-off
   * - flat setup slack at the slow corner on the alignment status path
     - 0
     - not reported on its own. Every ``core_clk`` path of the flat run
       meets, the worst at +18.5 ps.
     - own checks

The loop meets setup in ``func`` at each level and in the flat run, so this
risk is closed for the functional mode.

Pointer memory read
-------------------

The pointer memory read feeds each byte's SPE decision within the 941 ps
period.
The read data goes straight into the entry register, and the decision is
registered a cycle later.
Each of the memory's clock pins has a buffer of its own, fed from the input
of the nearest leaf buffer that no clock gate stands in front of, so the
memory is clocked with that leaf's flops.

.. list-table::
   :header-rows: 1
   :widths: 44 16 22 18

   * - figure
     - limit
     - value
     - run
   * - memory clock-to-output with the 10% derate
     -
     - 240 ps (estimate, typical-only model)
     - specification
   * - setup slack at the slow corner from the memory's read data to the
       entry register
     - 0
     - +577.6 ps (estimate, ``read_entry_q[45]``)
     - partition sign-off
   * - worst ``core_clk`` setup slack at the slow corner
     - 0
     - +1.3 ps, ``core_rst_n`` into a clock gate's enable; +17.4 ps on the
       worst path from a register
     - partition sign-off
   * - minimum period at the memory's read clock, slow corner
     - 0
     - +784 ps
     - partition sign-off

The read paths meet timing on the typical-only model.
They rest on an estimate until a memory model with a slow corner is used.

Interface strip
---------------

All wide interfaces are on the south edge, and the mapper takes its bytes in
reversed order.
Every partition pin is on the partition's south edge, facing the central
channel, so the lane inputs, the partition outputs and the elastic buffers'
crossings of all eight partitions meet along that channel.
The lane pins are on M7 and their wires climb over the south row.
The mapper pins are under the bank region on M5, with their pin registers
beside them, and every lane has the same seven-cycle path from deskew to
mapper pin (specification, section Pipeline and latency).

.. list-table::
   :header-rows: 1
   :widths: 44 16 22 18

   * - figure
     - limit
     - value
     - run
   * - all 16 Gray buses, launch flop to first synchronizer flop
     - 600 ps
     - 80.0 to 115.7 ps
     - own checks
   * - spread between the bits of a Gray bus
     - 150 ps
     - at most 35.7 ps
     - own checks
   * - a partition's own Gray buses and other bounded paths, slack to the
       600 ps bound at the slow corner
     - 0
     - at least +283.6 ps
     - partition sign-off
   * - core cycles from deskew output to mapper pin in each lane
     - 10, equal in all lanes
     - 7 in every lane
     - own checks
   * - mapper outputs, setup slack at the slow corner
     - 0
     - +286.1 ps (``map_valid``)
     - earlier top sign-off
   * - lane inputs, hold slack in shift
     - 0
     - met at every corner. The block's worst hold in either mode, +8.5 ps
       at the fast corner, is inside the path monitor
     - top sign-off
   * - routing violations of the top
     - 0
     - 0 (the ``routing`` check passed)
     - top sign-off

Inside the partition the lane inputs meet setup at the slow corner with
1,408.9 ps to spare (``lane_data[12]``, partition sign-off).

Open items
==========

The release run, ``make signoff`` from a clean checkout of commit c085eb6,
gave SIGNOFF PASS at both levels and passed every own check.
The partition's figures equal those of its earlier sign-off run on the flow
of commit b418158.
Two of its margins are small: setup is met by 1.3 ps on the core reset into
a clock gate's enable, and hold by 10.0 ps at the fast corner (partition
sign-off).

The top's whole sign-off run on that partition, on the build of commit
13a5c3f, gave SIGNOFF PASS with 29 checks passed.
Its worst slew, 317.1 ps at the slow corner on ``_23404_/A1``, is 2.9 ps
under the limit, and the BUFx5 that drives that net is not on the ECO
stage's buffer ladder (top sign-off).
The release run reproduced this build and these figures.

The partition has 28,242 cells synthesized (25,263 without buffers and
ties) and 33,944 at the end, and the top's own logic 16,516 and 20,990
(release run).
The block is therefore about 293,000 instances and 20 SRAMs as placed.
This is the specification's size since release 1.0.1, which replaced the
estimate of about 24,000 a partition and 11,000 of the top's own with the
measured size (plan, section Size).
The per-channel registers of the overhead holding and B3 units, with their
update and read-out logic, are 81% of the partition's generic gates.
