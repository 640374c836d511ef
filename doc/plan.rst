=======================================================
Receive high-order pointer processor: specification
=======================================================

Design
======

The block terminates the high-order path of one channelized STS-768 line.
It takes the line from the client PHY as eight 16-bit lanes at 311.04 MHz and
hands it to the OTN mapper as a 64-bit byte-interleaved bus on the 1.0625 GHz
core clock.
Every byte leaves with an SPE mark, a J1 mark and a path AIS mark.
The block interprets the H1, H2 and H3 pointer bytes of all 768 STS-1
channels and monitors their J1, B3, C2 and G1 path overhead.
Transport overhead is checked by a neighbor that taps the output, so it is
passed through without marks.

The design has two levels.
The lane partition ``hpt_lane`` is hardened once and placed eight times as
``u_lane0`` to ``u_lane7`` inside the top ``hpt_top``.
Partition *p* takes lane *p* and drives byte *p* of the mapper bus.
The top's own logic is the register ring node, the register fabric, the lane
alignment control, the path monitor with its twelve SRAMs, the output stage,
and the reset and test control.
Ports, registers and memory formats are given in the interface specification.

Line format and channel mapping
===============================

The frame is the STS-768 frame of Telcordia GR-253-CORE (frame structure),
which is the STM-256 frame of ITU-T G.707, with 9 rows of 69,120 bytes in
125 us.
In a row, line column *c* (0 to 69,119) belongs to STS-1 channel
*s* = *c* mod 768 and to STS-1 column *c* div 768 (0 to 89).
STS-1 columns 0 to 2 are transport overhead.
Row 0 carries A1 (0xF6) in column 0, A2 (0x28) in column 1 and J0/Z0 in
column 2.
Row 3 carries H1, H2 and H3 in columns 0, 1 and 2.
Columns 3 to 89 are payload.

.. list-table:: Striping over the lanes
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - rule
   * - bytes of lane *p*
     - line bytes 16\ *k* + 2\ *p* and 16\ *k* + 2\ *p* + 1 of a row
   * - bytes of one word
     - ``lane_data[15:8]`` is the earlier byte (2\ *p*), ``lane_data[7:0]``
       the later, once the lane is word aligned
   * - bit order
     - serial, most significant bit first, so bit 15 of a word is the earliest
   * - lane byte index *j*
     - 0 to 8,639 within a row (4,320 words a row, 38,880 words a frame)
   * - STS-1 column of byte *j*
     - *j* div 96
   * - local channel *l* of byte *j*
     - *j* mod 96
   * - global channel *s*
     - 16 (*l* div 2) + 2\ *p* + (*l* mod 2)
   * - lane and local channel of channel *s*
     - lane (*s* mod 16) div 2, local channel 2 (*s* div 16) + (*s* mod 2)
   * - frame reference
     - the lane's first A2 byte, row 0 and *j* = 96 (STS-1 column 1, local
       channel 0), which is byte [15:8] of the word after the lane's 48th A1 word

The column and local channel of a byte index are the same in every lane, so
the eight bytes that leave the partitions on one advance belong to the same
STS-1 column and to the same local channel in every lane.
Before word alignment the lane words may have any of 16 bit offsets.

The line is scrambled with the frame-synchronous sequence of ITU-T G.707
(scrambling), polynomial x\ :sup:`7` + x\ :sup:`6` + 1.
The sequence starts from state 1111111 at the first bit of row 0, line column
2,304 (STS-1 column 3), and every later byte of the frame is scrambled.
Row 0 columns below 2,304 (A1, A2, J0/Z0) are not scrambled.
Line byte *n* = 69,120 row + *c* − 2,304 uses sequence bits 8\ *n* to
8\ *n* + 7 modulo 127, most significant first.
The sequence begins FE 04 18 51 E4 59 D4 FA 1C 49 B5 BD 8D 2E E6 55.
A lane sees only its own byte positions, so each partition has a static
``lane_id`` input.

Partition units
===============

The partition's units are listed in data order.
Each is one module.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - clock
     - function
   * - framer
     - lane
     - Searches the 16 bit offsets for the framing pattern, keeps the
       in-frame state and marks the frame reference. A preset from a register
       makes it take frame at the next pattern match without confirmation,
       so that a test can start from loaded framing state.
   * - elastic buffer
     - lane to core
     - 8 words of 17 bits (16 data bits and the frame mark), with 4-bit Gray
       write and read pointers and overflow and underflow flags.
   * - deskew
     - core
     - Byte FIFO of ``DESKEW_DEPTH`` bytes. While aligning it discards whole
       words until the word with the frame reference arrives and holds that
       word at its head. It takes a word from the elastic buffer only when it
       has room for both bytes, reports its level and held state, and gives
       one byte on each advance.
   * - descrambler
     - core
     - Keeps the frame position (row, column, channel) from the frame
       reference, removes the scrambling at this lane's byte positions and
       checks that every later frame mark arrives at its expected position.
   * - pointer
     - core
     - Interprets the pointer of each of the 96 channels. Its state is kept
       in a two-port 128x64 SRAM that is read for every byte and written back
       at H1 and H2.
   * - SPE marker
     - core
     - Gives the SPE, J1, path overhead row and path AIS marks of each byte
       from its channel's pointer state, with both justification
       opportunities.
   * - B3
     - core
     - Keeps a running and a latched BIP-8 in flops for each channel and
       compares the latched value with the next B3 byte.
   * - overhead holding
     - core
     - Holds the latest J1, B3 result, C2, G1 and pointer event of each
       channel with a pending flag and offers them to the top one at a time
       through an offer register.
   * - registers
     - core
     - Partition registers, the framer preset, indirect access to the pointer
       SRAM in cycles that carry no byte, and the fill command.
   * - output
     - core
     - Registers the byte and its marks on ``out_*``.

Framer
------

The framing pattern is the lane's last A1 word (0xF6F6) followed by its first
A2 word (0x2828) at the same bit offset.
All 16 offsets are searched at once, and the lowest offset is taken when more
than one matches.
A first match starts a confirmation, and the framer goes in frame when the
pattern is found again at the same offset and position one frame (38,880
words) later.
When it is not found there, the search starts again.
In frame, the pattern is checked only at its expected position, and four
consecutive frames in which it is missing or errored there take the lane out
of frame, following Telcordia GR-253-CORE (frame alignment).
Only an in-frame lane writes words into the elastic buffer, and it sets the
frame mark on the word that carries the frame reference.

