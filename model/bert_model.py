from dataclasses import dataclass, field

MASK31 = 0x7FFFFFFF
MASK32 = 0xFFFFFFFF

STREAMS = 256
HEADER_BYTES = 8
BEAT_BYTES = 32
FRAME_MIN = 64
FRAME_MAX = 9216
WINDOW = 32
LOST_LIMIT = 1023
THRESHOLD_RESET = 64

CLASS_LOCK = 0
CLASS_IN_ORDER = 1
CLASS_LOST = 2
CLASS_LATE = 3
CLASS_DUPLICATE = 4
CLASS_OUT_OF_RANGE = 5
CLASS_NAMES = ("lock", "in_order", "lost", "late", "duplicate", "out_of_range")
WRITER_CLASSES = (CLASS_LOCK, CLASS_IN_ORDER, CLASS_LOST)

COUNTER_LOST = 0
COUNTER_LATE = 1
COUNTER_DUPLICATE = 2
COUNTER_BIT_ERRORS = 3

EVENT_NAMES = ("malformed", "stray", "bad_channel", "out_of_range", "overflow")


# PRBS31

def seed(stream):
    return ((stream << 23) | (stream << 15) | (stream << 7) | 0x55) & MASK31


def prbs_step(state):
    bit = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) | bit) & MASK31, bit


def prbs_bytes(state, count):
    out = bytearray()
    for _ in range(count):
        value = 0
        for k in range(8):
            state, bit = prbs_step(state)
            value |= bit << k
        out.append(value)
    return state, bytes(out)


def relock_state(bits):
    state = 0
    for bit in bits:
        state = ((state << 1) | bit) & MASK31
    # A stuck-at-zero link must not lock clean, so the empty state becomes 1.
    return state if state else 1


def byte_bits(data):
    for value in data:
        for k in range(8):
            yield (value >> k) & 1


# SEQUENCE CLASSES

def classify(expected, window, number):
    expected &= MASK32
    window &= MASK32
    number &= MASK32
    if window == 0:
        return CLASS_LOCK, 0, (number + 1) & MASK32, 1
    if number == expected:
        return CLASS_IN_ORDER, 0, (expected + 1) & MASK32, ((window << 1) | 1) & MASK32
    ahead = (number - expected) & MASK32
    if 1 <= ahead <= LOST_LIMIT:
        shift = ahead + 1
        shifted = (window << shift) & MASK32 if shift < WINDOW else 0
        return CLASS_LOST, ahead, (number + 1) & MASK32, shifted | 1
    behind = (expected - 1 - number) & MASK32
    if behind < WINDOW:
        if (window >> behind) & 1:
            return CLASS_DUPLICATE, 1, expected, window
        return CLASS_LATE, 1, expected, window | (1 << behind)
    return CLASS_OUT_OF_RANGE, 1, expected, 0


def saturating_add(value, amount, width):
    top = (1 << width) - 1
    return min(value + amount, top)


# TRANSMIT

def clamp_lengths(minimum, maximum):
    low = min(max(minimum, FRAME_MIN), FRAME_MAX)
    high = min(max(maximum, FRAME_MIN), FRAME_MAX)
    return low, max(low, high)


def next_stream(current, first, last):
    if last < first:
        return first
    if first <= current < last:
        return current + 1
    return first


def header_bytes(stream, sequence, length):
    return bytes([
        (stream >> 8) & 0xFF, stream & 0xFF,
        (sequence >> 24) & 0xFF, (sequence >> 16) & 0xFF, (sequence >> 8) & 0xFF, sequence & 0xFF,
        (length >> 8) & 0xFF, length & 0xFF,
    ])


@dataclass
class Beat:
    chan: int
    sof: bool
    eof: bool
    data: bytes
    size: int = -1

    def __post_init__(self):
        if self.size < 0:
            self.size = len(self.data)


def split_frame(frame, chan, sizes=None):
    beats = []
    offset = 0
    index = 0
    while offset < len(frame):
        size = BEAT_BYTES if sizes is None else sizes[min(index, len(sizes) - 1)]
        piece = frame[offset:offset + size]
        offset += len(piece)
        beats.append(Beat(chan, index == 0, offset >= len(frame), piece))
        index += 1
    return beats


class Generator:
    def __init__(self):
        self.sequence = [0] * STREAMS
        self.state = [seed(s) for s in range(STREAMS)]

    def frame(self, stream, length):
        header = header_bytes(stream, self.sequence[stream], length)
        self.state[stream], payload = prbs_bytes(self.state[stream], length - HEADER_BYTES)
        self.sequence[stream] = (self.sequence[stream] + 1) & MASK32
        return header + payload


@dataclass
class TransmitChannel:
    enable: bool = False
    random: bool = False
    first: int = 0
    last: int = 0
    minimum: int = 64
    maximum: int = 64
    stream: int = -1

    def start_frame(self, generator, length=None):
        if self.stream < 0:
            self.stream = self.first
        stream = self.stream
        low, high = clamp_lengths(self.minimum, self.maximum)
        if length is None:
            length = low
        assert low <= length <= (high if self.random else low)
        self.stream = next_stream(stream, self.first, self.last)
        return generator.frame(stream, length)


