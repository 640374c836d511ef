"""Writes the testbench case files of tests/cases from the reference model.

Usage: python3 model/cases.py [output directory]
"""

import os
import sys

from hpt_model import (
    CHANNELS, COLUMNS, JUST_NONE, LANE_FRAME_BYTES, LANE_ROW_BYTES, LOP, NORM, AIS, ROWS,
    CountingMode, Line, MonitorEntry, PathState, PointerEntry, Receiver, channel_of, default_trace,
    filler, frame_key, lane_of, lane_position, local_of, scrambler_byte, trace_value,
)

BROADCAST = 8
DEFAULT_POINTER = 522
DEFAULT_ENTRY = PointerEntry(state=NORM, pointer=DEFAULT_POINTER)
RUN_END = (8, COLUMNS - 1)
# mapper byte of row 2 at which the fill of the framing run is issued
FILL_LEAD = 8576
PREROLL_BYTES = 256
LANE_PERIOD_PS = 3215
A1_WORD = 0xF6F6
A2_WORD = 0x2828
CORE_PERIOD_PS = 941
# the mode-change window of the interface, in core cycles and in STS-1 columns at the lane pins
MODE_WINDOW_CYCLES = 8192
COLUMN_CYCLES = 96 * (LANE_PERIOD_PS / 2) / CORE_PERIOD_PS
MODE_WINDOW_COLUMNS = int(-(-MODE_WINDOW_CYCLES // COLUMN_CYCLES))
# a byte this many columns clear of a zone's edge is placed in that zone; the bench measures it again
MODE_MARGIN = 4
# other B3 and G1 bytes of a checked channel this near the write are measured again by the bench
MODE_CLEAR = 30
MODE_OLD, MODE_NEW, MODE_INSIDE, MODE_EDGE, MODE_NONE = range(5)


def norm_word(pointer):
    return 0x6000 | pointer


def ndf_word(pointer):
    return 0x9000 | pointer


def inc_word(pointer):
    return 0x6000 | (pointer ^ 0x2AA)


def dec_word(pointer):
    return 0x6000 | (pointer ^ 0x155)


def byte_mask(*indices):
    return sum(0xFF << (8 * index) for index in indices)


def lane_offset_bytes(delay, phase):
    """Lag of a lane's reference in lane bytes: its delay in bits and its clock phase."""
    return delay / 8 + phase / (LANE_PERIOD_PS / 2)


def skew_bytes(lanes):
    offsets = [lane_offset_bytes(delay, phase) for delay, phase in lanes]
    return max(offsets) - min(offsets)


def stream_bits(values):
    bits = []
    for value in values:
        bits += [(value >> (7 - i)) & 1 for i in range(8)]
    return bits


def frame_starts(values):
    """Bit positions at which an A1 word is followed by an A2 word, as the framer matches them."""
    bits = stream_bits(values)
    word = lambda at: int("".join(map(str, bits[at:at + 16])), 2)
    return [at for at in range(len(bits) - 31) if word(at) == A1_WORD and word(at + 16) == A2_WORD]


class Case:
    def __init__(self, name, frames, lanes, segments, checkpoint):
        self.name = name
        self.frames = frames
        self.lanes = lanes
        self.segments = segments
        self.checkpoint = checkpoint
        self.fills = [(BROADCAST, 0, 95, DEFAULT_ENTRY.value())]
        self.h1h2 = {}
        self.c2 = {}
        self.g1 = {}
        self.traces = {}
        self.b3_errors = {}
        self.monitor_writes = []
        self.register_writes = []
        self.pointer_writes = []
        self.traffic_fills = []
        self.restart_delays = []
        self.expect_pointer = []
        self.expect_monitor = []
        self.expect_monitor_either = []
        self.expect_register = []
        self.expected_c2 = 0x02
        self.payload = {}
        self.freeze = None
        self.mode_writes = []
        self.mode_write = None
        self.core_resets = []
        self.core_restart = None
        self.expect_mode = []
        self.mode_bytes = []
        self.framer_resets = []

    def fill(self, target, first, last, entry):
        self.fills.append((target, first, last, entry.value()))

    def filled(self):
        entries = [None] * CHANNELS
        for target, first, last, value in self.fills:
            for lane in range(8):
                if target not in (lane, BROADCAST):
                    continue
                for local in range(first, last + 1):
                    entries[channel_of(lane, local)] = PointerEntry.from_value(value)
        return entries

    def build(self):
        # the line keeps the filled layout; a pointer write in traffic
        # changes the receiver's entry before the frame's H1
        line_entries = self.filled()
        self.loaded_entries = self.filled()
        for lane, local, value, _ in self.pointer_writes:
            self.loaded_entries[channel_of(lane, local)] = PointerEntry.from_value(value)
        for target, first, last, value, _ in self.traffic_fills:
            for lane in range(8):
                if target in (lane, BROADCAST):
                    for local in range(first, last + 1):
                        self.loaded_entries[channel_of(lane, local)] = PointerEntry.from_value(value)
        self.line = Line(self.frames, line_entries, self.h1h2, self.c2, self.g1,
                         self.traces, self.b3_errors, self.payload)
        self.receiver = Receiver(self.line, self.loaded_entries, self.segments)
        self.receiver.run_pointers()
        self.monitor = {}
        for channel, select, value in self.monitor_writes:
            entry = self.monitor.setdefault(channel, MonitorEntry())
            if select == 0:
                entry.expected = value
            elif select == 1:
                entry.received = value
            elif select == 2:
                entry.path = PathState(value)
            else:
                entry.counters = value

    def lane_pattern(self, lane, index, values):
        """Places the given lane bytes, as sent, from lane byte index on; every place must be filler."""
        probe = Line(self.frames, self.filled(), self.h1h2, self.c2, self.g1, self.traces, self.b3_errors)
        Receiver(probe, self.filled(), self.segments).run_pointers()
        for offset, value in enumerate(values):
            frame, rest = divmod(index + offset, LANE_FRAME_BYTES)
            row, j = divmod(rest, LANE_ROW_BYTES)
            column, channel = lane_position(lane, j)
            assert probe.tx_byte(frame, row, column, channel) == filler(frame, row, column, channel)
            self.payload[(frame, row, column, channel)] = value ^ scrambler_byte(row, column * 768 + channel)

    def counting_mode(self):
        return CountingMode(self.mode_writes, self.core_resets)

    def sweep_between(self, after, upto):
        """The first core reset later than line key after and not later than upto, or None."""
        for position in sorted(self.core_resets):
            if after < frame_key(*position) <= upto:
                return position
        return None

    def monitor_at(self, channel, position, mode=None):
        """Monitor entry of a channel after every event up to position, and the later events.

        mode gives BLOCK_COUNT for an event at a line position; a core reset sweeps the entry.
        """
        mode = mode or self.counting_mode().at
        entry = self.monitor.get(channel, MonitorEntry())
        result = MonitorEntry(entry.expected, entry.received, entry.path.value(), entry.counters)
        later = []
        done = -1
        for kind, data, where in self.receiver.events(channel):
            if frame_key(*where) <= frame_key(*position):
                if self.sweep_between(done, frame_key(*where)):
                    result = MonitorEntry()
                result.apply(kind, data, self.expected_c2, mode(where))
                done = frame_key(*where)
            else:
                later.append((kind, data, where))
        if self.sweep_between(done, frame_key(*position)):
            result = MonitorEntry()
        return result, later

    def next_change(self, channel, select, mask, entry, later, position):
        """Line position of the first later event or sweep that changes the masked bytes."""
        value = entry.select(select)
        mode = self.counting_mode().at
        probe = MonitorEntry(entry.expected, entry.received, entry.path.value(), entry.counters)
        done = frame_key(*position)
        for kind, data, where in later:
            swept = self.sweep_between(done, frame_key(*where))
            if swept:
                probe = MonitorEntry()
                if probe.select(select) & mask != value & mask:
                    return swept
            probe.apply(kind, data, self.expected_c2, mode(where))
            done = frame_key(*where)
            if probe.select(select) & mask != value & mask:
                return where
        return self.frames, 0, 0

    def add_monitor_check(self, channel, select, mask=(1 << 128) - 1, at=None):
        at = at or self.checkpoint
        for index, (other, other_select, _, other_mask, other_at, _) in enumerate(self.expect_monitor):
            if (other, other_select, other_at) == (channel, select, at):
                del self.expect_monitor[index]
                mask |= other_mask
                break
        position = self.checkpoint_position(channel, at)
        entry, later = self.monitor_at(channel, position)
        value = entry.select(select)
        until = self.next_change(channel, select, mask, entry, later, position)
        self.check_freeze(channel, select, until)
        self.expect_monitor.append((channel, select, value, mask, at, until))
        return value

    def check_freeze(self, channel, select, until):
        if self.freeze and until != (self.frames, 0, 0):
            # bytes already in the buffers are still processed after the lanes stop
            frame, row, j = self.freeze
            assert frame_key(*until) > frame_key(frame, row, j // 96 + 1), (channel, select, until)

    def add_mode_check(self, channel, mask):
        """Counters of a channel at the checkpoint around the write of BLOCK_COUNT in traffic.

        At most one B3 or G1 byte of the channel may fall in or near the write's window. The
        check holds the counters with that byte counted by the old value and by the new one,
        and the byte's zone; every other byte near the window is listed with its zone, which
        the bench measures again. Returns the zone of the byte of each kind nearest the write.
        """
        (write_frame, write_row, write_j), written = self.mode_write
        write_key = frame_key(write_frame, write_row, write_j // 96)
        kinds = [kind for kind, low in ((1, 0), (3, 16)) if mask & (0xFFFF << low)]
        position = self.checkpoint_position(channel, self.checkpoint)
        nominal = self.counting_mode().at
        old = nominal(divmod_key(write_key - 1))
        target = None
        zone = MODE_NONE
        nearest = {}
        for kind, _, where in self.receiver.events(channel):
            if kind not in kinds or frame_key(*where) > frame_key(*position):
                continue
            offset = frame_key(*where) - write_key
            placed = mode_zone(offset)
            if kind not in nearest or abs(offset) < nearest[kind][0]:
                nearest[kind] = (abs(offset), placed)
            if placed in (MODE_INSIDE, MODE_EDGE):
                assert target is None, (channel, where)
                target = where
                zone = placed
            elif -(MODE_WINDOW_COLUMNS + MODE_CLEAR) < offset < MODE_CLEAR:
                self.mode_bytes.append((channel,) + lane_byte_index(channel, where) + (placed,))
        values = []
        until = (self.frames, 0, 0)
        for counted in (old, written):
            entry, later = self.monitor_at(channel, position,
                                           lambda where, counted=counted: counted if where == target else nominal(where))
            values.append(entry.counters)
            until = min(until, self.next_change(channel, 3, mask, entry, later, position), key=lambda p: frame_key(*p))
        self.check_freeze(channel, 3, until)
        assert (values[0] & mask != values[1] & mask) == (target is not None), channel
        lane, index = lane_byte_index(channel, target) if target else (0, 0)
        self.expect_mode.append((channel, values[0], values[1], mask, self.checkpoint, until, lane, index, zone))
        return {kind: placed for kind, (_, placed) in nearest.items()}

    def checkpoint_position(self, channel, at):
        frame, row, j = at
        column = j // 96
        local = j % 96
        if local_of(channel) > local:
            column -= 1
        return frame, row, column

    def add_pointer_check(self, lane, local, mask=(1 << 64) - 1):
        # entries change at H1 and H2 only, so the value at the checkpoint holds to the next frame
        channel = channel_of(lane, local)
        value = self.receiver.entry_at(channel, self.checkpoint_position(channel, self.checkpoint)).value()
        self.expect_pointer.append((lane, local, value, mask))

    def samples(self):
        line = self.line
        picks = []
        for lane in (0, 3, 7):
            for frame in range(1, self.frames):
                base = frame * LANE_FRAME_BYTES
                picks += [(lane, base + 95), (lane, base + 96), (lane, base + 200),
                          (lane, base + 3 * 8640 + 5), (lane, base + 3 * 8640 + 101),
                          (lane, base + 300), (lane, base + 8640 + 290), (lane, base + 2 * 8640 + 300),
                          (lane, base + 4 * 8640 + 290), (lane, base + 8 * 8640 + 8639)]
        return [(lane, index, line.lane_byte(lane, index)) for lane, index in picks]

    def write(self, directory):
        line = self.line
        lines = ["# generated by model/cases.py from the reference model (make -C model); do not edit",
                 "case %s" % self.name, "frames %d" % self.frames]
        for lane, (delay, phase) in enumerate(self.lanes):
            lines.append("lane %d %d %d" % (lane, delay, phase))
        for lane, delay in enumerate(self.restart_delays):
            lines.append("restart_delay %d %d" % (lane, delay))
        for target, first, last, value in self.fills:
            lines.append("fill %d %d %d %016x" % (target, first, last, value))
        for address, value in self.register_writes:
            lines.append("reg %04x %02x" % (address, value))
        for channel, select, value in self.monitor_writes:
            lines.append("monwrite %d %d %032x" % (channel, select, value))
        for channel in sorted(self.c2):
            lines.append("c2 %d %02x" % (channel, self.c2[channel]))
        for channel in sorted(self.g1):
            lines.append("g1 %d %02x" % (channel, self.g1[channel]))
        for channel in sorted(self.traces):
            lines.append("trace %d %032x" % (channel, trace_value(self.traces[channel])))
        for (frame, channel), word in sorted(self.h1h2.items()):
            lines.append("h1h2 %d %d %04x" % (frame, channel, word))
        base = line.schedule[-1]
        for frame in range(self.frames):
            for channel in range(CHANNELS):
                state, pointer, justification = line.schedule[frame][channel]
                previous = line.schedule[frame - 1][channel]
                if (state, pointer) != previous[:2] or justification != JUST_NONE:
                    lines.append("state %d %d %d %d %d" % (frame, channel, state, pointer, justification))
        for (frame, channel), mask in sorted(self.b3_errors.items()):
            lines.append("b3err %d %d %02x" % (frame, channel, mask))
        for (frame, row, column, channel), value in sorted(self.payload.items()):
            lines.append("payload %d %d %d %d %02x" % (frame, row, column, channel, value))
        if self.mode_write:
            lines.append("mode_write %d %d %d %02x" % (self.mode_write[0] + (self.mode_write[1],)))
        if self.core_restart:
            lines.append("core_reset %d %d %d %d" % self.core_restart)
        for lane, local, value, position in self.pointer_writes:
            lines.append("ptrwrite %d %d %016x %d %d %d" % ((lane, local, value) + position))
        for target, first, last, value, position in self.traffic_fills:
            lines.append("ptrfill %d %d %d %016x %d %d %d" % ((target, first, last, value) + position))
        for lane, index, value in self.samples():
            lines.append("sample %d %d %02x" % (lane, index, value))
        lines.append("checkpoint %d %d %d" % self.checkpoint)
        if self.freeze:
            lines.append("freeze %d %d %d" % self.freeze)
        for lane, local, value, mask in self.expect_pointer:
            lines.append("expect_ptr %d %d %016x %016x" % (lane, local, value, mask))
        # in traffic the checks go by the time their value holds, with the lanes stopped by select and channel
        order = (lambda x: (x[4], x[1], x[0])) if self.freeze else (lambda x: (x[4], x[5], x[1], x[0]))
        for channel, select, value, mask, at, until in sorted(self.expect_monitor, key=order):
            lines.append("expect_mon %d %d %032x %032x %d %d %d %d %d %d" % ((channel, select, value, mask) + at + until))
        for channel, select, before, after, position in self.expect_monitor_either:
            lines.append("expect_mon_either %d %d %032x %032x %d %d %d" % ((channel, select, before, after) + position))
        for channel, lane, index, zone in self.mode_bytes:
            lines.append("mode_byte %d %d %d %d" % (channel, lane, index, zone))
        for channel, before, after, mask, at, until, lane, index, zone in self.expect_mode:
            lines.append("expect_mode %d %016x %016x %016x %d %d %d %d %d %d %d %d %d"
                         % ((channel, before, after, mask) + at + until + (lane, index, zone)))
        for address, value, mask in self.expect_register:
            lines.append("expect_reg %04x %02x %02x" % (address, value, mask))
        for reset in self.framer_resets:
            lines.append("framer_reset %d %d %d %d %d %d %d" % reset)
        lines.append("end")
        with open(os.path.join(directory, self.name + ".txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def divmod_key(key):
    frame, rest = divmod(key, ROWS * COLUMNS)
    return (frame,) + divmod(rest, COLUMNS)


def lane_byte_index(channel, position):
    """Lane and lane byte index of a channel's byte at a line position."""
    frame, row, column = position
    line_column = column * 768 + channel
    j = 2 * (line_column // 16) + line_column % 2
    assert lane_position(lane_of(channel), j) == (column, channel)
    return lane_of(channel), frame * LANE_FRAME_BYTES + row * LANE_ROW_BYTES + j


def mode_zone(offset):
    """Zone of a byte offset columns after the write of BLOCK_COUNT, as the case places it."""
    if offset <= -(MODE_WINDOW_COLUMNS + MODE_MARGIN):
        return MODE_OLD
    if offset >= 1 + MODE_MARGIN:
        return MODE_NEW
    if -(MODE_WINDOW_COLUMNS - MODE_MARGIN) <= offset <= 1 - MODE_MARGIN:
        return MODE_INSIDE
    return MODE_EDGE


def lanes_for(delays, phases):
    return list(zip(delays, phases))


def common_status_checks(case):
    case.expect_register.append((0x0001, 0x01, 0x0B))
    for lane in range(8):
        case.expect_register.append((0x1000 + 0x100 * lane, 0x01, 0x17))
        case.expect_register.append((0x1002 + 0x100 * lane, 0x00, 0xFF))


def workload():
    # 24 bytes between lane 0 and lane 7, lane 7 lagging by almost a word
    delays = [8, 48, 81, 18, 147, 116, 181, 200]
    phases = [0, 1400, 2600, 700, 2100, 300, 1800, 3200]
    case = Case("workload", 2, lanes_for(delays, phases), [((1, 0, 1), (1,) + RUN_END)], (1, 2, 480))
    case.build()
    for channel in (0, 385, 767, 262):
        case.add_monitor_check(channel, 1, at=(1, 0, 600))
    for channel in (0, 385):
        case.add_monitor_check(channel, 2, at=(1, 0, 600))
    for channel in (767, 262, 500):
        case.add_monitor_check(channel, 2)
    common_status_checks(case)
    return case


def exit_case():
    # lane 1 earliest and lane 5 latest by 24 bytes with the clock phases; bit offsets 6, 7, 9 to 13 and 15
    delays = [22, 7, 45, 105, 63, 188, 10, 91]
    phases = [2500, 100, 900, 3100, 1600, 2400, 2900, 1200]
    assert 24.0 <= skew_bytes(lanes_for(delays, phases)) < 24.5
    case = Case("exit", 2, lanes_for(delays, phases), [((1, 0, 1), (1,) + RUN_END)], (1, 3, 200))
    classes = {
        72: (PointerEntry(state=NORM, pointer=522), lambda lane: 0x8000 | (150 + 30 * lane)),
        73: (PointerEntry(state=NORM, pointer=522), lambda lane: 0xB000 | (610 - 20 * lane)),
        74: (PointerEntry(state=NORM, pointer=522), lambda lane: 0xD000 | (35 + 50 * lane)),
        80: (PointerEntry(state=NORM, pointer=522), lambda lane: inc_word(522)),
        81: (PointerEntry(state=NORM, pointer=522), lambda lane: dec_word(522)),
        82: (PointerEntry(state=NORM, pointer=522), lambda lane: ndf_word(100 + 40 * lane)),
        83: (PointerEntry(state=NORM, pointer=522, ais_count=2), lambda lane: 0xFFFF),
        84: (PointerEntry(state=NORM, pointer=522, inv_count=7), lambda lane: 0x0000 | 522),
        85: (PointerEntry(state=LOP, pointer=522, candidate=300, candidate_count=2),
             lambda lane: norm_word(300)),
        86: (PointerEntry(state=AIS, pointer=522, ais_count=3), lambda lane: ndf_word(400)),
        87: (PointerEntry(state=NORM, pointer=522, ndf_run=7, ndf_count=3), lambda lane: ndf_word(200)),
        88: (PointerEntry(state=LOP), lambda lane: norm_word(522)),
        89: (PointerEntry(state=NORM, pointer=522, ais_count=1), lambda lane: 0xFFFF),
        90: (PointerEntry(state=NORM, pointer=522), lambda lane: norm_word(700)),
        91: (PointerEntry(state=NORM, pointer=0), lambda lane: dec_word(0)),
        92: (PointerEntry(state=NORM, pointer=522), lambda lane: ndf_word(900)),
        93: (PointerEntry(state=NORM, pointer=522, inv_count=5, candidate=17, candidate_count=1),
             lambda lane: norm_word(522)),
        94: (PointerEntry(state=AIS, pointer=522, ais_count=3), lambda lane: 0xFFFF),
        95: (PointerEntry(state=NORM, pointer=781, inc_count=254), lambda lane: inc_word(781)),
    }
    # each class in one partition, and a few more justifications spread over the banks; every
    # other channel stays in NORM at pointer 522, so every pointer event of the run is on one of these
    placed = [(local % 8, local) for local in classes] + [(3, 3), (0, 40), (7, 71)]
    for lane, local in placed:
        if local in classes:
            entry, word = classes[local]
            case.fill(lane, local, local, entry)
            case.h1h2[(1, channel_of(lane, local))] = word(lane)
        else:
            case.h1h2[(1, channel_of(lane, local))] = inc_word(522) if lane % 2 else dec_word(522)
    case.monitor_writes.append((channel_of(2, 86), 2, 1 << 26))
    case.monitor_writes.append((channel_of(5, 85), 2, 1 << 27))
    case.build()
    # the whole pointer entry, AIS-P and LOP-P, and the low bytes of the increment and decrement
    # counts of each of those channels
    for lane, local in placed:
        mask = PointerEntry.mask("ndf_run") if local == 87 else (1 << 64) - 1
        case.add_pointer_check(lane, local, mask)
        channel = channel_of(lane, local)
        case.add_monitor_check(channel, 2, byte_mask(3))
        case.add_monitor_check(channel, 3, byte_mask(4, 6))
    common_status_checks(case)
    return case


def monitor_case():
    delays = [15, 30, 57, 4, 77, 39, 100, 66]
    phases = [700, 2300, 100, 1900, 3000, 1300, 500, 2700]
    case = Case("monitor", 2, lanes_for(delays, phases), [((1, 0, 1), (1,) + RUN_END)], (1, 0, 600))
    case.expected_c2 = 0x13
    case.register_writes.append((0x0003, 0x13))
    case.fill(BROADCAST, 40, 47, PointerEntry(state=NORM, pointer=348))
    case.fill(BROADCAST, 48, 55, PointerEntry(state=NORM, pointer=261))
    checks = []

    # trace: accepted, mismatched, bad CRC, run not reached, run broken
    for index, (lane, local) in enumerate(((0, 5), (3, 6), (6, 7), (1, 8), (4, 9), (7, 10))):
        channel = channel_of(lane, local)
        trace = default_trace(channel)
        if index == 2:
            trace[0] ^= 0x01
        case.traces[channel] = trace
        received = [trace[15]] + trace[0:15]
        received_value = 0
        for position, byte in enumerate(received):
            received_value |= byte << (8 * position)
        expected = trace_value(trace)
        if index == 1:
            expected ^= 0x5A << 40
        run = 31 if index != 3 else 30
        if index == 4:
            received_value ^= 0x01
        case.monitor_writes.append((channel, 0, expected))
        case.monitor_writes.append((channel, 1, received_value))
        case.monitor_writes.append((channel, 2, run))
        checks.append((channel, (1, 2) if index < 2 else (2,)))

    # C2: unequipped, equipped, expected, mismatch, candidate change
    # the last one reaches only four equal frames
    for index, (lane, local, c2, candidate, count) in enumerate((
            (0, 40, 0x00, 0x00, 4), (2, 41, 0x01, 0x01, 4), (5, 42, 0x13, 0x13, 4),
            (7, 43, 0x04, 0x04, 4), (3, 44, 0x04, 0x05, 4), (6, 45, 0x13, 0x13, 4),
            (1, 46, 0x07, 0x07, 3))):
        channel = channel_of(lane, local)
        case.c2[channel] = c2
        path = (candidate << 8) | (count << 16)
        if index == 5:
            path |= 1 << 19
        case.monitor_writes.append((channel, 2, path))
        checks.append((channel, (2,)))

    # G1: RDI raised, RDI cleared, REI counted and not counted, counter saturation
    for index, (lane, local, g1, rdi_candidate, rdi, count, counters) in enumerate((
            (1, 48, 0x58, 1, 0, 4, 0x0000_0000_0000_0000), (4, 49, 0x30, 0, 1, 4, 0x0000_0000_0007_0000),
            (7, 50, 0x98, 1, 0, 4, 0), (2, 51, 0x80, 0, 0, 4, 0x0000_0000_FFFC_0000),
            (5, 52, 0x08, 1, 1, 4, 0x0003_0002_0000_0001), (0, 53, 0x08, 1, 0, 3, 0))):
        channel = channel_of(lane, local)
        case.g1[channel] = g1
        path = (rdi_candidate << 21) | (count << 22) | (rdi << 25)
        case.monitor_writes.append((channel, 2, path))
        case.monitor_writes.append((channel, 3, counters))
        checks.append((channel, (2, 3)))
    # decrement burst on the channels at pointer 522 that no check above uses
    # the G1 byte then rides in H3, one column after the channel's H2, while the partition still
    # offers its pointer events one every five or six cycles. From about local channel 20 on, a
    # channel holds both events at once and offers them back to back to its bank.
    burst = [local for local in range(96) if not 5 <= local <= 10 and not 40 <= local <= 55]
    for lane in range(8):
        for local in burst:
            case.h1h2[(1, channel_of(lane, local))] = dec_word(522)
    false_frame_starts(case)
    case.build()
    for channel, selects in checks:
        for select in selects:
            case.add_monitor_check(channel, select)

    # path state of every burst channel of partition 4 after the burst: the C2 count and the
    # RDI candidate and count that the G1 event wrote just ahead of the pointer event
    for local in burst:
        case.add_monitor_check(channel_of(4, local), 2, byte_mask(2), at=(1, 3, 2000))
    common_status_checks(case)
    return case


def false_frame_starts(case):
    """A1 and A2 words in the lane streams away from the frame start, which the framers must ignore."""
    first = LANE_FRAME_BYTES - PREROLL_BYTES

    # in the preroll, after the preset: an A1 word and an A2 word with bit 14 set, at lane 0's bit
    # offset 15, which must not be taken for the frame start
    delay = case.lanes[0][0]
    index = first + 100
    assert (8 * (index + 2 - first) + delay) % 16 == 15
    case.lane_pattern(0, index, [0xF6, 0xF6, 0x68, 0x28])

    # in frame 1 row 0 after the lanes are locked: a whole A1 and A2 pattern in lane 3's payload
    case.lane_pattern(3, LANE_FRAME_BYTES + 400, [0xF6, 0xF6, 0x28, 0x28])

    line = Line(case.frames, case.filled(), case.h1h2, case.c2, case.g1, case.traces, case.b3_errors,
                case.payload)
    Receiver(line, case.filled(), case.segments).run_pointers()
    for lane, expected in ((0, []), (3, [8 * (LANE_FRAME_BYTES + 400 - first)])):
        values = [line.lane_byte(lane, index) for index in range(first, LANE_FRAME_BYTES + 600)]
        found = [at for at in frame_starts(values) if at != 8 * (96 - 2 + PREROLL_BYTES)]
        assert found == expected, (lane, found)


def b3_case():
    # a restart in frame 1, then complete SPEs from frame 2's J1 to frame 3's
    delays = [31, 0, 12, 60, 93, 45, 150, 75]
    phases = [1000, 3000, 200, 2200, 1500, 2800, 600, 1700]
    segments = [((1, 0, 1), (1, 0, 50)), ((2, 0, 1), (3,) + RUN_END)]
    case = Case("b3", 4, lanes_for(delays, phases), segments, (3, 1, 480))
    case.freeze = (3, 1, 6000)
    masks = (0x00, 0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F, 0xFF, 0x80, 0x81, 0x18, 0x5A, 0xA5, 0x10, 0x24)
    groups = {
        "partial": range(16, 24),
        "complete": range(64, 80),
        "ndf": range(80, 84),
        "increment": range(84, 88),
        "decrement": range(88, 92),
        "new pointer": range(92, 94),
    }
    # the loaded H1 byte followed by this frame's H1 (0x62) reads as an increment of 522, so that
    # a pointer event taken in the H1 cycle instead of the H2 cycle shows in the counters
    case.fills = [(BROADCAST, 0, 95, PointerEntry(state=NORM, pointer=522, h1=0x61).value())]
    picks = []
    for lane in range(8):
        grouped = set()
        for name, locals_ in groups.items():
            # NDF and new pointer in the even partitions, whose B3 is then not counted
            if name in ("ndf", "new pointer") and lane % 2:
                continue
            if name == "new pointer":
                case.fill(lane, 92, 93, PointerEntry(state=NORM, pointer=522, h1=0x61, candidate=520,
                                                     candidate_count=2))
            for offset, local in enumerate(locals_):
                grouped.add(local)
                channel = channel_of(lane, local)
                mask = masks[(3 * offset + lane) % 16]
                if name != "complete" and not mask:
                    mask = 0x11
                if name == "partial":
                    # the SPE that the restart cut: never counted
                    case.b3_errors[(1, channel)] = 0x33
                if mask:
                    case.b3_errors[(2, channel)] = mask
                if name == "ndf":
                    case.h1h2[(2, channel)] = ndf_word(522)
                elif name == "increment":
                    case.h1h2[(2, channel)] = inc_word(522)
                elif name == "decrement":
                    case.h1h2[(2, channel)] = dec_word(522)
                elif name == "new pointer":
                    case.h1h2[(2, channel)] = norm_word(520)
                spread = {"partial": 16, "complete": 16, "new pointer": 4}.get(name, 8)
                if (offset + lane) % spread == 0:
                    picks.append(channel)
        # one channel in AIS, which makes the number of SPE bytes that the partition carries between
        # two J1 bytes of a channel even, so that a fault of a parity register that every SPE byte
        # of the partition clocks does not cancel out
        in_ais = 24 + 5 * lane
        grouped.add(in_ais)
        case.fill(lane, in_ais, in_ais, PointerEntry(state=AIS, pointer=522, ais_count=3, h1=0xFF))
        # every other channel has 1 to 8 errors
        for local in range(96):
            if local not in grouped:
                case.b3_errors[(2, channel_of(lane, local))] = masks[(5 * local + lane) % 16] or 0x42

    # C2 and G1 of every channel differ from those of each channel one index bit away
    for channel in range(CHANNELS):
        lane, local = (channel % 16) // 2, local_of(channel)
        weight = bin(local).count("1")
        case.c2[channel] = 0x20 + 8 * lane + weight
        rei = 1 + (3 * weight + lane) % 8
        case.g1[channel] = (rei << 4) | ((weight & 1) << 3) | (local & 7)
    case.build()
    for channel in picks:
        case.add_monitor_check(channel, 3, byte_mask(0, 1, 2, 4, 6))
    for lane in (1, 6):
        case.add_pointer_check(lane, 70)
        case.add_pointer_check(lane, 85)
    common_status_checks(case)

    # every local channel once, in a partition where its B3 is counted, read with the lanes stopped:
    # the newest J1 byte, the C2, RDI, AIS-P and LOP-P state, and the B3 error, REI-P and
    # justification counts, which together show every field of the B3 unit and holding registers
    for local in range(96):
        for step in range(8):
            lane = (3 * local + step) % 8
            channel = channel_of(lane, local)
            entry, _ = case.monitor_at(channel, case.checkpoint_position(channel, case.checkpoint))
            if entry.counter(0):
                break
        else:
            raise AssertionError("no partition counts the B3 of local channel %d" % local)
        case.add_monitor_check(channel, 1, byte_mask(15))
        case.add_monitor_check(channel, 2, byte_mask(1, 2, 3))
        case.add_monitor_check(channel, 3, byte_mask(0, 2, 4, 6))
    return case


def regaccess_case():
    delays = [40, 3, 26, 11, 56, 90, 19, 71]
    phases = [1700, 200, 2900, 800, 2400, 1100, 3100, 500]
    case = Case("regaccess", 2, lanes_for(delays, phases), [((1, 0, 1), (1, 2, 89))], (1, 0, 8500))
    # pointer groups of 16 channels a partition, their J1 bytes ten columns apart
    for group in range(1, 5):
        case.fill(BROADCAST, 16 * group, 16 * group + 15, PointerEntry(state=NORM, pointer=522 + 10 * group))
    targets = [(0, 2), (4, 20), (1, 36), (6, 50), (2, 66)]
    for lane, local in targets:
        channel = channel_of(lane, local)
        j1 = default_trace(channel)[15]
        received = 0x0123456789ABCDEF_FEDCBA98765432 << 8 | j1
        case.monitor_writes.append((channel, 1, received))
        case.monitor_writes.append((channel, 2, 5))
    written = [
        (2, 10, PointerEntry(state=AIS, pointer=522, ais_count=3), (1, 0, 5800)),
        (5, 11, PointerEntry(state=NORM, pointer=600), (1, 0, 6100)),
        (0, 93, PointerEntry(state=LOP), (1, 0, 6400)),
        (7, 1, PointerEntry(state=NORM, pointer=600, inc_count=9), (1, 0, 6700)),
    ]
    for lane, local, entry, position in written:
        case.pointer_writes.append((lane, local, entry.value(), position))
    case.build()
    for lane, local, entry, _ in written:
        case.expect_pointer.append((lane, local, entry.value(), (1 << 64) - 1))
    for lane, local in targets:
        channel = channel_of(lane, local)
        before = case.monitor[channel].path.value()
        pointer = case.line.schedule[0][channel][1]
        column = 3 + pointer - 522
        after, _ = case.monitor_at(channel, (1, 0, column))
        assert after.path.value() != before
        case.expect_monitor_either.append((channel, 2, before, after.path.value(), (1, 0, column)))
    for lane, local in targets:
        case.add_monitor_check(channel_of(lane, local), 2)
        case.add_monitor_check(channel_of(lane, local), 1)
    common_status_checks(case)
    return case


def skew_case():
    # 24 bytes between lanes 0 and 1; the first phase of the run adds 48 bytes to lane 3
    delays = [0, 192, 64, 128, 130, 77, 33, 180]
    phases = [0, 3200, 1600, 2400, 800, 2000, 400, 2800]
    segments = [((2, 0, 1), (2, 0, 14)), ((4, 0, 1), (4, 0, 14)), ((5, 0, 1), (5, 0, 14))]
    case = Case("skew", 6, lanes_for(delays, phases), segments, (5, 0, 1000))
    case.build()
    for lane in (0, 3):
        case.add_pointer_check(lane, 0)
    return case


def reset_case():
    delays = [14, 70, 5, 120, 37, 99, 61, 82]
    phases = [300, 1900, 2700, 1100, 0, 2300, 3100, 1500]
    case = Case("reset", 2, lanes_for(delays, phases), [((1, 0, 1), (1, 0, 60))], (1, 0, 3000))
    case.fill(BROADCAST, 30, 33, PointerEntry(state=NORM, pointer=100, inc_count=5, dec_count=6, ndf_count=2))
    case.build()
    for lane in (0, 6):
        case.add_pointer_check(lane, 31)
        case.add_pointer_check(lane, 50)
    return case


def framing_case():
    # the framers find frame 1, lose it to a slip of the streams and lock on
    # frame 3 by themselves; lanes within two bytes, so that a held lane clock
    # empties that lane's deskew
    delays = [0, 5, 11, 2, 14, 7, 9, 13]
    phases = [3200, 1800, 300, 2100, 700, 2600, 1400, 0]
    segments = [((3, 0, 1), (3, 3, 10)), ((4, 0, 1), (4, 0, 20))]
    case = Case("framing", 5, lanes_for(delays, phases), segments, (4, 0, 1500))

    # the restart has the workload's lanes mirrored and lane 0 five bytes later, so
    # that lane 7, the earliest, holds a full deskew with its reference word at the head
    case.restart_delays = [240, 181, 116, 147, 18, 81, 48, 8]

    # a fill of every channel that meets the H1 and H2 write-backs of frame 3;
    # before H1, between H1 and H2 or after H2 it leaves the same entry
    moved = PointerEntry(state=NORM, pointer=100, h1=0x60)
    case.traffic_fills.append((BROADCAST, 0, 95, moved.value(), (3, 2, FILL_LEAD)))
    for channel in range(CHANNELS):
        case.h1h2[(3, channel)] = norm_word(100)
    case.build()
    for lane in range(8):
        case.add_pointer_check(lane, 0)
        case.add_pointer_check(lane, 95 - 9 * lane)
    common_status_checks(case)
    return case


def error_mask(count, turn):
    """B3 error mask with count bits set, turned left by turn bits."""
    bits = (1 << count) - 1
    turn %= 8
    return ((bits << turn) | (bits >> (8 - turn))) & 0xFF


def spread(used):
    """Channels spread over the partitions, banks and local channels, skipping used ones."""
    for index in range(CHANNELS):
        channel = (97 * index + 5) % CHANNELS
        if channel not in used:
            used.add(channel)
            yield channel


def block_count_case():
    # BLOCK_COUNT is set before the lanes start, and frame 2's B3 bytes are the first that count
    delays = [50, 12, 95, 33, 140, 7, 70, 118]
    phases = [2600, 400, 1500, 3000, 900, 2100, 100, 1800]
    assert skew_bytes(lanes_for(delays, phases)) < 24
    case = Case("block_count", 3, lanes_for(delays, phases), [((1, 0, 1), (2,) + RUN_END)], (2, 1, 480))
    case.freeze = (2, 1, 6000)
    case.expected_c2 = 0x13
    case.register_writes += [(0x0003, 0x13), (0x0005, 0x01)]
    case.mode_writes.append(((0, 0, 0), 1))
    pick = spread(set())
    checks = []

    # every B3 error count and every REI-P value
    for index in range(18):
        channel = next(pick)
        if index % 9:
            case.b3_errors[(1, channel)] = error_mask(index % 9, channel)
        case.g1[channel] = ((index % 16) << 4) | (channel & 7)
        checks.append((channel, 3, byte_mask(0, 1, 2, 3)))

    # saturation: B3 count and errors, REI-P count and value
    for b3, errors, rei, far_end in ((0xFFFE, 3, 0xFFFE, 8), (0xFFFF, 8, 0xFFFF, 1), (0xFFFE, 0, 0xFFFE, 0),
                                     (0xFFFE, 1, 0xFFFE, 9), (0xFFFD, 5, 0xFFFD, 15)):
        channel = next(pick)
        if errors:
            case.b3_errors[(1, channel)] = error_mask(errors, channel)
        case.g1[channel] = far_end << 4
        case.monitor_writes.append((channel, 3, (0x0102 << 48) | (0x0304 << 32) | (rei << 16) | b3))
        checks.append((channel, 3, byte_mask(*range(8))))

    # pointer events of frame 1 (AIS, LOP, increment, decrement, NDF, recovery from LOP) with
    # AIS-P and LOP-P preset to the other value and the justification counts near saturation
    both = (1 << 26) | (1 << 27)
    for entry, word, path, counters, errors in (
            (PointerEntry(state=NORM, pointer=522, ais_count=2), 0xFFFF, 1 << 27, 0, 0),
            (PointerEntry(state=NORM, pointer=522, inv_count=7), 522, 1 << 26, 0, 0),
            (PointerEntry(state=NORM, pointer=522), inc_word(522), both, 0xFFFE << 32, 4),
            (PointerEntry(state=NORM, pointer=522), dec_word(522), both, (0xFFFF << 48) | (0x0010 << 32), 7),
            (PointerEntry(state=NORM, pointer=522), ndf_word(300), 1 << 27, 0, 5),
            (PointerEntry(state=LOP, pointer=522, candidate=300, candidate_count=2), norm_word(300), 1 << 27, 0, 0)):
        channel = next(pick)
        case.fill(lane_of(channel), local_of(channel), local_of(channel), entry)
        case.h1h2[(1, channel)] = word
        case.monitor_writes.append((channel, 2, path))
        if counters:
            case.monitor_writes.append((channel, 3, counters))
        if errors:
            case.b3_errors[(1, channel)] = error_mask(errors, channel)
        checks += [(channel, 2, byte_mask(3)), (channel, 3, byte_mask(*range(8)))]

    # RDI-P: G1, RDI candidate, count and RDI-P before the event
    for g1, candidate, count, rdi in ((0x08, 1, 4, 0), (0x58, 1, 4, 0), (0x98, 1, 4, 0), (0x00, 0, 4, 1),
                                      (0x08, 1, 3, 0), (0x88, 0, 4, 1)):
        channel = next(pick)
        case.g1[channel] = g1
        case.monitor_writes.append((channel, 2, (candidate << 21) | (count << 22) | (rdi << 25)))
        checks += [(channel, 2, byte_mask(2, 3)), (channel, 3, byte_mask(2, 3))]

    # C2: C2, candidate, count, PLM-P and UNEQ-P before the event
    for c2, candidate, count, plm, uneq in ((0x00, 0x00, 4, 1, 0), (0x01, 0x01, 4, 1, 1), (0x13, 0x13, 4, 1, 0),
                                            (0x04, 0x04, 4, 0, 1), (0x18, 0x18, 4, 0, 0), (0xF6, 0xF6, 4, 0, 0),
                                            (0x12, 0x12, 3, 0, 0), (0x05, 0x04, 4, 1, 0)):
        channel = next(pick)
        case.c2[channel] = c2
        case.monitor_writes.append((channel, 2, (candidate << 8) | (count << 16) | (plm << 19) | (uneq << 20)))
        checks.append((channel, 2, byte_mask(1, 2)))

    # trace acceptance on frame 1's J1: matched, mismatched, bad CRC-7, run one short
    for index in range(4):
        channel = next(pick)
        trace = default_trace(channel)
        if index == 2:
            trace[0] ^= 0x01
        case.traces[channel] = trace
        expected = trace_value(trace)
        if index == 1:
            expected ^= 0x5A << 40
        case.monitor_writes.append((channel, 0, expected))
        case.monitor_writes.append((channel, 1, trace_value([trace[15]] + trace[0:15])))
        case.monitor_writes.append((channel, 2, 31 if index != 3 else 30))
        checks += [(channel, 1, (1 << 128) - 1), (channel, 2, byte_mask(0))]
    case.build()
    for channel, select, mask in checks:
        case.add_monitor_check(channel, select, mask)
    common_status_checks(case)
    case.expect_register.append((0x0005, 0x01, 0xFF))
    return case


def mode_change_case():
    delays = [9, 88, 41, 130, 64, 20, 101, 150]
    phases = [1200, 2800, 600, 2000, 3100, 300, 1600, 2400]
    assert skew_bytes(lanes_for(delays, phases)) < 24
    case = Case("mode_change", 3, lanes_for(delays, phases), [((1, 0, 1), (2,) + RUN_END)], (2, 5, 480))
    case.freeze = (2, 5, 6000)
    case.mode_write = ((2, 2, 40 * 96), 1)
    case.mode_writes.append(((2, 2, 40), 1))

    # pointers 522 + k put frame 2's first counted B3 byte, and pointers 348 + k frame 2's G1 byte,
    # at row 1 column 3 + k (row 2 column k - 84 from k = 87), 127 - k columns before the write
    # for k up to 86 and 124 - k columns before it from there
    zones = (
        (MODE_OLD, (10, 35, 60, 72)),
        (MODE_EDGE, (75, 79, 124, 126)),
        (MODE_INSIDE, (82, 86, 95, 110, 121)),
        (MODE_NEW, (129, 131, 140, 160, 172)),
    )
    cursor = [0] * 8
    fills = 0
    placed = []
    for base, outer in ((522, list(range(9))), (348, [0, 1, 2, 5, 8, 9, 12, 15])):
        for zone, offsets in zones:
            # B3 counts 0 to 8 and REI-P values of each kind in the outer zones; in and near the
            # window values that the modes count apart
            values = outer if zone in (MODE_OLD, MODE_NEW) else [2 + i for i in range(len(offsets))]
            for turn, k in enumerate(offsets):
                share = values[turn::len(offsets)]
                lane = fills % 8
                fills += 1
                first = cursor[lane]
                cursor[lane] += len(share)
                case.fill(lane, first, first + len(share) - 1, PointerEntry(state=NORM, pointer=base + k))
                for local, value in zip(range(first, first + len(share)), share):
                    channel = channel_of(lane, local)
                    if base == 522:
                        if value:
                            case.b3_errors[(1, channel)] = error_mask(value, channel)
                        case.g1[channel] = (((local + lane) % 16) << 4) | (channel & 7)
                    else:
                        case.g1[channel] = (value << 4) | (channel & 7)
                    placed.append((channel, 1 if base == 522 else 3, zone))

    # counters that the write must leave as they are
    old_side = [channel for channel, kind, zone in placed if kind == 1 and zone == MODE_OLD]
    new_side = [channel for channel, kind, zone in placed if kind == 1 and zone == MODE_NEW]
    preloaded = {old_side[1]: 0x1234_ABCD_FFF0_7FFE, new_side[2]: 0x0001_0002_FFFE_7FFF}
    for channel, value in preloaded.items():
        case.monitor_writes.append((channel, 3, value))
    case.build()
    for channel, kind, zone in placed:
        mask = byte_mask(*range(8)) if channel in preloaded else byte_mask(0, 1, 2, 3)
        assert case.add_mode_check(channel, mask)[kind] == zone, channel
    common_status_checks(case)
    case.expect_register.append((0x0005, 0x01, 0xFF))
    return case


def block_reset_case():
    delays = [77, 24, 3, 110, 58, 135, 46, 90]
    phases = [500, 2200, 2900, 1000, 1700, 200, 3000, 1300]
    assert skew_bytes(lanes_for(delays, phases)) < 24
    segments = [((1, 0, 1), (1, 5, 0)), ((2, 0, 1), (2,) + RUN_END)]
    case = Case("block_reset", 3, lanes_for(delays, phases), segments, (2, 3, 1000))
    case.expected_c2 = 0x5A
    case.register_writes += [(0x0003, 0x5A), (0x0005, 0x01)]
    case.mode_writes.append(((0, 0, 0), 1))
    # a core reset when the mapper reaches row 5 of frame 1, after which the lanes start on frame 2
    case.core_resets.append((1, 5, 0))
    case.core_restart = (1, 5, 0, 2)
    pick = spread(set())
    channels = [next(pick) for _ in range(32)]
    for index, channel in enumerate(channels):
        case.g1[channel] = ((index % 16) << 4) | (channel & 7)
    case.build()
    for at in ((1, 3, 1000), (2, 3, 1000)):
        for channel in channels:
            case.add_monitor_check(channel, 3, byte_mask(2, 3), at=at)
    common_status_checks(case)
    case.expect_register.append((0x0005, 0x00, 0xFF))
    return case


# path state bits of C2 (candidate, count, PLM-P, UNEQ-P) and of RDI (candidate, count, RDI-P)
C2_FIELDS = ((1 << 13) - 1) << 8
RDI_FIELDS = ((1 << 5) - 1) << 21


def rotated(trace, turn):
    return trace[turn:] + trace[:turn]


def h3_overhead_case():
    # decrements in frame 3 from pointers whose H3 byte then carries J1, B3, C2 or G1
    delays = [20, 64, 5, 99, 42, 130, 77, 11]
    phases = [900, 2500, 1300, 300, 2900, 1700, 100, 2200]
    assert skew_bytes(lanes_for(delays, phases)) < 24
    case = Case("h3_overhead", 4, lanes_for(delays, phases), [((1, 0, 1), (3,) + RUN_END)], (3, 4, 100))
    case.freeze = (3, 4, 5500)
    case.expected_c2 = 0x13
    case.register_writes.append((0x0003, 0x13))
    checks = []

    # a quarter of every partition at each pointer, four channels of each decremented
    groups = {0: 0, 696: 24, 609: 48, 522: 72}
    for pointer, first in groups.items():
        case.fill(BROADCAST, first, first + 23, PointerEntry(state=NORM, pointer=pointer))

    def place(pointer, index, steady=False):
        order = list(groups).index(pointer)
        lane = (order + 2 * index + (1 if steady else 0)) % 8
        channel = channel_of(lane, groups[pointer] + 5 * index + (3 if steady else 1))
        if not steady:
            case.h1h2[(3, channel)] = dec_word(pointer)
            checks.append((channel, 3, byte_mask(6)))
        return channel

    # J1 in H3: the trace is accepted on that byte, so a lost J1 leaves it unaccepted
    for index, errors in enumerate((0, 3, 0, 0)):
        channel = place(0, index)
        valid = default_trace(channel)
        case.traces[channel] = rotated(valid, 13)
        expected = trace_value(valid) ^ (0x5A << 40 if index == 3 else 0)
        case.monitor_writes.append((channel, 0, expected))
        case.monitor_writes.append((channel, 1, trace_value(rotated(valid, 13))))
        case.monitor_writes.append((channel, 2, 29))
        if errors:
            case.b3_errors[(2, channel)] = error_mask(errors, channel)
        if index == 2:
            case.b3_errors[(3, channel)] = error_mask(5, channel)
        checks += [(channel, 1, (1 << 128) - 1), (channel, 2, byte_mask(0)), (channel, 3, byte_mask(0, 1))]
    for index in range(2):
        checks.append((place(0, index, steady=True), 3, byte_mask(0, 1)))

    # B3 in H3, with errors in it and in the B3 byte of frame 2
    for index, (frame_2, frame_3) in enumerate(((0, 1), (2, 4), (0, 8), (0, 0))):
        channel = place(696, index)
        for frame, errors in ((2, frame_2), (3, frame_3)):
            if errors:
                case.b3_errors[(frame, channel)] = error_mask(errors, channel)
        checks.append((channel, 3, byte_mask(0, 1)))
    for index, errors in enumerate((0, 7)):
        channel = place(696, index, steady=True)
        if errors:
            case.b3_errors[(3, channel)] = error_mask(errors, channel)
        checks.append((channel, 3, byte_mask(0, 1)))

    # C2 in H3: the fifth equal label is accepted on that byte
    for index, (c2, plm, uneq) in enumerate(((0x00, 0, 0), (0x07, 0, 0), (0x13, 1, 0), (0x01, 0, 1))):
        channel = place(609, index)
        case.c2[channel] = c2
        case.monitor_writes.append((channel, 2, (c2 << 8) | (2 << 16) | (plm << 19) | (uneq << 20)))
        checks.append((channel, 2, C2_FIELDS))
    channel = place(609, 0, steady=True)
    case.c2[channel] = 0x00
    case.monitor_writes.append((channel, 2, 2 << 16))
    checks.append((channel, 2, C2_FIELDS))

    # G1 in H3: REI-P counted, and RDI-P changed on the fifth equal bit, one short in the last
    for index, (rei, rdi, count, rdi_before) in enumerate(((3, 1, 2, 0), (8, 0, 2, 1), (5, 1, 2, 0), (1, 1, 1, 0))):
        channel = place(522, index)
        case.g1[channel] = (rei << 4) | (rdi << 3)
        case.monitor_writes.append((channel, 2, (rdi << 21) | (count << 22) | (rdi_before << 25)))
        checks += [(channel, 2, RDI_FIELDS), (channel, 3, byte_mask(2, 3))]
    channel = place(522, 0, steady=True)
    case.g1[channel] = 0x20
    checks.append((channel, 3, byte_mask(2, 3)))
    case.build()
    for channel, select, mask in checks:
        case.add_monitor_check(channel, select, mask)
    common_status_checks(case)
    return case


# lane resets against the framer: the planted A1 and A2 words, or the frame's own last A1 word,
# sampled at the given edge after the release; edge 0 is sampled with the reset still low
PLANTED, PATTERN = range(2)
PLANT_LEAD_WORDS = 200
FRAMER_RESETS = (
    (1, 0, PLANTED, 0, 32, 2), (1, 1, PLANTED, 1, 35, 2), (1, 2, PLANTED, 2, 37, 2), (1, 3, PLANTED, 3, 39, 2),
    (1, 4, PATTERN, 0, 33, 2), (1, 5, PATTERN, 1, 34, 2), (1, 6, PATTERN, 2, 36, 2), (1, 7, PATTERN, 3, 38, 2),
    (2, 0, PATTERN, 4, 32, 4),
)


def framer_in_frame(kind, edge, frame):
    """Frame whose pattern puts the lane in frame: the words of edges 0 to 3 are never taken."""
    if kind == PLANTED or edge >= 4:
        return frame + 1
    return frame + 2


def framer_reset_case():
    # every line at bit offset 0
    delays = [0, 16, 48, 32, 64, 16, 0, 80]
    phases = [400, 2000, 1200, 2800, 0, 1600, 3000, 800]
    case = Case("framer_reset", 6, lanes_for(delays, phases), [((1, 0, 1), (1, 0, 200))], (1, 0, 200))
    case.build()
    for round_, lane, kind, edge, cycles, frame in FRAMER_RESETS:
        assert 32 <= cycles <= 39
        case.framer_resets.append((round_, lane, kind, edge, cycles, frame, framer_in_frame(kind, edge, frame)))
    return case


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    for builder in (workload, exit_case, monitor_case, b3_case, regaccess_case, skew_case, reset_case,
                    framing_case, block_count_case, mode_change_case, block_reset_case, h3_overhead_case,
                    framer_reset_case):
        case = builder()
        case.write(directory)
        print("wrote", case.name)


if __name__ == "__main__":
    main()
