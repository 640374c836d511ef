==================================================
Receive high-order pointer processor: interface
==================================================

This is what is seen at the ports and registers of ``hpt_top`` and
``hpt_lane``.
The line format, the pointer rules, the marks and the resets are defined in
the specification.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 16 43

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``lane_clk0`` to ``lane_clk7``
     - in
     - 1
     -
     - recovered clock of each lane, 311.04 MHz
   * - ``lane_rst_n0`` to ``lane_rst_n7``
     - in
     - 1
     - asynchronous
     - reset of each lane, active low
   * - ``lane_data0`` to ``lane_data7``
     - in
     - 16
     - own lane clock
     - one lane word a cycle
   * - ``map_valid``
     - out
     - 1
     - ``core_clk``
     - the mapper word is valid
   * - ``map_data``
     - out
     - 64
     - ``core_clk``
     - byte *k* (bits 8\ *k* + 7 to 8\ *k*) comes from lane *k*
   * - ``map_spe``
     - out
     - 8
     - ``core_clk``
     - bit *k* is the SPE mark of byte *k*
   * - ``map_j1``
     - out
     - 8
     - ``core_clk``
     - bit *k* is the J1 mark of byte *k*
   * - ``map_ais``
     - out
     - 8
     - ``core_clk``
     - bit *k* is the path AIS mark of byte *k*
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 156.25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring node reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 204
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 204
     - chain's clock
     - scan chain outputs

Chains 24\ *p* to 24\ *p* + 23 belong to ``u_lane``\ *p*, with chain 24\ *p* in
its lane domain and the others in its core domain.
Chain 192 is in the ring domain and chains 193 to 203 in the top's core
domain.

All eight bytes of a mapper word come from the same advance and so carry the
same lane byte index *j*.
While ``map_valid`` is 0 the other mapper outputs carry no meaning.

Partition ports
===============

``hpt_lane`` has one parameter, ``DESKEW_DEPTH`` (default 32), and is
instantiated without an override.
Every output except ``scan_out`` is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 14 49

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lane_clk``
     - in
     - 1
     -
     - lane clock
   * - ``lane_rst_n``
     - in
     - 1
     - asynchronous
     - lane reset, active low, synchronized inside
   * - ``lane_data``
     - in
     - 16
     - ``lane_clk``
     - lane words
   * - ``lane_id``
     - in
     - 3
     - static
     - lane number *p*, tied off at the top
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, already synchronized by the top
   * - ``align_advance``
     - in
     - 1
     - ``core_clk``
     - pop one byte from the deskew head
   * - ``align_restart``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse that drops the held reference, empties the deskew and
       the elastic buffer and starts the search again
   * - ``align_level``
     - out
     - 7
     - ``core_clk``
     - bytes in the deskew
   * - ``align_held``
     - out
     - 1
     - ``core_clk``
     - the frame reference is held at the deskew head
   * - ``align_fault``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse on an elastic-buffer overflow or underflow, the lane
       going out of frame, a lane reset, or a frame mark away from its
       expected position
   * - ``ev_valid``
     - out
     - 1
     - ``core_clk``
     - an event is offered, held with its fields until acknowledged
   * - ``ev_type``
     - out
     - 3
     - ``core_clk``
     - event type
   * - ``ev_channel``
     - out
     - 7
     - ``core_clk``
     - local channel, 0 to 95
   * - ``ev_data``
     - out
     - 8
     - ``core_clk``
     - event data
   * - ``ev_ready``
     - in
     - 1
     - ``core_clk``
     - one-cycle acknowledge pulse
   * - ``reg_valid``
     - in
     - 1
     - ``core_clk``
     - register request, held with its fields until ``reg_ready``
   * - ``reg_write``
     - in
     - 1
     - ``core_clk``
     - 1 for a write
   * - ``reg_address``
     - in
     - 8
     - ``core_clk``
     - partition register address *r*
   * - ``reg_wdata``
     - in
     - 8
     - ``core_clk``
     - write data
   * - ``reg_ready``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse that ends the request
   * - ``reg_rdata``
     - out
     - 8
     - ``core_clk``
     - read data, valid with ``reg_ready``
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - the byte is valid
   * - ``out_data``
     - out
     - 8
     - ``core_clk``
     - descrambled byte
   * - ``out_spe``, ``out_j1``, ``out_ais``
     - out
     - 1
     - ``core_clk``
     - marks of the byte
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - chain's clock
     - chain 0 in the lane domain, 1 to 23 in the core domain