A preset makes the framer take the next match in any state, in frame
included, and go in frame at once without confirmation.
The preset crosses from the core clock by a four-phase request and
acknowledge, so that a core reset never delivers a false preset.
A lane reset clears a preset that has not been used yet.

Elastic buffer
--------------

The buffer is written on the lane clock and read on the core clock.
The write pointer crosses to the core side and the read pointer to the lane
side, each as a 4-bit Gray bus into a two-flop synchronizer.
These are the partition's two Gray buses.
The stored words are read on the core side without a synchronizer, because a
word is read only after the write pointer that covers it has crossed.

The pointers are outside both domain resets and are cleared only by the
handshake, which the core side leads.
A core reset, a lane reset synchronized to the core clock, or a restart of
alignment starts it, and it runs in five steps.

#. The core side stops reading, ignores the write-pointer bus and waits until
   the lane side's acknowledge is low.
#. The core side raises the hold request.
#. While the synchronized request is high, the lane side stops writing, sets
   its write pointer to 0, clears its overflow flag and ignores the
   read-pointer bus. Its acknowledge is a registered copy of the
   synchronized request.
#. On the acknowledge, the core side holds its read pointer at 0 for at least
   four cycles, and until both the core reset and the lane reset have been
   released.
#. The core side drops the request and starts reading again, with both flags
   clear.

While the core reset is asserted the handshake is held at its request, so
the lane side stops writing for the whole reset and the pointers are cleared
as the reset ends.
A lane reset alone or a restart starts the handshake from its first step.
The handshake needs the lane clock to run.
Started by a core reset or a restart it takes at most 14 core cycles and 9
lane cycles (about 42 ns).
Started by a lane reset it takes at most 17 core cycles and 13 lane cycles
(about 58 ns), counting the lane reset synchronizer.
Both fit well inside the minimum reset lengths.

Overflow is a write into a full buffer, whose word is dropped, or a
write-side fill above 8.
Underflow is a read-side fill above 8, which means that the pointers disagree.
A flag stays set until the next handshake, and the partition reports a fault
when it rises.
The fault restarts alignment, and the restart's handshake empties the buffer,
sets both pointers to 0 and clears both flags.
Every overflow or underflow therefore gives its own fault and realignment, and
a buffer whose pointers disagree recovers without a reset.

Deskew and descrambler
----------------------

``DESKEW_DEPTH`` is 32 bytes.
It is the parameter that sizes the partition, and 16 to 64 bytes are
accepted.
While searching, the deskew discards whole words until a word with the frame
mark arrives, and writes that word into its first slot.
From then on ``align_held`` is 1, and it stays 1 after the first advance until
the next restart, so that it reads as "this lane is aligned".
The deskew asks the elastic buffer for a word only when it has room for that
word and for one already on its way.
An advance that finds the deskew empty or still searching counts as an
underflow.
A restart empties the deskew and starts the elastic buffer's handshake in the
same cycle.
No word is read from the elastic buffer in that cycle or while the handshake
runs, so the search starts on words written after it, about 35 core cycles
after the restart.

The descrambler stage registers each byte with its row, STS-1 column and local
channel, counted from the frame reference at row 0, column 1, channel 0.
It checks that the frame mark comes on every reference position and on no
other byte.
A fault of the partition stops its byte stream at once, and the stream starts
again only at the frame reference that follows the next restart.
The descrambler pulses a restart to the core path on every restart of
alignment and when a fault stops its stream.

Pointer SRAM access
-------------------

The pointer SRAM's model is typical only, with 218 ps clock-to-output, which
is 240 ps with the 10% derate of sign-off.
The descrambler's channel drives the SRAM read address directly, and the byte
is registered beside the SRAM's own address register.
The read data goes straight into the entry register, and the SPE decision is
registered in the next cycle.
The entry is written back at H1 and H2 only, two cycles after its entry
register and four cycles after its byte left the descrambler.
A channel's entry is read again at the earliest 96 bytes after its
write-back, so the byte pipeline never reads an entry with a write pending.

The read port serves the byte pipeline first.
The write port serves the write-back first, then the sweep, then register
writes.
A register read or write of an entry needs a cycle that carries no byte, and
it waits while the addressed channel has an H1 or H2 byte anywhere from the
address stage to the write-back.

After a core reset the sweep writes the idle entry into all 128 entries, one a
cycle from the first cycle after the reset, and steps aside only for a
write-back.
The first byte after a core reset reaches the SRAM at least ten cycles after
the sweep has started, and the channel advances by at most one a cycle, so
every byte reads an entry that has been swept.

Pointer interpretation
======================

The interpreter follows ITU-T G.783, Annex C.
It runs once a frame for each channel, on the H1 and H2 bytes of row 3.
Payload positions are numbered from row 3, column 3 (position 0) along the
payload columns 3 to 89, 87 a row, through rows 3 to 8 and then 0 to 2:
position = 87 ((row − 3) mod 9) + column − 3, from 0 to 782.

The pointer word is *w* = {H1, H2}.
Its NDF is *w*\ [15:12], the SS bits *w*\ [11:10] are ignored, and the value is
*w*\ [9:0].
The I bits are value bits 9, 7, 5, 3 and 1, and the D bits are value bits 8,
6, 4, 2 and 0.
An NDF field matches a pattern when at least three of its four bits match.
The word is classified by the first rule that applies:

#. AIS_ind when *w* is 0xFFFF.
#. With NDF matching 1001 (enabled): NDF_enable when the value is at most
   782, otherwise inv_point.
#. With NDF matching 0110 (normal):

   a. norm_point when the state is NORM and the value equals the active
      pointer.
   b. In state NORM, inc_ind when at least three of the five I bits differ
      from the active pointer's and fewer than three D bits do, and dec_ind
      when at least three D bits differ and fewer than three I bits do.
   c. Otherwise new_point when the value is at most 782, and inv_point when
      it is larger.

#. Otherwise inv_point.

