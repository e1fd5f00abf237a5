"""Transaction-level reference model of the transmit descriptor cache engine.

The model follows the interface specification event by event. It has no
pipeline: a grant, a beat, a scheduler request, a transmit-done, a served
writeback and an applied configuration packet each change the state at once.
Where the specification leaves a choice to the block (which free tag entry a
grant takes, when a descriptor counted within four cycles appears), the model
takes the earliest legal outcome and the testbench accepts the whole range.
"""

from dataclasses import dataclass, field

SLOTS = 16
MAX_BURST = 8
LANES = 4
TICK_CYCLES = 64
ENTRIES = 2

OP_DOORBELL = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_RESPONSE = 0x80

CONTROL = 0x00
RING_SIZE = 0x01
RING_BASE = 0x02
WB_ADDR = 0x03
COALESCE = 0x04
TAIL = 0x05
FETCH = 0x06
READ = 0x07
HEAD = 0x08
STATUS = 0x09
UNKNOWN_TAG = 0x10
OUT_OF_RANGE = 0x11
MALFORMED = 0x12
PARAMETERS = 0x13

OK = 0x00
INVALID_QUEUE = 0x01
INVALID_REGISTER = 0x02
ABORTED = 0x03

ENABLED = 1 << 0
DRAINING = 1 << 1
STOPPED = 1 << 2
READ_ERROR = 1 << 3
BAD_BEAT = 1 << 4
HEAD_CLAMP = 1 << 5
CONFIG_REJECTED = 1 << 6
STICKY = READ_ERROR | BAD_BEAT | HEAD_CLAMP | CONFIG_REJECTED

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def descriptor(queue, generation, position):
    """Host ring content: a 128-bit word made from the queue, the ring's
    generation and the descriptor's position since the ring was enabled.
    The testbench builds the same words."""
    low = (0xD5 << 56) | (queue << 48) | ((generation & 0xFFFF) << 32) | (position & 0xFFFFFFFF)
    mix = (position * 0x9E3779B97F4A7C15 + queue * 0xC2B2AE3D27D4EB4F + generation) & MASK64
    return (mix << 64) | low


def beat_count(start, length):
    return ((start + length - 1) >> 2) - (start >> 2) + 1


def header(opcode, register=0, queue=0, ident=0, low=0):
    return (opcode << 56) | (ident << 48) | (register << 40) | (queue << 32) | (low & 0xFFFF)


@dataclass
class Request:
    queue: int
    entry: int
    addr: int
    length: int
    start: int

    @property
    def tag(self):
        return (self.queue << 1) | self.entry


@dataclass
class Response:
    queue: int
    index: int
    data: int
    empty: bool


@dataclass
class Writeback:
    queue: int
    addr: int
    head: int


@dataclass
class Read:
    entry: int
    start: int
    length: int
    beats: int
    taken: int = 0
    done: bool = False
    discarding: bool = False
    landed: dict = field(default_factory=dict)

    def lanes(self, beat):
        first = 4 * ((self.start >> 2) + beat)
        return [first + j for j in range(LANES)]


@dataclass
class Queue:
    enabled: bool = False
    stopped: bool = False
    size_log2: int | None = None
    base: int | None = None
    wb_addr: int | None = None
    threshold: int | None = None
    timeout: int | None = None
    tail: int = 0
    fetch: int = 0
    read: int = 0
    head: int = 0
    pending: int = 0
    used: int = 0
    flags: int = 0
    age: int = 0
    wb_in_flight: bool = False
    entries: list = field(default_factory=lambda: [None] * ENTRIES)
    order: list = field(default_factory=list)
    valid: dict = field(default_factory=dict)

    @property
    def size(self):
        return 1 << self.size_log2

    def outstanding(self):
        return sum(1 for read in self.entries if read is not None)

    def drained(self):
        return (not self.enabled and self.outstanding() == 0 and self.head == self.read
                and self.pending == 0 and not self.wb_in_flight)