The top registers ``ev_ready`` before it leaves, and the partition registers
it on arrival.
The partition changes or drops its offer in the second cycle after the
pulse, and the top ignores a partition's ``ev_valid`` for the two cycles
after each pulse.
The top registers the offer on arrival, so it takes at most one event every
five cycles from one partition.

``reg_ready`` pulses two cycles after ``reg_valid`` rises, and ``reg_rdata``
is 0x00 with the answer to a write.
The partition ignores ``reg_valid`` in the pulse cycle and the two cycles
after it, and the top drops ``reg_valid`` in the second cycle after the
pulse.
In the RTL ``scan_out`` is tied low, and the chains are stitched by the flow.

Register ring
=============

The ring is a daisy chain of nodes that carries one byte a ``ring_clk``
cycle.
The idle byte is 0x00.
Outside a frame, a byte with bit 7 clear is idle.
A frame is four bytes: header, address high, address low and data.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 14 86

   * - bits
     - meaning
   * - 7
     - 1, start of a frame
   * - 6
     - 1 for a response, 0 for a request
   * - 5
     - 1 for a write in a request, 1 for busy in a response
   * - 4:0
     - hop count of a request, 0 in a response

A request whose hop count is 0 on arrival is executed by this node and
removed from the ring, and idle bytes take its place.
A request with a larger hop count is forwarded with the count less 1.
Every other frame and byte passes with exactly one ``ring_clk`` cycle of
delay.
The data byte of a read request is ignored.

When the access has been executed, the node sends a response in place of
idle bytes: header 0xC0, the request's two address bytes, and the read data
or the written data.
The response waits for a frame that is passing through to end, and goes out
from the first idle byte.
A busy response has header 0xE0, and its data byte is the written data for a
write and has no meaning for a read.
It is sent, and the access is not executed, when the core side is in reset
or sweeping, when a core reset cuts an access already handed over, and after
a ring reset while the access handed over before it is still running.

The host keeps one request outstanding on the whole ring and sends no other
frame until its answer has arrived.
The host waits at most 256 ``ring_clk`` cycles (1.64 us) for an answer.
Every access is answered within that time, including one made during a core
reset and its sweep, so an answer that is still missing has been dropped by a
ring reset and the host may go on.

.. list-table:: Answer times
   :header-rows: 1
   :widths: 50 50

   * - access
     - time
   * - ID read
     - 9 ``ring_clk`` cycles from the last request byte to the response
       header
   * - any access during a core reset or sweep
     - about 3 ``ring_clk`` cycles to a busy response
   * - monitor command behind a full J1 burst
     - about 130 ``core_clk`` cycles
   * - partition register access
     - at most about 1,700 ``core_clk`` cycles, within the timeout

Traffic outside this protocol has a defined outcome.
A frame whose header arrives while this node is sending its four response
bytes is dropped whole, and a request among them is neither executed nor
answered.
A request that arrives while a response is still waiting to go out is
executed and answered after that response when the core side can take it at
once, and otherwise it is neither executed nor answered.
A request that arrives while this node's access is still executing is
answered busy, executed and answered after that access's answer, or neither
executed nor answered, and which of them is free.

Register map
============

Addresses are 16 bits and registers 8 bits.
Reading an address that is not listed returns 0x00, and writing it has no
effect.
A write to a read-only register (R), or to a bit of a STATUS register that
is not W1C, has no effect.
A register narrower than 8 bits keeps the low bits of a write and reads 0 in
the others.
A sticky bit marked W1C is cleared by writing 1 to it.
When its event comes in the same cycle as the clearing write, the bit stays
set.
Registers take their reset values on a core reset, and a ring or lane reset
resets none of them.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ID
     - R
     - 0x68
     - block identifier
   * - 0x0001
     - STATUS
     - R, W1C
     - 0x00
     - bit 0 aligned, bit 1 skew alarm (sticky), bit 2 sweep running,
       bit 3 alignment lost (sticky)
   * - 0x0002
     - LANE_HELD
     - R
     - 0x00
     - bit *p* is ``align_held`` of partition *p*
   * - 0x0003
     - EXPECTED_C2
     - RW
     - 0x00
     - expected C2 signal label
   * - 0x0004
     - RESTART_COUNT
     - R, write clears
     - 0x00
     - number of alignment restarts, saturating at 255
   * - 0x0005
     - PM_CONTROL
     - RW
     - 0x00
     - bit 0 ``BLOCK_COUNT``: 0 counts bit errors, 1 counts errored blocks.
       Bits 7:1 read 0.