Each channel is in state NORM, AIS or LOP and keeps the active pointer, a
candidate value with its count, an invalid count, a consecutive NDF count and
an AIS count, and the total NDF, increment and decrement counts.
The events act as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - action
   * - AIS_ind
     - The AIS count is incremented, saturating at 3. At 3 the state becomes
       AIS, from NORM or LOP. The invalid count, the candidate and the
       candidate count are left as they are.
   * - NDF_enable
     - In NORM or AIS, the pointer takes the value, the state becomes NORM,
       the total NDF count is incremented, and the invalid count, the
       candidate and the candidate count are cleared. The consecutive NDF
       count is incremented, saturating at 8. The eighth in a row still loads
       the pointer and counts in the total, but the state becomes LOP. In LOP
       the event is treated as inv_point, which also clears the consecutive
       NDF count.
   * - norm_point
     - Clears the invalid count and the candidate count.
   * - inc_ind
     - The pointer is incremented (782 wraps to 0), the frame's justification
       is set to increment and the increment count is incremented. The
       invalid count, the candidate and the candidate count are cleared.
   * - dec_ind
     - The pointer is decremented (0 wraps to 782), the frame's justification
       is set to decrement and the decrement count is incremented. The
       invalid count, the candidate and the candidate count are cleared.
   * - new_point
     - When the candidate count is above 0 and the value equals the
       candidate, the candidate count is incremented, otherwise the candidate
       takes the value with a count of 1. When the count reaches 3, the
       pointer takes the value, the state becomes NORM from any state, and
       the candidate count and the invalid count are cleared, while the
       candidate keeps its value. Otherwise the event also counts as invalid
       and increments the invalid count.
   * - inv_point
     - Increments the invalid count and clears the candidate count.

Every event other than AIS_ind clears the AIS count, and every event other
than NDF_enable clears the consecutive NDF count.
When the invalid count reaches 8 the state becomes LOP and the candidate
count, invalid count, consecutive NDF count and AIS count are cleared.
The candidate keeps its value.
In AIS and LOP a normal-NDF value equal to the stored pointer is a new_point,
not a norm_point.
The total NDF count saturates at 15 and the increment and decrement counts at
255.
A state field of 3, which only a register write can make, acts as LOP.

A justification takes effect in the frame in which it is found.
After an increment the byte right after H3 (row 3, column 3) is a stuff byte.
After a decrement the H3 byte (row 3, column 2) carries SPE data.
The new pointer and state are used for every byte from the H3 byte of that
frame onwards, and the earlier bytes of the frame use the previous ones.
The justification of a frame is set at H2 and cleared at the next H1.
When an increment takes the pointer from 782 to 0, position 0 of that frame
is the stuff byte, so the first J1 at the new pointer comes in the next
frame.

Marks and path overhead
=======================

For a byte of a channel in state NORM with pointer *P* and justification *J*:

- ``spe`` is 1 on payload columns 3 to 89, except row 3 column 3 when *J* is
  an increment, and it is 1 on the H3 byte when *J* is a decrement. It is 0
  on every other transport overhead byte.
- ``j1`` is 1 when ``spe`` is 1 and the position equals *P*.
- The byte is on path overhead row *k* (0 to 8) when ``spe`` is 1 and
  (position − *P*) mod 783 equals 87\ *k*.
- After a decrement the H3 byte carries SPE data and is the byte before
  position 0 (position 782), so it is J1 when the old pointer was 0 and the
  path overhead byte of row 9 − *k* when it was 87\ *k*. Its marks and its
  J1, B3, C2 or G1 event follow as for any other byte.
- ``ais`` is 0.

For a channel in AIS or LOP, ``spe`` and ``j1`` are 0, and ``ais`` is 1 on
payload columns 3 to 89 and 0 on transport overhead.

The path overhead rows used are 0 (J1), 1 (B3), 2 (C2) and 3 (G1).
B3 is the BIP-8 of ITU-T G.707 (path overhead) over every descrambled SPE
byte from one J1 to the byte before the next J1.
At J1 the running parity is latched and restarted with the J1 byte.
At B3 the byte is compared with the latched parity, and the error count is
the number of differing bits (0 to 8).
A latched parity is valid only when it covers a complete SPE, from one J1 to
the next, that began after alignment was last gained, during which the
channel stayed in NORM and its pointer moved only by justification.
A B3 result is sent only when the parity is valid.
A restart of alignment clears the valid state of every channel.
A byte of the channel in a state other than NORM clears it for that channel,
and so does the channel's H2 byte when its pointer word is an NDF_enable or
the third equal new_point, which move the pointer in NORM.
The new pointer applies from H3, so that H2 byte comes after every byte of
the old SPE.
An increment or a decrement keeps the SPE whole and leaves the valid state
as it is.
After a clear the channel's first J1 starts an SPE, and its B3 results are
sent again from the second J1 on.

Each channel's J1, B3 result, C2 and G1 and its pointer events go to the path
monitor as events.
A pointer event is sent when the state changes or when a justification or
NDF_enable happens.
Each event type has one holding register with a pending flag per channel.
Pending events are offered in channel order, round robin over channels and in
type order within a channel, one at a time.
The scan stays on a channel until all its pending types have gone out.
An offered value moves into the offer register and clears its pending flag,
so the offer register is one more place for a value.
A new value into a register that is still pending replaces it and counts one
overrun.
An event takes three to four cycles to reach the offer register.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - clock
     - function
   * - ring node
     - ring
     - Node of the 8-bit daisy-chained register ring. Frames pass with one
       cycle of delay, and a request whose hop count is zero on arrival is
       executed. Requests cross to the core clock by a request and
       acknowledge handshake.
   * - register fabric
     - core
     - Executes one request at a time on the top registers, the monitor or a
       partition (``reg_*``).
   * - alignment control
     - core
     - Collects each partition's level and held state, issues the common
       advance, declares alignment, raises the skew alarm and restarts
       alignment.
   * - path monitor
     - core
     - Three banks of 256 channels (bank = channel mod 3, entry = channel
       div 3). A bank has an expected trace (256x128), a received trace
       (256x128), path state (256x32) and counters (256x64). An arbiter takes
       events from the eight partitions, and each bank completes one event
       every two cycles (read, then write).
   * - output stage
     - core
     - A register stage at the south of the bank region and the mapper pin
       registers beside the mapper pins.
   * - reset and test
     - each
     - Reset synchronizers, the core reset fan-out and test-mode control.

The monitor keeps a 16-byte received window per channel, shifted by each J1
byte.
It checks the CRC-7 of a 16-byte trace (ITU-T G.707, Annex B), accepts a trace
that has repeated three times and compares it with the expected trace
(TIM-P).
C2 is accepted after five equal frames (PLM-P, UNEQ-P).
G1 gives the REI-P count and, after five equal frames, RDI-P.
B3 errors, REI-P and justifications are counted.
AIS-P and LOP-P follow the partitions' pointer events.
The entry formats and the event processing are given in the interface
specification.

