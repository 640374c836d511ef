"""Reference model of the receive high-order path terminator.

The line side builds an STS-768 line with a transmitter that follows the
same SPE layout rules as the receiver, so that a consistent scenario gives
known pointer, mark, B3 and path monitor results.  The receive side
interprets the line as the specification describes it.  The path monitor
counts B3 and far-end errors by bits or, with BLOCK_COUNT set, by errored
blocks; the case gives the bit's writes by line position.
"""

A1 = 0xF6
A2 = 0x28
ROWS = 9
COLUMNS = 90
CHANNELS = 768
LANES = 8
LOCAL_CHANNELS = 96
LANE_ROW_BYTES = 8640
LANE_FRAME_BYTES = 9 * LANE_ROW_BYTES
LINE_ROW_BYTES = 69120
SPE_BYTES = 783

NORM = 0
AIS = 1
LOP = 2

JUST_NONE = 0
JUST_INC = 1
JUST_DEC = 2

I_BITS = 0x2AA
D_BITS = 0x155

MASK32 = 0xFFFFFFFF


def popcount(value):
    return bin(value).count("1")


# frame-synchronous scrambler

def _scrambler_bits():
    state = 0x7F
    bits = []
    for _ in range(127):
        bits.append((state >> 6) & 1)
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
    return bits


SCRAMBLER_BITS = _scrambler_bits()
SCRAMBLER_BYTE = []
for _start in range(127):
    _byte = 0
    for _i in range(8):
        _byte = (_byte << 1) | SCRAMBLER_BITS[(_start + _i) % 127]
    SCRAMBLER_BYTE.append(_byte)


def scrambler_byte(row, line_column):
    """Sequence byte for a line byte, or 0 where the line is not scrambled."""
    if row == 0 and line_column < 2304:
        return 0
    index = row * LINE_ROW_BYTES + line_column - 2304
    return SCRAMBLER_BYTE[(8 * index) % 127]


# lane striping