Alignment lost is set when alignment is dropped after it was declared.
The skew alarm is set when the alignment control restarts alignment because
the lanes' references did not all arrive within the room of the deskew and
elastic buffer.
RESTART_COUNT counts every restart, whatever its cause, since each restart
is a one-cycle pulse.
A write clears it, and a restart in the same cycle leaves it at 1.
Accesses are answered busy while the sweep runs, so an executed read returns
STATUS bit 2 as 0.
LANE_HELD shows the held bits as the alignment control's input register sees
them.

The alignment control ignores faults for 5 ``core_clk`` cycles after a
restart, so a fault that a partition reports on ``align_fault`` in the 5
cycles after the one that restarted alignment gives no restart of its own.
A core reset clears RESTART_COUNT and is not counted itself.
A lane reset is a fault of its partition and restarts alignment once when
the core side sees it.
The lane is in frame again at the second framing pattern after its reset
ends, and until then every frame reference that the other lanes hold
restarts alignment again with the skew alarm.
With no frames on any lane a lane reset therefore adds 1 to the count.
In traffic it adds 1 more for each of those skew-alarm restarts, so the
number depends on the phase of the other lanes' frames.
A lane reset released less than one ``lane_clk`` cycle before ``core_rst_n``
rises, or later, is counted once after the core reset, and one released four
or more ``lane_clk`` cycles before it is not counted.
In between either count is allowed.

Monitor access
--------------

The monitor SRAMs are reached indirectly through a 16-byte buffer.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 10 46

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0010
     - MON_CHANNEL_LO
     - RW
     - 0x00
     - channel bits 7:0
   * - 0x0011
     - MON_CHANNEL_HI
     - RW
     - 0x00
     - channel bits 9:8 in bits 1:0
   * - 0x0012
     - MON_SELECT
     - RW
     - 0x00
     - bits 1:0 select the entry: 0 expected trace, 1 received trace,
       2 path state, 3 counters
   * - 0x0013
     - MON_COMMAND
     - W, R
     - 0x00
     - write 1 to read the entry into the buffer, 2 to write the buffer into
       the entry. Bit 0 reads 1 while a command is busy, and bits 7:1
       read 0.
   * - 0x0020 to 0x002F
     - MON_DATA
     - RW
     - 0x00
     - byte *i* of the buffer is entry bits 8\ *i* + 7 to 8\ *i*

The channel is 0 to 767 and selects bank (channel mod 3) and entry
(channel div 3).
A read command fills the whole buffer, with zeros above the entry's width.
A write command writes the entry's width from the low end of the buffer.
Writing any other value to MON_COMMAND has no effect.
A command write is answered only when the memory access has completed, so a
later read of MON_COMMAND returns 0x00.
A command on a channel above 767 reads or writes no entry and leaves the
buffer as it is.
Its channel check takes about 10 ``core_clk`` cycles and ends within the
ring handshake, so it is answered as fast as a read of a top register.

Partition registers
-------------------