Alignment
=========

Alignment is declared when every lane holds its frame reference at the head
of its deskew.
The control then advances all eight partitions together.
An advance is issued in a cycle only when the level of every lane exceeds the
number of advances still in the loop (the one being issued and the four
before it), so that every lane has a byte at its head when the advance
arrives.
Each advance moves one byte of the same index *j* out of every lane, and that
byte leaves as one mapper word.

Alignment is lost, and started again in every lane, when any partition
reports a fault (an elastic-buffer overflow or underflow, a lane out of frame,
a lane reset, or a frame mark away from its expected position).
A fault restarts alignment while searching as well as when aligned.
While searching, the control also restarts alignment and raises the skew
alarm when the first lane has held its reference for 61 core cycles and not
every lane holds its own.
The limit is (``DESKEW_DEPTH`` + 4) × 1.708 cycles, rounded down (35.7 lane
bytes), which is the time in which the first lane held receives the room of
its deskew and elastic buffer less 12 bytes.
Those 12 bytes are kept for the reference word, the loop, the synchronizer
phase and the restart, so the alarm always comes before a buffer overflows.

Skew is counted in lane bytes (1.6075 ns) between the ``lane_clk`` edges at
which the lanes' reference bytes are complete on ``lane_data``.
A skew of up to 33 bytes aligns without an alarm, and a skew of 39 bytes or
more always restarts alignment with the skew alarm, without an overflow or
underflow.
Between them either outcome is allowed, depending on the lanes' bit offsets
and the phases of the clocks.
The band lies around the limit of 35.7 bytes because the control sees each
reference later than the ports do, by an amount that differs between lanes.
The framer gives a lane at bit offset 0 its reference word one ``lane_clk``
cycle (2 bytes) later than a lane at any other offset, and the elastic
buffer's crossing adds up to one core cycle of synchronizer phase.

A restart makes every partition drop its held reference, empty its deskew and
elastic buffer and search for the next reference, so the lanes align on the
next frame.
The handshake delays the search by the same time in every lane, give or take
a few cycles of synchronizer phase.
The skew limit counts from the first lane held, so it is not changed by it.
The control ignores its inputs for the 5 cycles after a restart, while the
restart passes through the partitions and their status comes back.
Pointer and monitor state is kept.
A partition that reports a fault stops its own byte stream at once, so
``map_valid`` is 0 from the sixth ``core_clk`` edge after the edge at which
that partition's ``align_fault`` rises.
It stays 0 until alignment is declared again and the first advance reaches
the pins.
The other partitions still deliver the bytes of advances already in the loop,
up to the twelfth edge, but those bytes never form a valid mapper word.

Pipeline and latency
====================

The latency from the deskew output to the mapper pin is counted in core
cycles from the advance that pops a byte.

================================  ======
stage                             cycles
================================  ======
descrambler                       1
SRAM address                      1
SRAM read (entry register)        1
decision                          1
partition output (``out_*``)      1
top output stage                  1
mapper pin register               1
total                             7
================================  ======

The total of 7 is within the allowed 10 and is the same in every lane,
because every lane is the same partition and the top gives each the same
depth.
The equal depth is required because the mapper aligns a word's eight bytes on
arrival.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 28 12

   * - clock
     - period
     - enters
     - contents
     - setup uncertainty
   * - ``core_clk``
     - 0.941 ns
     - north edge, over the gap between partition columns 1 and 2
     - core side of every partition and every top unit except the ring node
     - 30 ps
   * - ``lane_clk0`` to ``lane_clk7``
     - 3.215 ns
     - south edge, at the center of its lane
     - framer and elastic-buffer write side of its partition
     - 100 ps
   * - ``ring_clk``
     - 6.4 ns
     - north edge, with the ring
     - ring node
     - 200 ps

Hold uncertainty is 10 ps on every clock.
All ten clocks are asynchronous to each other.
The eight lane clocks carry one line and share its frequency, within 20 ppm
of 311.04 MHz.
The partition's clock ports are ``core_clk`` and ``lane_clk``.

There are two modes, ``func`` and ``shift``.
In ``shift`` every clock runs at 100 MHz and ``scan_en`` and ``test_mode``
are 1.
Every scan chain has at most 400 flops, belongs to one clock domain, and does
not end on the first stage of a synchronizer.
The design is full scan with clock gating.
The clock gates are ICG cells whose test enable is ``test_mode``, and the
SRAM enables are held off while ``test_mode`` is 1.
Each mode has its own constraints, with the clocks named after their ports.

Besides the units' own gates, synthesis of the partition infers a clock gate
for every register enable that holds at least four flops without a
synchronous reset.
A flop with a synchronous reset keeps its enable as logic, because behind an
inferred gate its reset would act only while the gate is open.
The synthesis step connects the test enable of every inferred gate to
``test_mode``, since the inferring pass leaves it tied low or open.
Where an inferred gate stands behind a unit's own gate, the floorplan step
merges the two into one gate on the ungated clock, enabled by the AND of both
enables and with the same test enable *t*, because
clk & (*e1* | *t*) & (*e2* | *t*) = clk & (*e1* & *e2* | *t*).
Each gated register then has one gate in front of it.
The partition has 701 inferred gates, of which 672 are merged, and 7 unit
gates are left without load and removed (runs/, record *Partition shape for
two rows*).
The top infers no gates.

Resets
======

Every flop has a synchronous reset or none, because the kit's scan flops have
no asynchronous reset.
The clock-gate wrapper opens its gate while its reset is active, so that a
register behind a closed gate still takes its reset value.
Each reset port is active low and asynchronous and is synchronized by a
three-flop synchronizer in its own domain.
The top synchronizes ``core_rst_n`` once and sends it through two register
stages to every partition and to its own units, so all of them leave reset in
the same cycle.
Each partition synchronizes its own ``lane_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - reset
     - effect when asserted alone
     - minimum low time
   * - lane *N*
     - The framer of partition *N* goes out of frame, and its elastic buffer
       is emptied on both sides through the reset handshake. The partition
       reports a fault, so the alignment control drops alignment for all
       lanes and ``map_valid`` stops. Alignment starts again when lane *N* is
       in frame again. Pointer and monitor state is kept.
     - 32 ``lane_clk`` cycles
   * - core
     - Every core-side register resets. Sweeps then write the idle state
       into every entry of the pointer SRAMs, in 128 cycles, and of the
       monitor SRAMs, in 256 cycles. Every register access is answered busy
       until the monitor sweep ends. The lane sides see the core reset
       through the handshake and hold their buffers empty, and no lane data
       is taken until the handshake ends.
     - 64 ``lane_clk`` periods (206 ns, 219 ``core_clk`` cycles)
   * - ring
     - The ring node resets and ``ring_out`` carries idle bytes. An access
       already handed to the core side completes, and its answer is dropped.
       A request that arrives before it has completed is answered busy.
     - 16 ``ring_clk`` cycles

