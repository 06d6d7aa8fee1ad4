# ----------------------------------------------------------------------------
# rdg_model.py: transaction-level reference model of rdg_top
# ----------------------------------------------------------------------------
from dataclasses import asdict, dataclass, field
from fractions import Fraction


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

GROUPS            = 4
ELEMENTS          = 16
LANES             = 32
SLOTS             = 32
SAMPLE_BITS       = 14
SAMPLE_MASK       = (1 << SAMPLE_BITS) - 1
INDEX_MODULUS     = 8192
READ_WINDOW       = 224
MAX_ROWS          = 2048
MAX_A0            = 32
QUEUE_ENTRIES     = 4

POSITION_MODULUS  = 1 << 39
RATE_MODULUS      = 1 << 28
FRACTION_BITS     = 26

CYCLES_PER_SAMPLE = 3
PIPELINE_TAIL     = 30
LATENCY_LIMIT     = 6400

# Acceptance rule, rates in the 2.26 format of the recurrence
RATE_UNIT         = 1 << FRACTION_BITS
RATE_WEIGHT       = 1 << 8
AGE_FIXED         = 4
AGE_LIMIT         = READ_WINDOW - AGE_FIXED

# Shot set: pulses of one set at most SHOT_WINDOW core cycles apart, which
# leaves the shots at most SHOT_SKEW samples apart at the pins
SHOT_WINDOW       = 16
SHOT_SKEW         = 6

NODE_ID           = 0x5
ID_VALUE          = 0x4A52_4447_0001_0000

ADDR_DESC_LAST    = 0x03FF
ADDR_LINE_CMD     = 0x0400
ADDR_STATUS       = 0x0401
ADDR_ERRORS       = 0x0402
ADDR_ABORT        = 0x0403
ADDR_ID           = 0x0404

ERR_OUT_OF_RANGE  = 1 << 0
ERR_OVERRUN       = 1 << 1
ERR_GROUP_DOWN    = 1 << 2
ERR_PARITY        = 1 << 3
ERR_LAP           = 1 << 4
ERR_ABORTED       = 1 << 5
ERR_REJECTED      = 1 << 6

REFUSED_SPAN      = 1 << 0
REFUSED_SPREAD    = 1 << 1
REFUSED_RATE      = 1 << 2


# ----------------------------------------------------------------------------
# Field layouts (name, lsb, width)
# ----------------------------------------------------------------------------

DESCRIPTOR_FIELDS = (
    ("start",          0, 20),
    ("rate",          20, 20),
    ("accel",         40, 20),
    ("lap_inject",    61,  1),
    ("parity_inject", 62,  1),
    ("active",        63,  1),
)

LINE_CMD_FIELDS = (
    ("slot",           0,  5),
    ("a0",             5,  6),
    ("rows",          11, 12),
    ("tag",           23,  4),
)

STATUS_FIELDS = (
    ("group_up",       0,  4),
    ("queue",          4,  3),
    ("active",         7,  1),
    ("tag",            8,  4),
    ("refused",       12,  3),
)

ERRORS_FIELDS = (
    ("out_of_range",   0,  1),
    ("overrun",        1,  1),
    ("group_down",     2,  1),
    ("parity",         3,  1),
    ("lap",            4,  1),
    ("aborted",        5,  1),
    ("rejected",       6,  1),
)

BEAT_FIELDS = (
    ("depth",        448, 11),
    ("tag",          459,  4),
    ("first",        463,  1),
    ("last",         464,  1),
    ("error",        465,  1),
)

RING_HEADER_FIELDS = (
    ("error",          9,  1),
    ("write",         10,  1),
    ("response",      11,  1),
    ("node",          12,  4),
)


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------

def pack_fields(layout, values):
    word = 0
    for name, lsb, width in layout:
        value = int(values[name])
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << lsb
    return word


def unpack_fields(layout, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in layout}


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def parity(value):
    return bin(value).count("1") & 1


def pack_word(samples):
    return sum((value & SAMPLE_MASK) << (SAMPLE_BITS * k) for k, value in enumerate(samples))


def make_slot(sample, index):
    lap = index >> 8 & 1
    return sample | parity(sample) << SAMPLE_BITS | lap << 15


def pack_errors(**flags):
    return pack_fields(ERRORS_FIELDS, {name: flags.get(name, 0) for name, _, _ in ERRORS_FIELDS})


def pack_status(group_up, queue, active, tag, refused=0):
    return pack_fields(STATUS_FIELDS, {"group_up": group_up, "queue": queue, "active": active, "tag": tag,
                                       "refused": refused})