Partition *p* is at 0x1000 + 0x100\ *p* + *r*.
A write to 0x1F00 + *r* goes to all eight partitions and is answered when all
eight have acknowledged it, and a read there returns partition 0's register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - *r*
     - name
     - access
     - meaning
   * - 0x00
     - STATUS
     - R, W1C
     - bit 0 in frame, bit 1 overflow (sticky), bit 2 underflow (sticky),
       bit 3 held, bit 4 fault (sticky)
   * - 0x01
     - CONTROL
     - W
     - a write with bit 0 set presets the framer. The register reads 0.
   * - 0x02
     - OVERRUN
     - R, write clears
     - event overruns, saturating at 255. Overruns in the cycle of the
       clearing write are counted after the clear.
   * - 0x10
     - PTR_CHANNEL
     - RW
     - channel 0 to 95 in bits 6:0, and the first channel of a fill
   * - 0x11
     - PTR_COMMAND
     - W, R
     - write 1 to read the entry into the buffer, 2 to write the buffer into
       the entry, 3 to write the buffer into channels PTR_CHANNEL to
       PTR_FILL_END. Other values have no effect. Bit 0 reads 1 while a
       command is busy, and bits 7:1 read 0.
   * - 0x12
     - PTR_FILL_END
     - RW
     - last channel of a fill, in bits 6:0
   * - 0x18 to 0x1F
     - PTR_DATA
     - RW
     - byte *i* of the buffer is entry bits 8\ *i* + 7 to 8\ *i*

Every partition register resets to 0x00.
A fill covers both end channels, and it writes nothing when PTR_FILL_END is
below PTR_CHANNEL.
Channels 96 to 127 name spare SRAM entries that no byte uses, and commands
on them act on those entries.
A command is started when PTR_COMMAND is written and runs after the answer.
While it runs, every access to 0x10 to 0x1F waits until it ends, except a
read of PTR_COMMAND, which is answered at once.
A read command takes at least 4 cycles, and a write or fill command at least
one cycle for each entry, in cycles that carry no byte.
The framer preset is how a test starts from loaded framing state, and the
fill command is how it loads pointer state.

Pointer SRAM entry
==================

Each partition keeps one 64-bit entry per local channel in its 128x64 SRAM,
of which entries 0 to 95 are used.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 1:0
     - state: 0 NORM, 1 AIS, 2 LOP
   * - 11:2
     - active pointer
   * - 21:12
     - candidate pointer
   * - 23:22
     - candidate count
   * - 27:24
     - invalid count
   * - 31:28
     - consecutive NDF count
   * - 33:32
     - AIS count
   * - 35:34
     - justification of this frame: 01 increment, 10 decrement, 00 none
   * - 43:36
     - H1 byte of this frame
   * - 51:44
     - increment count
   * - 59:52
     - decrement count
   * - 63:60
     - NDF count

The idle entry written by the sweep is 0x0000_0000_0000_0002, which is state
LOP with every other field 0.
The sweep writes all 128 entries.
A state field of 3 acts as LOP in the interpreter, gives path AIS marks, and
is reported as 3 in pointer events.
A change of the state field from 3 to LOP is a state change and sends a
pointer event.
The host writes field values only within their stated ranges, and what
follows from other values is free.

Events
======

A partition offers one event at a time on ``ev_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - ``ev_type``
     - event
     - ``ev_data``
   * - 0
     - J1
     - the J1 byte
   * - 1
     - B3
     - error count 0 to 8 in bits 3:0, bits 7:4 zero
   * - 2
     - C2
     - the C2 byte
   * - 3
     - G1
     - the G1 byte
   * - 4
     - pointer
     - bits 1:0 new state (0 NORM, 1 AIS, 2 LOP), bit 2 increment, bit 3
       decrement, bit 4 NDF, bits 7:5 zero

Types 5 to 7 are not used, and the top acknowledges and discards them.
The top converts the local channel *l* of partition *p* to the global channel
16 (*l* div 2) + 2\ *p* + (*l* mod 2).

Path monitor entries
====================

A channel's expected and received traces are 128 bits with byte *i* of the
trace in bits 8\ *i* + 7 to 8\ *i*.
Byte 0 is the trace's first byte, whose bit 7 is 1 and whose bits 6:0 hold
the CRC-7.
In the received trace this holds once the window is aligned, and until then
the newest J1 byte is in bits 127:120 and the oldest in bits 7:0.

.. list-table:: Path state
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 5:0
     - trace match run, saturating at 32
   * - 6
     - a trace has been accepted
   * - 7
     - TIM-P
   * - 15:8
     - C2 candidate
   * - 18:16
     - C2 count, 0 to 5
   * - 19
     - PLM-P
   * - 20
     - UNEQ-P
   * - 21
     - RDI candidate
   * - 24:22
     - RDI count, 0 to 5
   * - 25
     - RDI-P
   * - 26
     - AIS-P
   * - 27
     - LOP-P
   * - 31:28
     - kept as written by the host, 0 after the sweep