class Tdc:
    def __init__(self, num_queues=128):
        assert 1 <= num_queues <= 128
        self.num_queues = num_queues
        self.queues = [Queue() for _ in range(num_queues)]
        self.counters = {UNKNOWN_TAG: 0, OUT_OF_RANGE: 0, MALFORMED: 0}
        self.last_grant = num_queues - 1
        self.last_writeback = num_queues - 1
        self.cycle = 0
        self.inbox = []

    # resets

    def core_reset(self):
        """Clears the queues and counters, keeps the context RAM content as
        unknown, and answers every status read still queued with ABORTED."""
        aborted = []
        for words in self.inbox:
            opcode, ident, register, queue = self._fields(words[0])
            if opcode == OP_READ and len(words) == 1:
                aborted.append(self._response(ident, register, queue, ABORTED, 0))
        self.inbox = []
        self.queues = [Queue() for _ in range(self.num_queues)]
        for name in self.counters:
            self.counters[name] = 0
        self.last_grant = self.num_queues - 1
        self.last_writeback = self.num_queues - 1
        return aborted

    def cfg_reset(self):
        """Loses every packet not yet applied, status reads included."""
        self.inbox = []

    # configuration packets

    @staticmethod
    def _fields(word):
        return (word >> 56) & 0xFF, (word >> 48) & 0xFF, (word >> 40) & 0xFF, (word >> 32) & 0xFF

    @staticmethod
    def _response(ident, register, queue, status, value):
        head_word = (OP_RESPONSE << 56) | (ident << 48) | (register << 40) | (queue << 32) | status
        return [head_word, value if status == OK else 0]

    def take(self, words):
        self.inbox.append(list(words))

    def apply(self):
        if not self.inbox:
            return None
        return self._apply(self.inbox.pop(0))

    def packet(self, words):
        self.take(words)
        return self.apply()

    def doorbell(self, queue, tail):
        return self.packet([header(OP_DOORBELL, 0, queue, 0, tail)])

    def write(self, queue, register, value):
        return self.packet([header(OP_WRITE, register, queue), value & MASK64])

    def read(self, queue, register, ident=0):
        return self.packet([header(OP_READ, register, queue, ident)])

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    def _apply(self, words):
        opcode, ident, register, queue = self._fields(words[0])
        lengths = {OP_DOORBELL: 1, OP_WRITE: 2, OP_READ: 1}
        if lengths.get(opcode) != len(words):
            self._count(MALFORMED)
            return None
        if opcode == OP_READ:
            return self._read_register(ident, register, queue)
        if opcode == OP_DOORBELL:
            if queue >= self.num_queues:
                self._count(OUT_OF_RANGE)
                return None
            state = self.queues[queue]
            if not state.enabled:
                state.flags |= CONFIG_REJECTED
                return None
            state.tail = words[0] & 0xFFFF & (state.size - 1)
            return None
        self._write_register(register, queue, words[1])
        return None

    def _write_register(self, register, queue, value):
        if register in (UNKNOWN_TAG, OUT_OF_RANGE, MALFORMED):
            self.counters[register] = 0
            return
        if register > STATUS:
            return
        if queue >= self.num_queues:
            self._count(OUT_OF_RANGE)
            return
        state = self.queues[queue]
        if register == COALESCE:
            state.threshold = value & 0xFF
            state.timeout = (value >> 8) & 0xF
            return
        if register == STATUS:
            state.flags &= ~(value & STICKY)
            return
        if register == CONTROL and not value & 1:
            self._disable(state)
            return
        if register not in (CONTROL, RING_SIZE, RING_BASE, WB_ADDR):
            return
        if not state.drained():
            state.flags |= CONFIG_REJECTED
            return
        if register == RING_SIZE:
            if 4 <= value & 0x1F <= 16:
                state.size_log2 = value & 0x1F
            else:
                state.flags |= CONFIG_REJECTED
        elif register == RING_BASE:
            state.base = value & MASK64 & ~0x3F
        elif register == WB_ADDR:
            state.wb_addr = value & MASK64 & ~0x7
        else:
            self._enable(state)

    def _enable(self, state):
        state.enabled = True
        state.stopped = False
        state.tail = state.fetch = state.read = state.head = 0
        state.pending = state.used = state.age = 0
        state.order = []
        state.valid = {}

    def _disable(self, state):
        if not state.enabled:
            return
        state.enabled = False
        state.valid = {}
        for read in state.order:
            read.landed = {}
        for read in state.entries:
            if read is not None:
                read.discarding = True
        state.order = [read for read in state.order if not read.done]

    def _status_word(self, state):
        word = state.flags
        if state.enabled:
            word |= ENABLED
        elif not state.drained():
            word |= DRAINING
        if state.stopped:
            word |= STOPPED
        word |= len(state.valid) << 8
        word |= state.used << 13
        word |= state.outstanding() << 18
        return word

    def register_value(self, queue, register):
        if register in self.counters:
            return self.counters[register]
        if register == PARAMETERS:
            return self.num_queues
        state = self.queues[queue]
        values = {
            CONTROL: int(state.enabled),
            RING_SIZE: state.size_log2,
            RING_BASE: state.base,
            WB_ADDR: state.wb_addr,
            COALESCE: None if state.threshold is None else state.threshold | (state.timeout << 8),
            TAIL: state.tail,
            FETCH: state.fetch,
            READ: state.read,
            HEAD: state.head | (((state.head - state.pending) & 0xFFFF) << 16),
            STATUS: self._status_word(state),
        }
        return values[register]

    def _read_register(self, ident, register, queue):
        if register > PARAMETERS or STATUS < register < UNKNOWN_TAG:
            return self._response(ident, register, queue, INVALID_REGISTER, 0)
        if register <= STATUS and queue >= self.num_queues:
            return self._response(ident, register, queue, INVALID_QUEUE, 0)
        return self._response(ident, register, queue, OK, self.register_value(queue, register))

    # fetch

    def posted(self, state):
        return (state.tail - state.fetch) & (state.size - 1)

    def burst(self, state):
        return min(SLOTS - state.used, self.posted(state), MAX_BURST, state.size - state.fetch)

    def eligible(self, queue):
        state = self.queues[queue]
        return (state.enabled and not state.stopped and self.posted(state) > 0
                and state.used < SLOTS and state.outstanding() < ENTRIES)

    def grant(self):
        for step in range(1, self.num_queues + 1):
            queue = (self.last_grant + step) % self.num_queues
            if self.eligible(queue):
                self.last_grant = queue
                return self._grant(queue)
        return None

    def _grant(self, queue):
        state = self.queues[queue]
        length = self.burst(state)
        entry = state.entries.index(None)
        read = Read(entry, state.fetch, length, beat_count(state.fetch, length))
        state.entries[entry] = read
        state.order.append(read)
        request = Request(queue, entry, state.base + 16 * state.fetch, length, state.fetch)
        state.used += length
        state.fetch = (state.fetch + length) & (state.size - 1)
        return request

    # completions

    def beat(self, tag, lanes, last=True, error=False):
        """Takes one completion beat. lanes[j] is the 128-bit word in lane j.
        Returns the outcome as a word: written, unknown, discarded, error,
        early_last, late_last."""
        queue, entry = tag >> 1, tag & 1
        if queue >= self.num_queues or self.queues[queue].entries[entry] is None:
            self._count(UNKNOWN_TAG)
            return "unknown"
        state = self.queues[queue]
        read = state.entries[entry]
        if read.discarding:
            if last:
                self._retire(state, read)
            return "discarded"
        if error:
            state.flags |= READ_ERROR
            self._fail(state, read, last)
            return "error"
        final = read.taken == read.beats - 1
        if last and not final:
            state.flags |= BAD_BEAT
            self._fail(state, read, True)
            return "early_last"
        if final and not last:
            state.flags |= BAD_BEAT
            self._fail(state, read, False)
            return "late_last"
        for lane, index in enumerate(read.lanes(read.taken)):
            offset = (index - read.start) & 0xFFFF
            if offset < read.length:
                read.landed[(read.start + offset) & (state.size - 1)] = lanes[lane]
        read.taken += 1
        if last:
            read.done = True
            self._retire(state, read)
        self._settle(state)
        return "written"

    def _retire(self, state, read):
        state.entries[read.entry] = None
        read.done = True
        if read in state.order and read.discarding:
            state.order.remove(read)

    def _fail(self, state, read, last):
        state.stopped = True
        for other in state.entries:
            if other is not None:
                other.discarding = True
        state.order = []
        if last:
            self._retire(state, read)

    def _settle(self, state):
        while state.order:
            first = state.order[0]
            state.valid.update(first.landed)
            first.landed = {}
            if not first.done:
                break
            state.order.pop(0)

    # scheduler

    def schedule(self, queue):
        if queue >= self.num_queues:
            return Response(queue, 0, 0, True)
        state = self.queues[queue]
        if state.read not in state.valid:
            return Response(queue, state.read, 0, True)
        data = state.valid.pop(state.read)
        response = Response(queue, state.read, data, False)
        state.read = (state.read + 1) & (state.size - 1)
        state.used -= 1
        return response

    # transmit-done and writeback

    def transmit_done(self, queue, count):
        if queue >= self.num_queues:
            self._count(OUT_OF_RANGE)
            return
        if count == 0:
            return
        state = self.queues[queue]
        mask = 0xFFFF if state.size_log2 is None else state.size - 1
        room = (state.read - state.head) & mask
        advance = min(count, room)
        if advance < count:
            state.flags |= HEAD_CLAMP
        if state.pending == 0 and advance:
            state.age = 0
        state.head = (state.head + advance) & mask
        state.pending += advance

    def advance(self, cycles):
        """Moves time on; the coalescing tick comes every 64 cycles."""
        for _ in range(cycles):
            self.cycle += 1
            if self.cycle % TICK_CYCLES == 0:
                for state in self.queues:
                    if state.pending:
                        state.age = min(state.age + 1, 15)

    def wants_writeback(self, queue):
        state = self.queues[queue]
        if state.pending == 0 or state.wb_in_flight:
            return False
        if not state.enabled:
            return True
        if state.pending >= max(state.threshold or 0, 1):
            return True
        return bool(state.timeout) and state.age >= state.timeout

    def writeback(self, taken=True):
        for step in range(1, self.num_queues + 1):
            queue = (self.last_writeback + step) % self.num_queues
            if self.wants_writeback(queue):
                self.last_writeback = queue
                state = self.queues[queue]
                state.pending = 0
                state.age = 0
                state.wb_in_flight = not taken
                return Writeback(queue, state.wb_addr, state.head)
        return None

    def writeback_taken(self, queue):
        self.queues[queue].wb_in_flight = False

    # helpers for tests

    def configure(self, queue, size_log2, base, wb_addr, threshold=1, timeout=0):
        self.write(queue, CONTROL, 0)
        self.write(queue, RING_SIZE, size_log2)
        self.write(queue, RING_BASE, base)
        self.write(queue, WB_ADDR, wb_addr)
        self.write(queue, COALESCE, threshold | (timeout << 8))
        self.write(queue, CONTROL, 1)


class Host:
    """The DMA engine's side of a ring: serves a request with the beats that
    address-aligned mode returns, from descriptors made by `descriptor`."""

    def __init__(self, model):
        self.model = model
        self.generation = {}
        self.position = {}

    def enable(self, queue, generation=0):
        self.generation[queue] = generation
        self.position[queue] = 0

    def beats(self, request, filler=0):
        generation = self.generation.get(request.queue, 0)
        base_position = self.position.get(request.queue, 0)
        self.position[request.queue] = base_position + request.length
        count = beat_count(request.start, request.length)
        result = []
        for beat in range(count):
            lanes = []
            for lane in range(LANES):
                index = 4 * ((request.start >> 2) + beat) + lane
                offset = index - request.start
                if 0 <= offset < request.length:
                    lanes.append(descriptor(request.queue, generation, base_position + offset))
                else:
                    lanes.append(filler)
            result.append(lanes)
        return result