The minimum lengths are long enough for every synchronizer, pipeline and
handshake that the reset must clear, with every clock running.
A lane reset of 32 lane cycles covers its three-flop synchronizer and both
crossings of the elastic-buffer handshake.
A core reset of 64 lane periods lets every lane side complete its handshake,
even on a lane whose clock edge has just missed the core reset.
A ring reset of 16 ring cycles covers the synchronizer and the four-byte
frame that may be passing through the node, and it makes sure that a request
raised just before the reset is seen by the core side.

After a core reset, the partitions and the top's units leave reset 5 or 6
core cycles after ``core_rst_n`` rises, depending on the synchronizer phase.
The pointer sweep ends 128 cycles later.
The monitor sweep writes entry *k* of every monitor SRAM in its *k*\ th cycle
and ends after 256 cycles, and the register fabric takes accesses from the
next cycle, 262 core cycles after ``core_rst_n`` rises.
Lane data may be taken before that, because the pointer sweep stays ahead of
the bytes, and the path monitor takes no event until its sweep has ended.

Resets asserted together act as the union of their single effects.
After any set of resets, each held for at least its minimum, every elastic
buffer is empty with both flags clear, and the order in which the resets are
released is free.

Floorplan
=========

Utilization is standard-cell and macro area over core area.
In the partition it counts the partition's own cells and SRAM.
At the top it counts every standard cell and macro of both levels, so that the
top's figure is the density of the whole block.
The targets are 54% in the partition and 52% at the top, with the top about
2:1 and its wide side south.
Plain channels are at most 12 um wide.

The eight partitions stand in two rows of four, and the monitor's memories in
a bank region east of them.
Every partition pin is on one edge, which faces a central channel between the
rows, so the two partitions of a column face each other across it.
The partition's width is set by its vertical routing and its height by its
contents at 54%.
The top's height is then two partitions and the channel, and its width
follows from 52% of both levels.

In the table, *Wd* and *Hd* are the partition's die width and height, *c*
the height of the central channel and *B* the width of the bank region,
counted from the east edge of the partitions.

.. list-table:: Sizing arithmetic
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - derivation
   * - partition contents
     - about 4,800 um\ :sup:`2` of cells and SRAM with the inferred clock
       gates, about 5,800 um\ :sup:`2` without them
   * - central channel
     - *c* = 41 rows, 11.07 um, for about 350 wires (see Regions)
   * - bank region
     - a gap of 2.16 um, three memory columns of 16.72 um, the path-state
       column of 8.36 um, 1.08 um between the two columns that stand back to
       back, and two logic columns of at least 10.8 um, so *B* is at least
       83.4 um
   * - 2:1 outline
     - 4 *Wd* + 3 × 2.16 + *B* = 2 (2 *Hd* + *c*), so
       *Hd* = *Wd* + (*B* − 15.66) / 4, from *Wd* + 17 um to *Wd* + 19 um
       for *B* from 84 um to 93 um
   * - partition core at 54%
     - about 8,900 um\ :sup:`2`, so about 86 um by 103 um with *Hd* near
       *Wd* + 17 um (about 95 um by 113 um without the inferred gates)
   * - top core height
     - 2 *Hd* + *c*
   * - top core width
     - the top's own cells and memories and eight partitions as placed, at
       52% over the core height, or the partitions with the narrowest bank
       region if that is wider, rounded up to 0.432 um

Outline as built
----------------

The partition is built 86.4 um wide.
Its wiring runs vertically wherever the per-channel registers of the B3 and
overhead holding units spread up the core, because each bit position of those
registers is one net family over all 96 channels (the read-out multiplexer and
the broadcast write data), and M3 and M5 are its only vertical layers.
Those registers are therefore held in bands (see Regions), and the inferred
clock gates take out the enable multiplexer of each gated flop (see Clocks and
modes).
Only both together bring the demand down far enough.
At 86.4 um by 101.79 um the global route then has no overflow, with M3 at 52%
and M5 at 26%, while the same partition without the bands left 71,541
overflows (runs/, record *Partition shape for two rows*).
The global route holds back 25%, 35% and 15% of the M2, M3 and M4 tracks,
which the detailed router loses to pin access and cut spacing.

The first full pass used one row of partitions, 1,289 um by 106 um (12.2:1)
at 42% of both levels, because the partition, with pins on two edges and its
per-channel registers spread over its height, routed only at 129.6 um by
82.9 um (runs/, record *Partition routing*).
That row missed the 2:1 outline and the 52% utilization, and its clock trunk
reached the far partitions only along the row (review row U1).

.. list-table:: Outline as built
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - partition core
     - 86.40 um by 103.14 um (382 rows), from 4,805 um\ :sup:`2` at 54%
       (partition floorplan run of commit e7527e0)
   * - partition die
     - 88.56 um by 105.30 um with 1.08 um margins, 9,325 um\ :sup:`2`
   * - partition columns
     - 4 on a pitch of 90.72 um, with gaps of 2.16 um
   * - central channel
     - 11.07 um
   * - bank region
     - 93.3 um, with logic columns of 13.95 um
   * - top core
     - 454.032 um by 221.670 um, 2.05:1, at 52.0% of both levels: 14,064
       um\ :sup:`2` of the top's own and 8 × 4,778 um\ :sup:`2` of placed
       partitions (top floorplan run of commit 92daeed)
   * - top die
     - 458.35 um by 225.99 um with 2.16 um margins, 103,583 um\ :sup:`2`

Regions
-------

- The partitions stand in two rows of four, the south row against the south
  edge of the core and the north row against the north edge. Column *j* (0
  to 3, west to east) holds partition 2\ *j* in the south row, mirrored (MX)
  so that its pins face north, and partition 2\ *j* + 1 in the north row
  (R0), pins south. The gaps between the columns are plain channels, and a
  placement blockage beside each partition keeps cells out of them.