.. list-table:: Counters
   :header-rows: 1
   :widths: 14 86

   * - bits
     - count
   * - 15:0
     - B3 errors, the sum of the error counts, or with ``BLOCK_COUNT`` at 1
       the number of errored blocks
   * - 31:16
     - REI-P, the sum of the far-end error counts, or with ``BLOCK_COUNT``
       at 1 the number of far-end errored blocks
   * - 47:32
     - pointer increments
   * - 63:48
     - pointer decrements

Every counter saturates at 0xFFFF.
The sweep writes every monitor entry to zero, so LOP-P and AIS-P are 0 until
the channel's first pointer event.
The host writes field values only within their stated ranges, and what
follows from other values is free.

Event processing
----------------

Each bank reads in even cycles and writes in odd cycles, and completes one
event every two cycles.
An event read in cycle 2\ *n* writes the expected trace, the received trace
and the counters in cycle 2\ *n* + 3 and the path state in cycle 2\ *n* + 5,
after the CRC and compare step.
An event is not issued while either of the two events ahead of it in its
bank has the same entry, which keeps the order of one entry without
forwarding.
The top takes events into one holding register per partition and
acknowledges them there.
A burst of 768 J1 events, one on every channel, drains in about 520 cycles.

J1
  The window becomes {J1, window[127:8]}.
  The match run is incremented when the J1 byte equals the byte that leaves
  (the old window[7:0]), and cleared otherwise.
  When, after the shift, window[7] is 1, the CRC-7 is valid and the run is at
  least 32, the trace is accepted: bit 6 is set and TIM-P becomes 1 when the
  window differs from the expected trace in any of its 16 bytes, byte 0
  included, and 0 when it equals it.
  The CRC-7 is the remainder of x\ :sup:`7` *m*\ (x) divided by
  x\ :sup:`7` + x\ :sup:`3` + 1, where *m*\ (x) is the 128 bits of the
  window taken from byte 0 to byte 15, most significant bit first, with
  byte 0 bits 6:0 taken as zero.
  It is valid when it equals byte 0 bits 6:0.
  A run of 32 means that the last 48 bytes repeat with a period of 16, so the
  trace has been received three times.

B3
  The error count is added to the B3 error counter.
  With ``BLOCK_COUNT`` at 1, 1 is added when the error count is 1 to 8, and
  0 when it is 0.

C2
  The count is the number of equal frames in a row, the current one
  included.
  When the byte equals the C2 candidate, the count is incremented, saturating
  at 5.
  Otherwise the candidate takes the byte and the count becomes 1.
  After the sweep the candidate is 0x00 with a count of 0, so a C2 of 0x00
  also needs five frames.
  When the count is 5 after the event, the label is accepted: UNEQ-P becomes
  (C2 = 0x00) and PLM-P becomes (C2 ≠ 0x00, C2 ≠ 0x01 and C2 ≠ EXPECTED_C2).
  Otherwise both keep their values.

G1
  Bit 3 of G1 is the RDI bit and goes through the same five-frame persistence
  on the RDI candidate and count, and RDI-P takes the candidate when the count
  is 5 after the event.
  G1 bits 7:4 are added to the REI-P counter when they are at most 8, and 0 is
  added otherwise.
  With ``BLOCK_COUNT`` at 1, 1 is added when G1 bits 7:4 are 1 to 8, and 0
  when they are 0 or 9 to 15.

Pointer
  AIS-P becomes (state = AIS) and LOP-P becomes (state = LOP).
  The increment and decrement counters are incremented by bits 2 and 3.

Ordering and collisions
=======================

Pointer SRAM
------------