# RECEIVE

@dataclass
class OpenFrame:
    stream: int
    length: int
    klass: int
    relock: bool
    received: int = 0
    errors: int = 0
    state: int = 0
    seed_value: int = 0
    seed_count: int = 31


@dataclass
class FrameRecord:
    chan: int
    stream: int
    sequence: int
    klass: int
    relock: bool
    errors: int = 0
    received: int = 0
    ending: str = "open"
    failed: bool = False


@dataclass
class Checker:
    channels: int = 16
    threshold: int = THRESHOLD_RESET
    enable: list = field(default_factory=lambda: [False] * 32)

    def __post_init__(self):
        self.clear()

    def clear(self):
        self.expected = [0] * STREAMS
        self.window = [0] * STREAMS
        self.stored = [None] * STREAMS
        self.relock_pending = [False] * STREAMS
        self.failed_marks = [[] for _ in range(STREAMS)]
        self.counters = [[0, 0, 0, 0] for _ in range(STREAMS)]
        self.events = dict.fromkeys(EVENT_NAMES, 0)
        self.open = {}
        self.records = []

    def _event(self, name):
        self.events[name] = saturating_add(self.events[name], 1, 16)

    def _count(self, stream, counter, amount):
        self.counters[stream][counter] = saturating_add(self.counters[stream][counter], amount, 32)

    def _cut(self, chan):
        context = self.open.pop(chan, None)
        if context is None:
            return
        frame, record = context
        record.ending = "cut"
        self.relock_pending[frame.stream] = True

    def _compare(self, frame, data):
        for bit in byte_bits(data):
            if frame.seed_count < 31:
                frame.seed_value = ((frame.seed_value << 1) | bit) & MASK31
                frame.seed_count += 1
                if frame.seed_count == 31:
                    frame.state = relock_state([(frame.seed_value >> (30 - k)) & 1 for k in range(31)])
                continue
            frame.state, expected = prbs_step(frame.state)
            frame.errors += bit ^ expected

    def _end(self, chan):
        frame, record = self.open.pop(chan)
        stream = frame.stream
        self._count(stream, COUNTER_BIT_ERRORS, frame.errors)
        # A frame that ends inside its seed has no state to store, so the stream's next frame relocks.
        if frame.seed_count < 31:
            self.relock_pending[stream] = True
        elif frame.klass in WRITER_CLASSES:
            self.stored[stream] = frame.state
        failed = frame.errors > self.threshold or frame.received != frame.length
        if failed:
            self.failed_marks[stream].append(2)
        record.errors = frame.errors
        record.received = frame.received
        record.ending = "end"
        record.failed = failed

    def _start(self, chan, data):
        stream = (data[0] << 8) | data[1]
        number = int.from_bytes(data[2:6], "big")
        length = (data[6] << 8) | data[7]
        klass, amount, self.expected[stream], self.window[stream] = classify(
            self.expected[stream], self.window[stream], number)
        if klass == CLASS_LOST:
            self._count(stream, COUNTER_LOST, amount)
        elif klass == CLASS_LATE:
            self._count(stream, COUNTER_LATE, 1)
        elif klass == CLASS_DUPLICATE:
            self._count(stream, COUNTER_DUPLICATE, 1)
        elif klass == CLASS_OUT_OF_RANGE:
            self._event("out_of_range")

        # Every frame counts toward the second frame after a failure, but only a frame that writes back
        # uses up the pending relock.
        marks = [mark - 1 for mark in self.failed_marks[stream]]
        self.failed_marks[stream] = [mark for mark in marks if mark > 0]
        self.relock_pending[stream] |= 0 in marks
        relock = klass != CLASS_IN_ORDER or self.stored[stream] is None or self.relock_pending[stream]
        relock |= any(other.stream == stream for other, _ in self.open.values())
        if klass in WRITER_CLASSES:
            self.relock_pending[stream] = False

        frame = OpenFrame(stream, length, klass, relock)
        if relock:
            frame.seed_count = 0
        else:
            frame.state = self.stored[stream]
        record = FrameRecord(chan, stream, number, klass, relock)
        self.records.append(record)
        self.open[chan] = (frame, record)

    def beat(self, beat):
        chan = beat.chan
        data = beat.data[:beat.size] if 1 <= beat.size <= BEAT_BYTES else b""
        if chan >= self.channels:
            self._event("bad_channel")
            return
        if beat.size == 0 or beat.size > BEAT_BYTES:
            self._event("malformed")
            self._cut(chan)
            return
        if beat.sof:
            if not self.enable[chan]:
                self._cut(chan)
                return
            if beat.size < HEADER_BYTES or ((data[0] << 8) | data[1]) >= STREAMS:
                self._event("malformed")
                self._cut(chan)
                return
            self._cut(chan)
            self._start(chan, data)
            frame, _ = self.open[chan]
            frame.received = beat.size
            self._compare(frame, data[HEADER_BYTES:])
        else:
            if chan not in self.open:
                if self.enable[chan]:
                    self._event("stray")
                return
            frame, _ = self.open[chan]
            frame.received += beat.size
            self._compare(frame, data)
        if beat.eof:
            self._end(chan)