# ----------------------------------------------------------------------------
# Descriptor and line command
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    start:         int = 0
    rate:          int = 0
    accel:         int = 0
    lap_inject:    int = 0
    parity_inject: int = 0
    active:        int = 0

    def pack(self):
        if not -(1 << 19) <= self.accel < 1 << 19:
            raise ValueError(f"accel = {self.accel} does not fit 20 bits signed")
        return pack_fields(DESCRIPTOR_FIELDS, asdict(self) | {"accel": self.accel & 0xFFFFF})

    @classmethod
    def unpack(cls, word):
        values = unpack_fields(DESCRIPTOR_FIELDS, word)
        values["accel"] = signed(values["accel"], 20)
        return cls(**values)

    def samples(self, rows):
        position = self.start << 18
        rate = self.rate << 8
        accel = self.accel % RATE_MODULUS
        times = []
        for _ in range(rows):
            times.append(position >> FRACTION_BITS)
            position = (position + rate) % POSITION_MODULUS
            rate = (rate + accel) % RATE_MODULUS
        return times


@dataclass(frozen=True)
class LineCommand:
    slot: int
    a0:   int
    rows: int
    tag:  int = 0

    def pack(self):
        return pack_fields(LINE_CMD_FIELDS, asdict(self))

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(LINE_CMD_FIELDS, word))

    def valid(self):
        return self.a0 <= MAX_A0 and 1 <= self.rows <= MAX_ROWS


# ----------------------------------------------------------------------------
# Acceptance rule
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Acceptance:
    spread:     int = 0
    span_bound: int = 0
    age_bound:  Fraction = Fraction(0)
    refused:    int = 0