The byte pipeline reads a channel's entry for every byte of the channel and
writes it back at H1 and H2.
A write-back is pending from the read of such a byte until its write.
Register accesses use cycles that carry no byte, and the sweep uses any
cycle without a write-back.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - requests that meet
     - outcome
   * - byte read and write-back of one channel
     - never meet, because a channel's next byte comes 96 bytes after its
       write-back
   * - register read of an entry with a write-back pending
     - waits for the write-back and returns the entry after it
   * - register write or fill of an entry with a write-back pending
     - waits for the write-back and then replaces the entry, so the channel's
       next byte uses the written image
   * - write-back, sweep and register write in one cycle
     - the write-back goes first, then the sweep, then the register write
   * - read and write of one address in one cycle
     - the read returns the old data
   * - access to PTR_CHANNEL, PTR_FILL_END or PTR_DATA while a command is
       busy
     - waits until the command has ended

Monitor banks
-------------

Events of one channel are processed in the order in which its partition
offers them.
The order between channels, and between the partitions' offers, is free.

A ring access to a monitor entry waits until no event of its channel is held
in the top's holding registers or in its bank's issue register, and then
takes the bank's next slot ahead of other events.
It therefore runs after every event of its channel accepted before the
access was issued.
A read returns the entry with those events, and a written entry is the
starting point for every event accepted after the access has run.
An event of that channel that is offered or accepted while the access waits
may fall on either side, and that order is free.
A counter update that falls between the host's read and its write of a
cleared counter is lost.
The expected trace and EXPECTED_C2 are used as they stand when an event is
processed.

Counting mode
-------------

``BLOCK_COUNT`` (PM_CONTROL bit 0) selects what a B3 or G1 event adds to its
counter.
Every other field and counter, and the saturation at 0xFFFF, are the same in
both modes.
A change of the bit does not alter a counter's value.

An event meets a write of PM_CONTROL in the order in which the banks drain
the events, which is free between channels, and the write reaches the core
side one ring synchronizer later or earlier.
The outcome is therefore stated at the ports.
A B3 or G1 byte has arrived when its last bit is on its lane's pins, and
arrives after the answer when its first bit comes after the answer's last
byte has left ``ring_out``.
The request is taken at its first byte on ``ring_in``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - B3 or G1 byte of a channel
     - counts by
   * - arrives after the write's answer has left ``ring_out``
     - the new value
   * - arrived more than 8,192 ``core_clk`` cycles (7.71 us) before the
       write's request reached ``ring_in``
     - the old value
   * - arrives between the two
     - either value

8,192 cycles cover the worst drain of the event path, a burst of every event
type (J1, B3, C2, G1 and pointer) of all 768 channels: 3,840 events that the
banks take at one every two cycles in the worst case, as if all were on one
bank (7,680 cycles), and the lane pipeline ahead of them.
Events of one channel are processed in order, so once one of them counts by
the new value, every later one does too.
A core reset returns the bit to 0, and a ring reset alone leaves it as it
is.
A write during the monitor sweep is answered busy and not executed, like
every other access.

Register fabric and ring
------------------------

The ring carries one outstanding request, and the fabric executes one request
at a time, so two register accesses never meet.
A write that clears RESTART_COUNT in the same cycle as a restart leaves it
at 1, and a write that clears OVERRUN leaves it at the number of overruns of
that cycle.

After a reset
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what the ports accept
   * - lane *N*
     - ``lane_dataN`` is ignored while ``lane_rst_nN`` is low and for the
       three ``lane_clkN`` cycles of its synchronizer after it rises. The
       framer then searches from the first word taken. Its first match uses
       only words sampled from the fourth rising edge of ``lane_clkN`` after
       the release on, edge 0 being the last edge that samples the reset low,
       so no pattern is taken from words of the reset or synchronizer
       cycles.
   * - core
     - No lane data is taken during the reset and the reset handshake.
       ``map_valid``, ``ev_valid`` and ``reg_ready`` are 0. Every ring access
       is answered busy from the time the core reset is seen until the
       monitor sweep ends, 262 ``core_clk`` cycles after ``core_rst_n``
       rises, and for the two or three ``ring_clk`` cycles in which the ring
       node synchronizes the end. The first access after that is executed.
       The deskew starts its search when the handshake ends.
   * - ring
     - ``ring_out`` carries idle bytes. Bytes on ``ring_in`` are taken from
       the fourth ``ring_clk`` edge after ``ring_rst_n`` rises. When an
       access handed to the core side before the reset is still running, a
       new request is answered busy until it has finished, and the old
       answer is dropped.