- The central channel between the rows holds the ``core_clk`` trunk root and
  column buffers, the alignment control with its pipeline registers, and the
  register bus flops, which are held around the gap between columns 1 and 2
  during global placement (review row U3). It carries about 350 wires on M2,
  M4 and M6: the event buses (20 a partition), the alignment status and
  advance (11 a partition) and the register traffic (97: the shared address,
  write data and write strobe, and valid, ready and read data for each
  partition). The north channel of the first floorplan carried the same
  wires in 10.8 um.
- The bank region holds the monitor's memories in columns centred on the
  core's height, as listed below. Their pins face across the two logic
  columns: bank 0 and bank 1 across the west one, bank 2 and the path states
  across the east one. The logic columns take the region's spare width. The
  ring node stands at the north-east under the ring pins, and the output
  stage at the south of the bank region over the mapper pins.
- Each partition keeps its lane domain and elastic buffer compact at its
  west end, around its lane clock pin. Its SRAM stands at mid height against
  the east edge, with the pins facing the pointer logic.
- Every macro has its pins on its west edge on M4 and stands in the
  orientation that turns them toward its logic.

.. list-table:: Bank region, west to east
   :header-rows: 1
   :widths: 24 46 16 14

   * - column
     - contents, north to south
     - orientation
     - width
   * - bank 0
     - two trace memories over the counters, 210 um
     - MY, pins east
     - 16.72 um
   * - logic
     - bank 0 and bank 1
     -
     - 13.95 um
   * - bank 1
     - two trace memories over the counters
     - R0, pins west
     - 16.72 um
   * - space
     -
     -
     - 1.08 um
   * - bank 2
     - two trace memories over the counters
     - MY, pins east
     - 16.72 um
   * - logic
     - bank 2 and the path states
     -
     - 13.95 um
   * - path state
     - the three path-state memories at the north, 126 um
     - R0, pins west
     - 8.36 um

In the partition, the per-channel registers of the B3 and overhead holding
units, 56 flops a channel, are held during global placement in four bands of
24 channels, from the north-west corner of the core and 1.08 um in from its
edges.
In a band each channel is a column, on a pitch of 2.592 um, and each bit is a
row, in the order of the table below with bit 0 first, and the bands are 16
rows apart.
The bit-wise buses then run along the rows on the horizontal layers.
The flops are released for legalization after global placement.

.. list-table:: Rows of a band, north to south
   :header-rows: 1
   :widths: 24 58 18

   * - unit
     - registers
     - rows
   * - B3
     - ``started_q``, ``complete_q``, ``running_q[7:0]``, ``latched_q[7:0]``
     - 18
   * - overhead holding
     - ``pending_q[4:0]``, ``j1_q[7:0]``, ``b3_q[3:0]``, ``c2_q[7:0]``,
       ``g1_q[7:0]``, ``pointer_q[4:0]``
     - 38

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins, west to east
   * - south
     - Lane groups 0 to 7 on M7, lane 2\ *j* under the west half of column
       *j* and lane 2\ *j* + 1 under its east half. A group is
       ``lane_dataN[15:8]``, ``lane_clkN``, ``lane_dataN[7:0]`` and
       ``lane_rst_nN``, so each clock is in the middle of its lane's pins.
       They stand on M7 tracks clear of the M7 supply straps, so that every
       lane wire climbs straight over the south partition of its column.
       Then, east of lane 7 and under the bank region, the mapper bus on M5:
       bytes 7 to 0, each byte as ``map_data[8k+7:8k]`` with ``map_spe[k]``,
       ``map_j1[k]`` and ``map_ais[k]``, and ``map_valid`` last.
   * - north
     - The scan ports of both partitions of a column over that column
       (chains 48\ *j* to 48\ *j* + 47), on M7 tracks clear of the straps,
       so that each wire drops straight over the north partition to the
       central channel. On M5, ``core_rst_n`` and ``core_clk`` over the gap
       between columns 1 and 2, and at the east end ``scan_en``,
       ``test_mode``, the top's own scan chains, ``ring_rst_n``,
       ``ring_in[7:0]``, ``ring_clk`` and ``ring_out[7:0]``.
   * - west, east
     - none

No row stands beside a pin over a partition, so the buffer of such a port
stands in the central channel beside the partition pins that it serves, and
the port's own wire crosses the partition, about 105 um on M7.
The port buffers are BUFx4f, since an output buffer drives that wire.

In the partition every pin is on M5, in these groups.

.. list-table:: Partition pins, west to east
   :header-rows: 1
   :widths: 22 78

   * - group
     - pins
   * - lane, at the west end
     - ``lane_data[15:8]``, ``lane_clk``, ``lane_data[7:0]``, ``lane_rst_n``,
       ``lane_id[2:0]``
   * - core, west of the middle
     - ``scan_in``, ``scan_en``, ``test_mode``, ``reg_valid``, ``reg_write``,
       ``reg_address``, ``reg_wdata``, ``reg_ready``, ``reg_rdata``,
       ``core_rst_n``
   * - core clock
     - ``core_clk`` at the middle of the edge
   * - core, east of the middle
     - ``align_advance``, ``align_restart``, ``align_level``, ``align_held``,
       ``align_fault``, ``ev_valid``, ``ev_type``, ``ev_channel``,
       ``ev_data``, ``ev_ready``, ``scan_out``
   * - output, at the east end
     - ``out_data[7:0]``, ``out_spe``, ``out_j1``, ``out_ais``, ``out_valid``

Clock tree
==========

The targets are met at the slow corner with OCV.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - clock
     - insertion limit
     - skew limit
     - budget
   * - ``core_clk``
     - 595 ps
     - 100 ps
     - About 280 ps to each partition pin and at most 250 ps in the
       partition, 530 ps in all. Skew of at most 60 ps in the partition and
       40 ps in the top.
   * - each lane clock
     - 350 ps
     - 80 ps
     - 50 ps in the top and 250 ps in the partition

The ``core_clk`` limits apply to every flop and SRAM of both levels.
The pin feeds a trunk that drops over the north row into the central channel
and runs along it to the eight partition clock pins and into the bank region.
SRAM clock pins are balanced with the flops.