def lane_position(lane, j):
    """STS-1 column and channel of byte j of a row in a lane."""
    line_column = 16 * (j // 2) + 2 * lane + (j % 2)
    return line_column // 768, line_column % 768


def channel_of(lane, local):
    return 16 * (local // 2) + 2 * lane + (local % 2)


def lane_of(channel):
    return (channel % 16) // 2


def local_of(channel):
    return 2 * (channel // 16) + (channel % 2)


# filler content

def filler(frame, row, column, channel):
    value = (frame * 40503 + row * 2531 + column * 733 + channel * 1277 + 12345) & MASK32
    value ^= value >> 13
    value = (value * 0x5BD1E995) & MASK32
    value ^= value >> 15
    return value & 0xFF


# path trace

def crc7(trace):
    """G.707 CRC-7 (x^7 + x^3 + 1) over 16 bytes, byte 0 bits 6:0 taken as zero."""
    register = 0
    for index, byte in enumerate(trace):
        if index == 0:
            byte &= 0x80
        for bit in range(7, -1, -1):
            feedback = ((register >> 6) & 1) ^ ((byte >> bit) & 1)
            register = (register << 1) & 0x7F
            if feedback:
                register ^= 0x09
    return register


def default_trace(channel):
    body = [0x41 + ((channel * 7 + i * 3) % 26) for i in range(1, 16)]
    trace = [0x80] + body
    trace[0] = 0x80 | crc7(trace)
    return trace


def trace_value(trace):
    """128-bit register image with byte i in bits 8i+7..8i."""
    value = 0
    for index, byte in enumerate(trace):
        value |= byte << (8 * index)
    return value


# per-byte marks

def marks(state, pointer, justification, row, column):
    """(spe, j1, ais, poh_row) for a byte; poh_row is -1 outside the path overhead."""
    decrement_h3 = row == 3 and column == 2 and state == NORM and justification == JUST_DEC
    if column < 3 and not decrement_h3:
        return 0, 0, 0, -1
    if state != NORM:
        return 0, 0, 1, -1
    if row == 3 and column == 3 and justification == JUST_INC:
        return 0, 0, 0, -1
    # after a decrement the H3 byte is the SPE byte before position 0
    position = SPE_BYTES - 1 if decrement_h3 else ((row - 3) % 9) * 87 + column - 3
    distance = (position - pointer) % SPE_BYTES
    poh_row = distance // 87 if distance % 87 == 0 else -1
    return 1, 1 if distance == 0 else 0, 0, poh_row


# pointer interpreter

AIS_IND = "ais_ind"
NDF_ENABLE = "ndf_enable"
NORM_POINT = "norm_point"
INC_IND = "inc_ind"
DEC_IND = "dec_ind"
NEW_POINT = "new_point"
INV_POINT = "inv_point"


def _majority(bits, pattern):
    return 4 - popcount((bits ^ pattern) & 0xF) >= 3


class PointerEntry:
    FIELDS = (
        ("state", 0, 2), ("pointer", 2, 10), ("candidate", 12, 10),
        ("candidate_count", 22, 2), ("inv_count", 24, 4), ("ndf_run", 28, 4),
        ("ais_count", 32, 2), ("justification", 34, 2), ("h1", 36, 8),
        ("inc_count", 44, 8), ("dec_count", 52, 8), ("ndf_count", 60, 4),
    )

    def __init__(self, **fields):
        for name, _, _ in self.FIELDS:
            setattr(self, name, fields.get(name, 0))

    @classmethod
    def idle(cls):
        return cls(state=LOP)

    @classmethod
    def from_value(cls, value):
        entry = cls()
        for name, low, width in cls.FIELDS:
            setattr(entry, name, (value >> low) & ((1 << width) - 1))
        return entry

    def value(self):
        result = 0
        for name, low, width in self.FIELDS:
            field = getattr(self, name)
            assert 0 <= field < (1 << width), (name, field)
            result |= field << low
        return result

    def copy(self):
        return PointerEntry.from_value(self.value())

    @classmethod
    def mask(cls, *names):
        result = (1 << 64) - 1
        for name, low, width in cls.FIELDS:
            if name in names:
                result &= ~(((1 << width) - 1) << low)
        return result


def classify(word, entry):
    if word == 0xFFFF:
        return AIS_IND
    ndf = word >> 12
    value = word & 0x3FF
    if _majority(ndf, 0b1001):
        return NDF_ENABLE if value <= 782 else INV_POINT
    if _majority(ndf, 0b0110):
        if value == entry.pointer and entry.state == NORM:
            return NORM_POINT
        if entry.state == NORM:
            i_differ = popcount((value ^ entry.pointer) & I_BITS)
            d_differ = popcount((value ^ entry.pointer) & D_BITS)
            if i_differ >= 3 and d_differ < 3:
                return INC_IND
            if d_differ >= 3 and i_differ < 3:
                return DEC_IND
        return NEW_POINT if value <= 782 else INV_POINT
    return INV_POINT


def _invalid(entry):
    entry.inv_count += 1
    if entry.inv_count >= 8:
        entry.state = LOP
        entry.candidate_count = 0
        entry.inv_count = 0
        entry.ndf_run = 0
        entry.ais_count = 0


def interpret(entry, h1, h2):
    """Process H1 and H2 of one frame in place.

    Returns the pointer event as (state, increment, decrement, ndf), or None
    when no event is sent, and whether the pointer moved other than by a
    justification (an accepted NDF_enable or the third equal new_point).
    """
    old_state = entry.state
    moved = False
    entry.justification = JUST_NONE
    entry.h1 = h1
    word = (h1 << 8) | h2
    kind = classify(word, entry)
    value = word & 0x3FF
    if kind == NDF_ENABLE and entry.state == LOP:
        kind = INV_POINT
    increment = decrement = ndf = 0
    if kind != AIS_IND:
        entry.ais_count = 0
    if kind != NDF_ENABLE:
        entry.ndf_run = 0
    if kind == AIS_IND:
        entry.ais_count = min(entry.ais_count + 1, 3)
        if entry.ais_count == 3:
            entry.state = AIS
    elif kind == NDF_ENABLE:
        entry.pointer = value
        entry.state = NORM
        entry.ndf_count = min(entry.ndf_count + 1, 15)
        entry.inv_count = 0
        entry.candidate = 0
        entry.candidate_count = 0
        entry.ndf_run = min(entry.ndf_run + 1, 8)
        ndf = 1
        moved = True
        if entry.ndf_run == 8:
            entry.state = LOP
    elif kind == NORM_POINT:
        entry.inv_count = 0
        entry.candidate_count = 0
    elif kind in (INC_IND, DEC_IND):
        if kind == INC_IND:
            entry.pointer = 0 if entry.pointer == 782 else entry.pointer + 1
            entry.justification = JUST_INC
            entry.inc_count = min(entry.inc_count + 1, 255)
            increment = 1
        else:
            entry.pointer = 782 if entry.pointer == 0 else entry.pointer - 1
            entry.justification = JUST_DEC
            entry.dec_count = min(entry.dec_count + 1, 255)
            decrement = 1
        entry.inv_count = 0
        entry.candidate = 0
        entry.candidate_count = 0
    elif kind == NEW_POINT:
        if entry.candidate_count > 0 and value == entry.candidate:
            entry.candidate_count += 1
        else:
            entry.candidate = value
            entry.candidate_count = 1
        if entry.candidate_count == 3:
            entry.pointer = value
            entry.state = NORM
            entry.candidate_count = 0
            entry.inv_count = 0
            moved = True
        else:
            _invalid(entry)
    else:
        entry.candidate_count = 0
        _invalid(entry)
    if entry.state != old_state or increment or decrement or ndf:
        return (entry.state, increment, decrement, ndf), moved
    return None, moved


# line transmitter

class Line:
    """Line content of frames 0..frames-1 of one scenario.

    schedule[g][s] is (state, pointer, justification) of channel s in
    pointer frame g (rows 3..8 of frame g and rows 0..2 of frame g + 1),
    g = -1 .. frames - 1.  The transmitter lays its SPE out by the same
    schedule that the receiver arrives at.
    """

    def __init__(self, frames, loaded, h1h2, c2, g1, traces, b3_errors, payload=None):
        self.frames = frames
        self.payload = payload or {}
        self.h1h2_override = h1h2
        self.c2 = c2
        self.g1 = g1
        self.traces = traces
        self.b3_errors = b3_errors
        self.schedule = {-1: [(e.state, e.pointer, JUST_NONE) for e in loaded]}
        self._b3 = {}

    def default_h1h2(self, frame, channel):
        state, pointer, _ = self.schedule[frame - 1][channel]
        if state == NORM:
            return 0x6000 | pointer
        if state == AIS:
            return 0xFFFF
        return 0x0000

    def h1h2(self, frame, channel):
        if (frame, channel) in self.h1h2_override:
            return self.h1h2_override[(frame, channel)]
        return self.default_h1h2(frame, channel)

    def state(self, frame, row, channel):
        return self.schedule[frame if row >= 3 else frame - 1][channel]

    def trace(self, channel):
        return self.traces.get(channel) or default_trace(channel)

    def j1_byte(self, pointer_frame, channel):
        return self.trace(channel)[(pointer_frame + 15) % 16]

    def c2_byte(self, channel):
        return self.c2.get(channel, 0x02)

    def g1_byte(self, channel):
        return self.g1.get(channel, 0x00)

    def _chain(self, channel):
        running = 0
        latched = 0
        for frame in range(self.frames):
            for row in range(ROWS):
                for column in range(2, COLUMNS):
                    state, pointer, justification = self.state(frame, row, channel)
                    spe, _, _, poh_row = marks(state, pointer, justification, row, column)
                    if not spe:
                        continue
                    if poh_row == 1:
                        self._b3[(self.overhead_frame(frame, row, column, channel, 1), channel)] = latched
                    value = self._spe_byte(frame, row, column, channel, poh_row)
                    if poh_row == 0:
                        latched = running
                        running = value
                    else:
                        running ^= value

    def overhead_frame(self, frame, row, column, channel, poh_row):
        """Pointer frame by which the J1 or B3 byte at a place is looked up.

        The H3 byte of a decrement frame is position 782 of the new pointer, which the
        frame's own position 782 repeats, so that the path overhead row in it comes once
        more in that pointer frame; that row's later bytes are looked up one frame on.
        """
        pointer_frame = frame if row >= 3 else frame - 1
        extra = 0
        for earlier in range(pointer_frame + 1):
            state, pointer, justification = self.schedule[earlier][channel]
            if state == NORM and justification == JUST_DEC and SPE_BYTES - 1 - pointer == 87 * poh_row:
                extra += 1
        if (row, column) == (3, 2) and extra:
            state, pointer, justification = self.schedule[pointer_frame][channel]
            if state == NORM and justification == JUST_DEC and SPE_BYTES - 1 - pointer == 87 * poh_row:
                extra -= 1
        return pointer_frame + extra

    def filler(self, frame, row, column, channel):
        """Filler byte, or the scenario's own byte at that place."""
        value = self.payload.get((frame, row, column, channel))
        if value is None:
            return filler(frame, row, column, channel)
        return value

    def b3_byte(self, pointer_frame, channel):
        if (pointer_frame, channel) not in self._b3:
            self._chain(channel)
        return self._b3.get((pointer_frame, channel), 0)

    def _spe_byte(self, frame, row, column, channel, poh_row):
        if poh_row == 0:
            return self.j1_byte(self.overhead_frame(frame, row, column, channel, 0), channel)
        if poh_row == 1:
            return self._b3.get((self.overhead_frame(frame, row, column, channel, 1), channel), 0)
        if poh_row == 2:
            return self.c2_byte(channel)
        if poh_row == 3:
            return self.g1_byte(channel)
        return self.filler(frame, row, column, channel)

    def tx_byte(self, frame, row, column, channel):
        """Transmitted byte before scrambling, B3 corruption included."""
        if row == 0 and column < 3:
            return (A1, A2, 0x01 if channel == 0 else 0xCC)[column]
        if row == 3 and column < 2:
            word = self.h1h2(frame, channel)
            return (word >> 8) if column == 0 else (word & 0xFF)
        state, pointer, justification = self.state(frame, row, channel)
        if row == 3 and column == 2 and not (state == NORM and justification == JUST_DEC):
            return 0x00
        if column < 2 or (column == 2 and row != 3):
            return self.filler(frame, row, column, channel)
        spe, _, _, poh_row = marks(state, pointer, justification, row, column)
        if not spe:
            return self.filler(frame, row, column, channel)
        if poh_row == 1:
            key = self.overhead_frame(frame, row, column, channel, 1)
            return self.b3_byte(key, channel) ^ self.b3_errors.get((key, channel), 0)
        return self._spe_byte(frame, row, column, channel, poh_row)

    def line_byte(self, frame, row, column, channel):
        return self.tx_byte(frame, row, column, channel) ^ scrambler_byte(row, column * 768 + channel)

    def lane_byte(self, lane, index):
        frame = index // LANE_FRAME_BYTES
        row = (index % LANE_FRAME_BYTES) // LANE_ROW_BYTES
        j = index % LANE_ROW_BYTES
        column, channel = lane_position(lane, j)
        return self.line_byte(frame, row, column, channel)

    def mapper_word(self, frame, row, j):
        """Expected mapper word: (data, spe, j1, ais), byte k from lane k."""
        data = spe = j1 = ais = 0
        for lane in range(LANES):
            column, channel = lane_position(lane, j)
            state, pointer, justification = self.state(frame, row, channel)
            s, j, a, _ = marks(state, pointer, justification, row, column)
            data |= self.tx_byte(frame, row, column, channel) << (8 * lane)
            spe |= s << lane
            j1 |= j << lane
            ais |= a << lane
        return data, spe, j1, ais


# receiver

def frame_key(frame, row, column):
    return (frame * ROWS + row) * COLUMNS + column


class Receiver:
    """Pointer interpretation and per-channel events over the seen segments.

    segments is a list of ((frame, row, column) first, (frame, row, column)
    last) in line order; each starts at an alignment, which clears every
    channel's B3 state.
    """

    def __init__(self, line, loaded, segments):
        self.line = line
        self.entries = [entry.copy() for entry in loaded]
        self.segments = segments
        self.pointer_events = {}
        self.moved = set()
        self.interpreted = [(-1, [entry.copy() for entry in self.entries])]

    def seen(self, frame, row, column):
        key = frame_key(frame, row, column)
        for first, last in self.segments:
            if frame_key(*first) <= key <= frame_key(*last):
                return True
        return False

    def run_pointers(self):
        """Fill the line's schedule by interpreting every seen H1/H2."""
        line = self.line
        for frame in range(line.frames):
            previous = line.schedule[frame - 1]
            if not self.seen(frame, 3, 1):
                for channel in range(CHANNELS):
                    word = line.h1h2(frame, channel)
                    assert word == line.default_h1h2(frame, channel), (frame, channel)
                line.schedule[frame] = [(s, p, JUST_NONE) for s, p, _ in previous]
                continue
            assert self.seen(frame, 3, 0)
            states = []
            for channel in range(CHANNELS):
                entry = self.entries[channel]
                word = line.h1h2(frame, channel)
                event, moved = interpret(entry, word >> 8, word & 0xFF)
                if moved:
                    self.moved.add((frame, channel))
                if event is not None:
                    self.pointer_events[(frame, channel)] = event
                states.append((entry.state, entry.pointer, entry.justification))
            line.schedule[frame] = states
            self.interpreted.append((frame, [entry.copy() for entry in self.entries]))

    def entry_at(self, channel, position):
        """Pointer entry of a channel after every H1 and H2 up to position."""
        result = self.interpreted[0][1][channel]
        for frame, entries in self.interpreted[1:]:
            if frame_key(frame, 3, 1) <= frame_key(*position):
                result = entries[channel]
        return result

    def events(self, channel):
        """Events of one channel in order: (type, data, (frame, row, column))."""
        line = self.line
        result = []
        for first, last in self.segments:
            have_j1 = False
            latched_valid = False
            running = 0
            latched = 0
            for key in range(frame_key(*first), frame_key(*last) + 1):
                frame, rest = divmod(key, ROWS * COLUMNS)
                row, column = divmod(rest, COLUMNS)
                if row == 3 and column == 1 and (frame, channel) in self.pointer_events:
                    state, inc, dec, ndf = self.pointer_events[(frame, channel)]
                    data = state | (inc << 2) | (dec << 3) | (ndf << 4)
                    result.append((4, data, (frame, row, column)))
                # a pointer moved other than by justification ends the SPE
                if row == 3 and column == 1 and (frame, channel) in self.moved:
                    have_j1 = False
                    latched_valid = False
                state, pointer, justification = line.state(frame, row, channel)
                if state != NORM:
                    have_j1 = False
                    latched_valid = False
                spe, _, _, poh_row = marks(state, pointer, justification, row, column)
                if not spe:
                    continue
                value = line.tx_byte(frame, row, column, channel)
                if poh_row == 0:
                    latched_valid = have_j1
                    latched = running
                    running = value
                    have_j1 = True
                    result.append((0, value, (frame, row, column)))
                    continue
                running ^= value
                if poh_row == 1 and latched_valid:
                    result.append((1, popcount(value ^ latched), (frame, row, column)))
                elif poh_row == 2:
                    result.append((2, value, (frame, row, column)))
                elif poh_row == 3:
                    result.append((3, value, (frame, row, column)))
        return result


# path monitor

class CountingMode:
    """BLOCK_COUNT along the line.

    writes holds ((frame, row, column), value) pairs; an event at or after a
    write's line position counts by its value.  A core reset returns the bit
    to 0 from its position on.
    """

    def __init__(self, writes=(), resets=()):
        self.writes = sorted((frame_key(*position), value) for position, value in writes)
        self.resets = sorted(frame_key(*position) for position in resets)

    def at(self, position):
        key = frame_key(*position)
        value = 0
        last_reset = max([reset for reset in self.resets if reset <= key], default=-1)
        for written, written_value in self.writes:
            if last_reset <= written <= key:
                value = written_value
        return value

class PathState:
    FIELDS = (
        ("trace_run", 0, 6), ("trace_accepted", 6, 1), ("tim", 7, 1),
        ("c2_candidate", 8, 8), ("c2_count", 16, 3), ("plm", 19, 1), ("uneq", 20, 1),
        ("rdi_candidate", 21, 1), ("rdi_count", 22, 3), ("rdi", 25, 1),
        ("ais", 26, 1), ("lop", 27, 1),
    )

    def __init__(self, value=0):
        for name, low, width in self.FIELDS:
            setattr(self, name, (value >> low) & ((1 << width) - 1))

    def value(self):
        result = 0
        for name, low, width in self.FIELDS:
            result |= getattr(self, name) << low
        return result


class MonitorEntry:
    def __init__(self, expected=0, received=0, path=0, counters=0):
        self.expected = expected
        self.received = received
        self.path = PathState(path)
        self.counters = counters

    def counter(self, index):
        return (self.counters >> (16 * index)) & 0xFFFF

    def add(self, index, amount):
        value = min(self.counter(index) + amount, 0xFFFF)
        self.counters &= ~(0xFFFF << (16 * index))
        self.counters |= value << (16 * index)

    def apply(self, kind, data, expected_c2, block_count=0):
        path = self.path
        if kind == 0:
            leaving = self.received & 0xFF
            self.received = (self.received >> 8) | (data << 120)
            path.trace_run = min(path.trace_run + 1, 32) if data == leaving else 0
            window = [(self.received >> (8 * i)) & 0xFF for i in range(16)]
            if window[0] & 0x80 and crc7(window) == window[0] & 0x7F and path.trace_run >= 32:
                path.trace_accepted = 1
                path.tim = 1 if self.received != self.expected else 0
        elif kind == 1:
            self.add(0, min(data, 1) if block_count else data)
        elif kind == 2:
            if data == path.c2_candidate:
                path.c2_count = min(path.c2_count + 1, 5)
            else:
                path.c2_candidate = data
                path.c2_count = 1
            if path.c2_count == 5:
                path.uneq = 1 if data == 0x00 else 0
                path.plm = 1 if data not in (0x00, 0x01, expected_c2) else 0
        elif kind == 3:
            rdi = (data >> 3) & 1
            if rdi == path.rdi_candidate:
                path.rdi_count = min(path.rdi_count + 1, 5)
            else:
                path.rdi_candidate = rdi
                path.rdi_count = 1
            if path.rdi_count == 5:
                path.rdi = rdi
            rei = data >> 4
            if rei > 8:
                rei = 0
            self.add(1, min(rei, 1) if block_count else rei)
        elif kind == 4:
            state = data & 3
            path.ais = 1 if state == AIS else 0
            path.lop = 1 if state == LOP else 0
            self.add(2, (data >> 2) & 1)
            self.add(3, (data >> 3) & 1)

    def select(self, index):
        return (self.expected, self.received, self.path.value(), self.counters)[index]