def acceptance(descriptors, rows):
    active = [descriptor for descriptor in descriptors if descriptor.active]
    if not active:
        return Acceptance()
    depths = rows - 1

    # The rate of the last row is never used
    steps = max(rows - 2, 0)

    starts = [descriptor.start >> 8 for descriptor in active]
    spread = max(starts) - min(starts)
    rate_high = (RATE_WEIGHT * max(descriptor.rate for descriptor in active)
                 + steps * max(max(descriptor.accel for descriptor in active), 0))
    rate_low = (RATE_WEIGHT * min(descriptor.rate for descriptor in active)
                + steps * min(min(descriptor.accel for descriptor in active), 0))
    pace = max(rate_high, RATE_UNIT)

    span_bound = spread + SHOT_SKEW + 1 + -(-depths * pace // RATE_UNIT)
    age_bound = spread + SHOT_SKEW + Fraction(depths * (pace - rate_low), RATE_UNIT)

    refused = 0
    if span_bound > largest_span():
        refused |= REFUSED_SPAN
    if age_bound > AGE_LIMIT:
        refused |= REFUSED_SPREAD
    if rate_low < 0 or rate_high >= 4 * RATE_UNIT:
        refused |= REFUSED_RATE
    return Acceptance(spread, span_bound, age_bound, refused)


# ----------------------------------------------------------------------------
# Output row
# ----------------------------------------------------------------------------

@dataclass
class Row:
    depth: int
    tag:   int
    first: int
    last:  int
    data:  list = field(default_factory=lambda: [0] * LANES)
    err:   list = field(default_factory=lambda: [0] * LANES)

    @property
    def error(self):
        return int(any(self.err))

    def pack(self):
        header = pack_fields(BEAT_FIELDS, {"depth": self.depth, "tag": self.tag, "first": self.first,
                                           "last": self.last, "error": self.error})
        return pack_word(self.data) | header


def unpack_beat(beat):
    fields = unpack_fields(BEAT_FIELDS, beat)
    fields["data"] = [(beat >> (SAMPLE_BITS * lane)) & SAMPLE_MASK for lane in range(LANES)]
    return fields


# ----------------------------------------------------------------------------
# Ring messages
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class RingMessage:
    node:     int
    response: int
    write:    int
    address:  int
    data:     int = 0
    error:    int = 0

    def carries_data(self):
        return self.write != self.response

    def flits(self):
        header = pack_fields(RING_HEADER_FIELDS, asdict(self))
        flits = [header, self.address]
        if self.carries_data():
            flits += [(self.data >> (16 * k)) & 0xFFFF for k in range(4)]
        return flits

    @classmethod
    def parse(cls, flits):
        if len(flits) < 2:
            raise ValueError("message shorter than two flits")
        if flits[0] & 0x1FF:
            raise ValueError("header bits 8:0 not zero")
        message = cls(address=flits[1], **unpack_fields(RING_HEADER_FIELDS, flits[0]))
        expected = 6 if message.carries_data() else 2
        if len(flits) != expected:
            raise ValueError(f"{len(flits)} flits, {expected} expected")
        data = sum(flit << (16 * k) for k, flit in enumerate(flits[2:]))
        return cls(message.node, message.response, message.write, message.address, data, message.error)


# ----------------------------------------------------------------------------
# Word domain of one group
# ----------------------------------------------------------------------------

class WordCapture:

    def __init__(self):
        self.index = 0
        self.memory = {}
        self.shots = []
        self.half = None
        self.after_beat1 = False

    def beat(self, valid, sof=0, data=0):
        # End of acquisition
        if not valid:
            if self.after_beat1 and self.index % 2:
                self.write_filler()
            self.after_beat1 = False
            return
        self.after_beat1 = False

        # Shot start on an even index
        if sof:
            self.half = None
            if self.index % 2:
                self.write_filler()
            self.shots.append(self.index)

        # Beat order
        if self.half is None:
            self.half = data
            return
        word = self.half | data << (8 * SAMPLE_BITS)
        self.half = None
        samples = [(word >> (SAMPLE_BITS * e)) & SAMPLE_MASK for e in range(ELEMENTS)]
        self.memory[self.index] = [make_slot(sample, self.index) for sample in samples]
        self.index += 1
        self.after_beat1 = True

    def write_filler(self):
        self.memory[self.index] = [make_slot(0, self.index)] * ELEMENTS
        self.index += 1

    def acquire(self, samples, sof=True, idle=True):
        for n, sample in enumerate(samples):
            self.beat(1, int(sof and n == 0), pack_word(sample[:8]))
            self.beat(1, 0, pack_word(sample[8:]))
        if idle:
            self.beat(0)

    def written(self, index):
        return (index | 1) in self.memory

    def shot_base(self, shot):
        return (self.shots[shot] >> 1) % (INDEX_MODULUS // 2)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class Gather:

    def __init__(self):
        self.groups = [WordCapture() for _ in range(GROUPS)]
        self.group_up = [1] * GROUPS
        self.descriptors = [[0] * LANES for _ in range(SLOTS)]
        self.queue = []
        self.errors = 0
        self.refused = 0

    # Register access
    def access(self, write, address, data=0):
        if address <= ADDR_DESC_LAST:
            slot, lane = address >> 5, address & 31
            if write:
                self.descriptors[slot][lane] = data
            return 0, 0 if write else self.descriptors[slot][lane]

        # Bits 63:27 of a line command are ignored. No line runs between calls here,
        # so an abort write has no effect and aborts are passed to run_line as events.
        if address in (ADDR_LINE_CMD, ADDR_ABORT):
            if write and address == ADDR_LINE_CMD:
                return self.queue_line(LineCommand.unpack(data & 0x7FFFFFF)), 0
            return 0, 0

        if address == ADDR_ERRORS:
            if write:
                self.errors &= ~data
                if data & ERR_OUT_OF_RANGE:
                    self.refused = 0
            return 0, 0 if write else self.errors

        if address == ADDR_STATUS and not write:
            return 0, self.status()
        if address == ADDR_ID and not write:
            return 0, ID_VALUE
        return 1, 0

    def queue_line(self, command):
        if not command.valid() or len(self.queue) >= QUEUE_ENTRIES:
            self.errors |= ERR_REJECTED
            return 1
        self.queue.append(command)
        return 0

    def status(self):
        group_up = sum(up << n for n, up in enumerate(self.group_up))
        return pack_status(group_up, len(self.queue), 0, 0, self.refused)

    # Ring node
    def ring(self, flits):
        header = unpack_fields(RING_HEADER_FIELDS, flits[0])
        if header["node"] != NODE_ID or header["response"]:
            return list(flits)

        write = header["write"]
        address = flits[1] if len(flits) > 1 else 0
        try:
            request = RingMessage.parse(flits)
            error, data = (1, 0) if request.error else self.access(write, address, request.data)
        except ValueError:
            error, data = 1, 0
        return RingMessage(NODE_ID, 1, write, address, data, error).flits()

    # Line sequencer
    def next_line(self, shot=-1, events=None):
        return self.run_line(self.queue.pop(0), shot, events)

    def line_descriptors(self, command):
        return [Descriptor.unpack(word) for word in self.descriptors[command.slot]]

    # The shot argument indexes each group's captured shots, so -1 binds the line to the
    # latest one. Events give the row at which a partition's lanes turn to errors
    # ("down" and "overrun" by partition, "abort" for the line), since that row depends on timing.
    def run_line(self, command, shot=-1, events=None):
        events = events or {}
        descriptors = self.line_descriptors(command)
        places = [divmod(command.a0 + lane, ELEMENTS) for lane in range(LANES)]
        active = [lane for lane in range(LANES) if descriptors[lane].active]
        partitions = sorted({places[lane][0] for lane in active})

        # First error row per partition
        first_error = {p: command.rows for p in partitions}

        def mark(p, row, flag):
            if p in first_error and row < command.rows:
                first_error[p] = min(first_error[p], row)
                self.errors |= flag

        # Acceptance rule and error events
        verdict = acceptance(descriptors, command.rows)
        if verdict.refused:
            self.refused |= verdict.refused
            for p in partitions:
                mark(p, 0, ERR_OUT_OF_RANGE)
        else:
            for p in partitions:
                if not self.group_up[p]:
                    mark(p, 0, ERR_GROUP_DOWN)
            for p, row in events.get("down", {}).items():
                mark(p, row, ERR_GROUP_DOWN)
            for p, row in events.get("overrun", {}).items():
                mark(p, row, ERR_OVERRUN)
            if "abort" in events:
                for p in partitions:
                    mark(p, events["abort"], ERR_ABORTED)

        # Shot binding
        first_index = {}
        for p in partitions:
            if first_error[p] == 0:
                continue
            if not -len(self.groups[p].shots) <= shot < len(self.groups[p].shots):
                raise ModelError(f"group {p} has no shot {shot}")
            first_index[p] = self.groups[p].shots[shot]

        # Rows
        times = {lane: descriptors[lane].samples(command.rows) for lane in active}
        rows = []
        for d in range(command.rows):
            row = Row(d, command.tag, int(d == 0), int(d == command.rows - 1))
            for lane in range(LANES):
                p, e = places[lane]
                if p not in first_error:
                    continue
                if d >= first_error[p]:
                    row.err[lane] = 1
                elif lane in times:
                    index = first_index[p] + times[lane][d]
                    row.data[lane], row.err[lane] = self.read(p, e, index, descriptors[lane])
            rows.append(row)
        return rows

    def read(self, p, e, index, descriptor):
        capture = self.groups[p]
        if not capture.written(index):
            raise ModelError(f"group {p} element {e} waits for sample {index}")
        slot = capture.memory[index][e]

        # Lane check
        parity_error = parity(slot & 0x7FFF) ^ descriptor.parity_inject
        lap_error = (slot >> 15 ^ (index % INDEX_MODULUS) >> 8 ^ descriptor.lap_inject) & 1
        self.errors |= parity_error * ERR_PARITY | lap_error * ERR_LAP
        if parity_error or lap_error:
            return 0, 1
        return slot & SAMPLE_MASK, 0


# ----------------------------------------------------------------------------
# Shot set
# ----------------------------------------------------------------------------

# Pulses are the core cycles of each partition's line_shot pulses. A line
# takes the first set in which every partition that it waits for has pulsed
# after the load, each at most SHOT_WINDOW cycles after the set's first pulse.
# The result gives each partition the position of its pulse, or None when no
# set completes.
def shot_set(pulses, partitions, load_end, window=SHOT_WINDOW):
    events = sorted((cycle, p, n) for p in partitions for n, cycle in enumerate(pulses.get(p, []))
                    if cycle > load_end)
    chosen = {}
    first = None
    for cycle, p, n in events:
        if first is not None and cycle - first > window:
            chosen = {}
            first = None
        if first is None:
            first = cycle
        chosen[p] = n
        if len(chosen) == len(partitions):
            return chosen
    return None


# ----------------------------------------------------------------------------
# Line latency
# ----------------------------------------------------------------------------

def line_span(descriptors, rows):
    active = [descriptor.samples(rows) for descriptor in descriptors if descriptor.active]
    return max(times[-1] for times in active) - min(times[0] for times in active) + 1


def latency_bound(span):
    return CYCLES_PER_SAMPLE * (span - 1) + PIPELINE_TAIL


def largest_span(limit=LATENCY_LIMIT):
    return (limit - PIPELINE_TAIL) // CYCLES_PER_SAMPLE + 1