The partition's share of the skew is the spread of arrivals at its own flops
and SRAM, counted from its clock pin.
The top's share is the amount by which the spread across the hierarchy
exceeds the partition's own, with the partition's flops counted at the
earliest and latest arrivals that its routed database reports.
The project's clock-tree script reports the partition's own spread beside
the spread across the hierarchy.
The insertion budget leaves 65 ps of the limit for the difference between the
estimate and the built tree.
The partition's tree as built so far arrives later and spreads wider than its
shares, and the measured figures are in the runs records.

The top's tree is built in these steps.

1. The port's own wire drops over the north row, about 110 um, to the trunk
   root, a BUFx16f in the central channel under the pin.
2. The root feeds
   a buffer for each half of the array and, from each, a buffer for each
   column, in the channel between the two partitions that face each other
   there. Both partition pins of a column hang on that column's buffer, so
   every partition pin sees the same depth and nearly the same wire.
3. The top's own sinks are split into regions: the central channel beside
   each column, fed from that column's buffer, and the bank region, fed from
   the trunk root along the channel and up to the region's centre. Each
   region gets a root of its own. A BUFx16f repeater stands every 100 um or
   less along these feeds. The tree builder grows a tree below each root,
   with leaf clusters of at most 40 um and without its obstruction handling,
   which in the first floorplan strung the bank region's leaves from branch
   points far away. Clock wires still longer than 100 um then get repeaters.
4. Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
   input of the nearest leaf buffer that no clock gate stands in front of, so
   that it is clocked with that leaf's flops.
5. Delay buffers then align the branches: first each branch as a whole, in
   front of its region root or of every partition pin, to the latest branch,
   then each leaf group to the same target. A partition's flops count with
   the middle of the earliest and latest arrivals that the partition's slow
   timing view holds behind a BUFx16f, so that the spread of both levels is
   the partition's own plus the top's.
6. The ECO stage moves the branches again on the routed wires, since the
   tree stage's estimate put the trunk to the partition pins 30 to 40 ps
   later than it was routed. Each branch is a partition pin, whose flops
   follow it by the partition's earliest and latest arrivals, or a region
   root. A branch gains BUFx4 delay buffers in front of it or loses those of
   step 5, whole buffers at the routed delay of one, so that all branches
   fall in the narrowest common window, and of those the earliest.

Inside the partition the tree builder grows the trees of ``core_clk`` and
``lane_clk`` from their pins on the south edge, ``core_clk`` from the middle
of the edge and ``lane_clk`` from the lane group at the west end.
The pointer SRAM's clock pins are taken off the builder's macro tree and hung
on the nearest buffer of the register tree that no clock gate stands in front
of.
At the top each lane clock is a bare wire.
It climbs on M7 from its pin over the south partition of its column to the
central channel, where both partitions of the column have their lane pins.

The mapper outputs are timed with the 380 ps output delay counted from the
mean ``core_clk`` arrival at the block's registers, as the port constraint
does.
The mapper's input registers must then be clocked with the block's mean
insertion delay, which the block's timing model reports.
The budget from a mapper pin register's clock to the pin is
941 − 380 − 30 = 531 ps, before OCV.
The mapper pin registers sit beside the pins, so that this path is a
clock-to-output, a short wire and the output buffer.
If the placed timing shows that this is not enough, the pin registers get an
early branch of the tree, kept within the skew that sign-off allows at port
registers.

Power grid
==========

The partition has its own grid from M1 to M6, with horizontal straps on M6
that are its supply pins.
The top's grid uses M1 to M7, and its vertical M7 straps cross the
partitions and join their M6 straps.
The top's M7 straps are the block's supply pins.
The chip feeds the block where its own horizontal M8 straps cross the top's
M7 straps.
The M8 straps are taken every 21.6 um, VDD 5.4 um and VSS 16.2 um above the
south edge of the core, and the IR analysis of the top is fed at those
crossings alone.

The static IR drop of 3% per rail is shared out as 1.0% in the partition and
2.0% in the top, since the drops of the two levels add.

The top's M5 straps stand in pairs every 5.4 um, and a row of the bank region
ends at a memory's halo wherever it falls against that pitch.
Where the nearest pair over a row stands more than 1.5 um from the row's end,
an extra pair stands just inside the end, because a clock buffer there draws
its current along the M1 and M2 rails alone.

.. list-table:: Loads for IR analysis
   :header-rows: 1
   :widths: 40 20 40

   * - load
     - power
     - level
   * - each 128x64 SRAM
     - 1.2 mW
     - partition
   * - each 256x128 SRAM
     - 2.5 mW
     - top
   * - each 256x64 SRAM
     - 1.5 mW
     - top
   * - each 256x32 SRAM
     - 1.0 mW
     - top
   * - each ``hpt_lane``
     - full workload power of the partition, logic and SRAM
     - top

The partitions hold about 93% of the instances (eight times 27,441 in the
placed partition of commit e7527e0, against 16,516 of the top's own at
synthesis in commit 4e6fe57), so their load is applied at their M6 to M7
connections in the top's analysis, and the M7 straps are sized for it.

Timing budgets
==============

The alignment loop is six core cycles: the partition's status register, one
central-channel register, the control's input register, its advance register,
one central-channel register (one copy for each partition) and the partition's
input register.
At 24 bytes of skew the first lane held buffers its frame word, 11 to 13
more words (a lane at bit offset 0 takes its reference one word later), 2 or 3
words that arrive during the loop, and up to one word of synchronizer phase:
28 to 36 bytes.
The deskew takes a word only when it has room, so the part above 32 bytes
waits in the elastic buffer, whose 16 bytes leave at least 3 words spare.
The skew alarm is set from the combined room of the deskew and the spare
elastic-buffer words.

Each Gray pointer bus is bounded by a maximum delay of 600 ps from its launch
flop to the first synchronizer flop, with clock latency ignored and the hold
check removed, because the bus is Gray coded and only its delay and spread
matter.
The spread between the bits of a bus is at most 150 ps, measured on all 16
buses (two in each partition instance) by the project's Gray-bus script.

The port budgets of the top are as follows.
Lane inputs have 1.45 ns of input delay to their own clock.
Mapper outputs have 380 ps of output delay.
The ring has 3.2 ns in and out.
In ``shift`` the scan ports have 4 ns of the 10 ns period on each side.
Ports are driven by ``BUFx4_ASAP7_75t_R``, and outputs carry 5 fF.
The partition's port budgets follow from the top's.
Its core inputs and outputs keep 350 ps of the period for one top register
stage in the central channel.
``core_rst_n`` has 250 ps, because it comes from a top register of its own
beside the pin through one inverter.
Inside the partition it reaches the enable of every clock gate, which is
checked at the gate's clock pin, about 170 ps ahead of the registers' mean
arrival.

SLVT cells are at most 25% of the instances, counted by the project's
script.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - quantity
     - derivation
   * - line rate
     - 9 × 69,120 bytes × 8 bits × 8,000 frames a second = 39.813 Gb/s
   * - bytes a partition takes
     - 8,640 a row, 77,760 a frame
   * - core cycles
     - 125 us × 1.0625 GHz = 132,812.5 a frame, 14,757 a row
   * - valid duty
     - 77,760 / 132,812.5 = 58.55% of core cycles carry a byte in every lane
   * - throughput goal
     - 39.8 Gb/s, 0.033% under the line rate
   * - latency
     - 7 core cycles of the allowed 10
   * - ``core_clk`` insertion
     - 530 ps budget against 595 ps
   * - deskew need at 24 bytes of skew
     - 28 to 36 bytes against 32 bytes of deskew and 6 spare bytes of
       elastic buffer
   * - events
     - J1, B3, C2 and G1 of 768 channels, with pointer events, about 3,100 a
       frame
   * - event capacity
     - 0.5 events a cycle in the worst case (every offer on one bank), about
       66,000 a frame
   * - J1 burst
     - with one pointer on all 768 channels, 96 J1 bytes in each partition
       within 96 / 0.5855 = 164 core cycles
   * - J1 burst drain
     - three banks at 0.5 events a cycle each take about 520 cycles, and never
       more than 1,536, against 14,757 cycles until the channel's next path
       overhead byte
   * - pointer SRAM read
     - 240 ps clock-to-output with derate into a register, against the
       941 ps period

The throughput figure of the workload run, ``line_gbps``, is 64 bits times
the number of valid mapper words divided by the time from the first to the
last valid word after alignment, both words included.
It must be at least 39.8.
Counting from the first valid word keeps the start-up of alignment out of
the figure, which the goal's margin of 0.033% could not absorb.

Size
====

The size was estimated before the RTL existed at about 24,000 instances a
partition and about 11,000 of the top's own, about 203,000 in all.
Release 1.0 measures it, and the measured size replaces the estimate.

.. list-table:: Size by level
   :header-rows: 1
   :widths: 28 24 48

   * - level
     - estimate
     - release 1.0 (release run, commit c085eb6)
   * - ``hpt_lane``
     - about 24,000
     - 28,242 synthesized with 701 clock gates, 33,944 placed, repaired and
       routed
   * - ``hpt_top``, own logic
     - about 11,000
     - 16,516 synthesized, 20,990 placed, repaired and routed
   * - block
     - about 203,000 and 20 SRAMs
     - 8 × 33,944 + 20,990 = 292,542 and 20 SRAMs

The planned size is therefore about 34,000 cells a partition as placed
(about 28,000 synthesized), about 21,000 of the top's own (about 16,500
synthesized) and about 293,000 instances in all.
The cells settings of the limits (48,000 and 22,000) are unchanged, and
sign-off holds each level's synthesized count within 1.5 times that setting.

The share of each unit comes from ``make unit-cells``, which synthesizes the
partition to generic gates with its hierarchy kept (run of commit 9a7eda7 on
RTL 559074f).
Generic gates are not the flow's mapped cells, so the shares serve to compare
units and not as cell counts.

.. list-table:: Partition by unit, generic gates
   :header-rows: 1
   :widths: 34 20 20 26

   * - unit
     - gates
     - flops
     - share
   * - overhead holding
     - 13,638
     - 3,725
     - 56.7%
   * - B3
     - 5,828
     - 1,767
     - 24.2%
   * - deskew, 32 bytes
     - 955
     - 304
     - 4.0%
   * - framer
     - 697
     -
     - 2.9%
   * - pointer interpreter and pointer
     - 1,099
     -
     - 4.6%
   * - registers
     - 630
     -
     - 2.6%
   * - elastic buffer
     - 528
     -
     - 2.2%
   * - SPE marker, descrambler, output and the rest
     - 685
     -
     - 2.8%
   * - partition
     - 24,060
     - 6,710
     - 100%

The excess over the estimate lies in the per-channel registers that the
design keeps in flops for 96 channels, with their update and read-out logic.
B3 parity in flops is required.
Overhead holding absorbs a burst of 96 J1 events within 164 core cycles,
which the path monitor drains at one event every two cycles a bank, and with
the memory count fixed at 20 it cannot move into an SRAM.
Neither unit is reduced, and no logic is added.

``DESKEW_DEPTH`` moves the size least of the units that the plan can change.
At 16 bytes the deskew takes 492 gates and 166 flops
(``make unit-cells DESKEW_DEPTH=16``), which saves 445 gates, 1.8% of the
partition and about 3,600 in eight partitions.
The depth cannot be lowered, because up to 36 bytes are needed at 24 bytes
of lane-to-lane skew (`Timing budgets`_), and a deskew of 16 or 24 bytes
would fail the exit test.
It stays at 32 bytes.

RTL freeze
==========

The RTL was frozen at commit 559074f, whose last change holds the elastic
buffer's handshake at its request during a core reset (review row T2).
A later RTL change needs a reason from a report, a review or a failing test,
and is recorded with it in runs/.
Since the freeze the RTL has taken block error counting in the top (commit
0eef7e2) and two mends in the partition (commit bf2ec66): the H3 byte of a
decrement frame is marked as position 782, and the framer takes no match
from words of its lane reset or synchronizer cycles.
Both are recorded in ``runs/2026-12-27-release-1.2.rst``.

Block error counting
====================

Path performance monitoring can count errored blocks in place of bit errors.
With ``BLOCK_COUNT`` (PM_CONTROL bit 0) at 1, a B3 event adds 1 to the B3
error counter when its error count is 1 to 8, and a G1 event adds 1 to REI-P
when G1 bits 7:4 are 1 to 8.
The register, the counts and the rule for a mode change in traffic are
given in the interface specification.

The function sits in the top alone, in the register fabric and the three
monitor banks.
An event counts by the value that ``BLOCK_COUNT`` holds in the cycle in which
its bank loads the event's amount.

Release 1.1 placed the function as an ECO on the routed top of release
1.0.1, and that stage and its scripts (``eco/``, ``flow/eco_*.tcl``,
``signoff/hpt_top_eco.toml``) run at commit 2df8a7e and are kept outside the
build.
