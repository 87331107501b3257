# Reference model of ul_cwm

import heapq
from dataclasses import dataclass, field

TICK_NS = 4.0
TIME_WRAP = 640_000_000
PORTS = 4
MAX_PRBS = 273
PRB_BYTES = 28
CHUNK_PRBS = 16
CHUNKS = 64
MAX_SECTIONS = 32
CTX_ENTRIES = 12
CORE_PERIOD_NS = 0.709
RX_PERIOD_NS = 2.56
# A frame that starts within the first bound after core_rst_n rises falls in the sweep and
# is ignored, and one that starts after the second is taken. A start in between is a race.
SWEEP_MIN_NS = 256 * CORE_PERIOD_NS
SWEEP_MAX_NS = 320 * CORE_PERIOD_NS + 6 * RX_PERIOD_NS
# A release returns its chunks one a cycle after the frame status that completed it, so a
# reservation that this window separates from the release could see the chunks or not
RETURN_SETTLE_NS = 400.0
# Released contexts close one at a time, each about 20 core cycles plus the egress time of its
# PRBs (1.75 cycles each) after the one before, and a header's decide may come this much before
# its modelled time. Until then the entry is neither free nor closed.
RELEASE_CONTEXT_CYCLES = 20
RELEASE_PRB_CYCLES = 1.75
TABLE_SETTLE_MARGIN_NS = 40.0

TYPE_SECTION = 0x01
TYPE_CORRECTION = 0x02
TYPE_RESPONSE = 0x03
FLAG_ERRORED = 0x01
FLAG_INCOMPLETE = 0x02

# Registers
REG_VERSION = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
REG_EPOCH_COUNT = 0x000C
REG_EPOCH_TIME = 0x0010
REG_NUMEROLOGY = 0x0014
REG_DEADLINE_BASE = 0x0018
REG_CORR_HORIZON = 0x001C
REG_EARLY_LIMIT = 0x0020
REG_HIST_CTRL = 0x0024
REG_EPOCH_TICKS = 0x0028
REG_OFFSET_LIMITS = 0x002C
REG_PORT_OFFSET = 0x0030
REG_NOW = 0x0040
REG_STREAM = 0x1000
REG_HIST = 0x2000

RW_RESET = {
    REG_CONTROL: 0,
    REG_EPOCH_COUNT: 0,
    REG_EPOCH_TIME: 0,
    REG_NUMEROLOGY: 0,
    REG_DEADLINE_BASE: 2500,
    REG_CORR_HORIZON: 12500,
    REG_EARLY_LIMIT: 25000,
    REG_HIST_CTRL: (243 << 24) | (6 << 16) | (-1024 & 0xFFFF),
    REG_EPOCH_TICKS: 250000,
    REG_OFFSET_LIMITS: (10000 << 16) | 0,
    REG_PORT_OFFSET + 0: 0,
    REG_PORT_OFFSET + 4: 0,
    REG_PORT_OFFSET + 8: 0,
    REG_PORT_OFFSET + 12: 0,
}
RW_WIDTH = {
    REG_CONTROL: 0x1,
    REG_EPOCH_COUNT: 0xFFFF,
    REG_EPOCH_TIME: 0x3FFFFFFF,
    REG_NUMEROLOGY: 0x3,
    REG_DEADLINE_BASE: 0xFFFF,
    REG_CORR_HORIZON: 0xFFFF,
    REG_EARLY_LIMIT: 0xFFFF,
    REG_HIST_CTRL: 0xFF0FFFFF,
    REG_EPOCH_TICKS: 0x3FFFFFFF,
    REG_OFFSET_LIMITS: 0xFFFFFFFF,
    REG_PORT_OFFSET + 0: 0xFFFF,
    REG_PORT_OFFSET + 4: 0xFFFF,
    REG_PORT_OFFSET + 8: 0xFFFF,
    REG_PORT_OFFSET + 12: 0xFFFF,
}

COUNTER_NAMES = {}
for _p in range(PORTS):
    COUNTER_NAMES[0x100 + 4 * _p] = f"PORT{_p}_FRAMES_GOOD"
    COUNTER_NAMES[0x110 + 4 * _p] = f"PORT{_p}_FRAMES_BAD"
    COUNTER_NAMES[0x120 + 4 * _p] = f"PORT{_p}_MALFORMED"
    COUNTER_NAMES[0x130 + 4 * _p] = f"PORT{_p}_NO_TIME"
    COUNTER_NAMES[0x140 + 4 * _p] = f"PORT{_p}_DROPPED"
    COUNTER_NAMES[0x150 + 4 * _p] = f"PORT{_p}_SECTIONS_SKIPPED"
    COUNTER_NAMES[0x160 + 4 * _p] = f"PORT{_p}_PRBS_COMBINED"
    COUNTER_NAMES[0x170 + 4 * _p] = f"PORT{_p}_PRBS_DROPPED"
for _i, _n in enumerate([
        "HEADERS_ADMITTED", "CONTEXTS_OPENED", "CORRECTIONS_OPENED",
        "DROP_TIME", "DROP_STREAM", "DROP_EARLY", "DROP_LATE", "DROP_TABLE",
        "DROP_POOL", "DROP_CREDIT", "DUPLICATE", "EXPONENT_CLAMPED",
        "SECTIONS_SENT", "CORRECTIONS_SENT", "ERRORED_SENT", "INCOMPLETE_SENT",
        "CFG_ERRORS", "STALE_COMMITS", "FOREIGN_TAG"]):
    COUNTER_NAMES[0x180 + 4 * _i] = _n
COUNTER_ADDR = {name: addr for addr, name in COUNTER_NAMES.items()}


class RaceError(Exception):
    """A case decision lies too close to a timing boundary to be deterministic."""


# Time arithmetic

def wrap_time(value):
    return value % TIME_WRAP


def time_diff(a, b):
    d = (a - b) % TIME_WRAP
    if d >= TIME_WRAP // 2:
        d -= TIME_WRAP
    return d


def sat16(value):
    return max(-32768, min(32767, value))


def nominal_time(frame, subframe, slot, symbol, mu):
    return wrap_time(frame * 2_500_000 + subframe * 250_000
                     + slot * (250_000 >> mu) + ((symbol * 17_857) >> mu))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# PRB coding

def pack_mantissas(mantissas):
    bits = 0
    for m in mantissas:
        bits = (bits << 9) | (m & 0x1FF)
    return bits.to_bytes(27, "big")


def unpack_mantissas(data):
    bits = int.from_bytes(data, "big")
    return [to_signed(bits >> (9 * (23 - i)), 9) for i in range(24)]


def prb_bytes(exponent, mantissas, high_nibble=0):
    return bytes([(high_nibble << 4) | exponent]) + pack_mantissas(mantissas)


def decompress(record):
    exponent = record[0] & 0xF
    mantissas = unpack_mantissas(record[1:28])
    shift = min(exponent, 7)
    return [m << shift for m in mantissas], exponent > 7


def recompress(sums):
    for exponent in range(10):
        shifted = [s >> exponent for s in sums]
        if all(-256 <= v <= 255 for v in shifted):
            return prb_bytes(exponent, shifted)
    raise ValueError("sum out of 18-bit range")


# RU frames

@dataclass
class Section:
    section_id: int
    start_prb: int
    prbs: list                    # 28-byte records
    num_field: int = None         # numPrbu as sent, None means len(prbs)
    rb: int = 0
    sym_inc: int = 0

    def header(self):
        num = len(self.prbs) if self.num_field is None else self.num_field
        num = 0 if num == MAX_PRBS else num
        word = ((self.section_id & 0xFFF) << 20) | (self.rb << 19) | (self.sym_inc << 18) \
            | ((self.start_prb & 0x3FF) << 8) | (num & 0xFF)
        return word.to_bytes(4, "big")


@dataclass
class RuFrame:
    eaxc: int
    frame_id: int
    subframe: int
    slot: int
    symbol: int
    sections: list
    vlan: bool = False
    err: bool = False
    ethertype: int = 0xAEFE
    revision_byte: int = 0x10
    message_type: int = 0x00
    direction_byte: int = 0x10    # uplink, payloadVersion 1
    payload_adjust: int = 0       # added to the true payload size
    extra_bytes: int = 0          # bytes past the payload size
    truncate: int = 0             # bytes cut from the end
    may_overflow: bool = False    # sent faster than the port can take it, every header dropped

    def to_bytes(self):
        body = b"".join(s.header() + b"".join(s.prbs) for s in self.sections)
        payload = 8 + len(body) + self.payload_adjust
        data = bytes([0x02, 0, 0, 0, 0, 0x10, 0x02, 0, 0, 0, 0, 0x20])
        if self.vlan:
            data += bytes([0x81, 0x00, 0x00, 0x07])
        data += self.ethertype.to_bytes(2, "big")
        data += bytes([self.revision_byte, self.message_type])
        data += (payload & 0xFFFF).to_bytes(2, "big")
        data += self.eaxc.to_bytes(2, "big") + bytes([0x80, 0x00])
        slot_hi = (self.slot >> 2) & 0xF
        data += bytes([self.direction_byte, self.frame_id & 0xFF,
                       ((self.subframe & 0xF) << 4) | slot_hi,
                       ((self.slot & 0x3) << 6) | (self.symbol & 0x3F)])
        data += body + bytes(self.extra_bytes)
        if self.truncate:
            data = data[:-self.truncate]
        return data


def frame_words(data):
    """Client stream words of one frame: (data, sop, eop, mty)."""
    words = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        mty = 8 - len(chunk)
        words.append((int.from_bytes(chunk + bytes(mty), "big"), offset == 0,
                      offset + 8 >= len(data), mty))
    return words


# Configuration packets

@dataclass
class ConfigPacket:
    tag: int
    commands: list                # (op, address, data), op 'w', 'r' or 'n'
    type_byte: int = 0xC1
    last_mty: int = 0

    def words(self):
        result = [((self.type_byte << 56) | ((self.tag & 0xFF) << 48))]
        for op, address, data in self.commands:
            code = {"w": 1, "r": 2, "n": 0}[op]
            result.append((code << 62) | ((address & 0xFFFF) << 32) | (data & 0xFFFFFFFF))
        return result


# Parsed frame

@dataclass
class ParsedSection:
    index: int
    section_id: int
    start_prb: int
    num_prb: int
    skipped: bool
    prbs: list                    # records that fit
    end_byte: int                 # offset in the frame of the last byte of each PRB
    prb_end_bytes: list = field(default_factory=list)
    header_end_byte: int = 0

    @property
    def span(self):
        return min(self.num_prb, len(self.prbs)) if len(self.prbs) else self.num_prb


@dataclass
class ParsedFrame:
    malformed: bool
    eaxc: int = 0
    frame_id: int = 0
    subframe: int = 0
    slot: int = 0
    symbol: int = 0
    status_good: bool = True
    sections: list = field(default_factory=list)


def parse_frame(data, err):
    """Parse one frame as the port does."""
    offset = 12
    if len(data) >= 16 and data[12:14] == b"\x81\x00":
        offset = 16
    if len(data) < offset + 14:
        return ParsedFrame(malformed=True)
    if int.from_bytes(data[offset:offset + 2], "big") != 0xAEFE:
        return ParsedFrame(malformed=True)
    base = offset + 2
    if data[base] >> 4 != 1 or data[base] & 1 or data[base + 1] != 0:
        return ParsedFrame(malformed=True)
    payload = int.from_bytes(data[base + 2:base + 4], "big")
    direction = data[base + 8]
    if direction >> 7 != 0 or (direction >> 4) & 7 != 1:
        return ParsedFrame(malformed=True)
    slot = ((data[base + 10] & 0xF) << 2) | (data[base + 11] >> 6)
    symbol = data[base + 11] & 0x3F
    if slot >= 8 or symbol >= 14:
        return ParsedFrame(malformed=True)
    if payload < 12 or (payload - 8) % 4:
        return ParsedFrame(malformed=True)
    frame = ParsedFrame(malformed=False,
                        eaxc=int.from_bytes(data[base + 4:base + 6], "big"),
                        frame_id=data[base + 9], subframe=data[base + 10] >> 4,
                        slot=slot, symbol=symbol)
    start = base + 12
    section_bytes = payload - 8
    body = data[start:start + section_bytes]
    bad = err or len(data) != start + section_bytes
    body = body + bytes(section_bytes - len(body))
    frame.status_good = not bad

    # Walk the sections
    position = 0
    index = 0
    while section_bytes - position >= 4:
        word = int.from_bytes(body[position:position + 4], "big")
        section_id = word >> 20
        rb = (word >> 19) & 1
        sym_inc = (word >> 18) & 1
        start_prb = (word >> 8) & 0x3FF
        num_prb = word & 0xFF or MAX_PRBS
        position += 4
        header_end = start + position - 1
        room = (section_bytes - position) // PRB_BYTES
        fit = min(num_prb, room)
        skipped = bool(rb or sym_inc or start_prb + num_prb > MAX_PRBS or index >= MAX_SECTIONS)
        if fit == 0 and not skipped:
            break
        records = [body[position + PRB_BYTES * i:position + PRB_BYTES * (i + 1)] for i in range(fit)]
        ends = [start + position + PRB_BYTES * (i + 1) - 1 for i in range(fit)]
        frame.sections.append(ParsedSection(index, section_id, start_prb, num_prb, skipped,
                                            records, 0, ends, header_end))
        index += 1
        position += PRB_BYTES * fit
        if fit < num_prb:
            break
    return frame


# Model state

@dataclass
class Stream:
    expected: int = 0
    enable: bool = False
    size: int = 0
    cap: int = 0
    in_use: int = 0


@dataclass
class Context:
    index: int
    key: tuple
    stream: int
    state: str                    # open, closed
    correction: bool
    deadline: int
    size: int
    expected: int
    joined: int = 0
    counted: list = field(default_factory=lambda: [0] * PORTS)
    outstanding: dict = field(default_factory=dict)   # port -> open frames
    errored: bool = False
    lo: int = None
    hi: int = None
    chunks: dict = field(default_factory=dict)        # group -> chunk
    slots: dict = field(default_factory=dict)         # prb -> [sums, mask]
    partial: dict = field(default_factory=dict)       # prb -> (port, sums) of a cut frame
    busy_until: float = 0.0
    generation: int = 0
    opened_ns: float = 0.0


@dataclass
class Packet:
    kind: int
    header: bytes                 # bytes 0..13
    records: list = field(default_factory=list)
    alternates: list = field(default_factory=list)  # records without the cut port
    cut_range: tuple = None       # (kmin, kmax) of records that include the cut port
    responses: list = field(default_factory=list)   # (address, low, high)
    tag: int = 0
    credit_bytes: int = 0
    optional: bool = False
    note: str = ""
    time_ns: float = 0.0


@dataclass
class FrameEvent:
    port: int
    start_ns: float
    end_ns: float
    data: bytes
    err: bool
    word_ns: list                 # time of each word
    cut_ns: float = None          # reset of the port in this frame
    measured: bool = False
    may_overflow: bool = False


class UlCwmModel:
    """Transaction-level model: frames, configuration and resets in, packets and registers out."""

    def __init__(self, ctx_entries=CTX_ENTRIES, margin_ticks=24, tod_phase_ns=1.0):
        self.ctx_entries = ctx_entries
        self.margin_ticks = margin_ticks
        self.tod_phase_ns = tod_phase_ns
        self.events = []
        self.sequence = 0
        self.packets = []
        self.trace = []
        self.count_start = 0
        self.count_jumps = []
        self.reset_core(0.0)
        self.time_valid = False
        self.tod_ok = True

    # State after a core reset
    def reset_core(self, when):
        self.regs = dict(RW_RESET)
        self.counters = {addr: 0 for addr in COUNTER_NAMES}
        self.counter_ranges = {}
        self.streams = [Stream() for _ in range(128)]
        self.contexts = [None] * self.ctx_entries
        self.free_chunks = CHUNKS
        self.returns = []
        self.release_end_ns = 0.0
        self.release_burst = []
        self.freed_by_release = {}
        self.hist = [[0] * 64 for _ in range(PORTS)]
        self.hist_maybe = [[0] * 64 for _ in range(PORTS)]
        self.hist_total = [0] * PORTS
        self.time_valid = False
        self.epoch_error = False
        self.epoch_time = 0
        self.epoch_tick = 0
        self.epoch_valid_ticks = 0
        self.epoch_next = None
        self.valid_since_tick = None
        self.invalid_since = when
        self.core_epoch = getattr(self, "core_epoch", 0) + 1

    # Time helpers
    def tick_at(self, when_ns):
        return int((when_ns - self.tod_phase_ns) // TICK_NS)

    def ns_at_tick(self, tick):
        return self.tod_phase_ns + tick * TICK_NS

    def time_at_tick(self, tick):
        return wrap_time(self.epoch_time + tick - self.epoch_tick)

    def now(self, when_ns):
        return self.time_at_tick(self.tick_at(when_ns))

    def check_margin(self, difference, what):
        if abs(difference) < self.margin_ticks:
            raise RaceError(f"{what}: {difference} ticks from the boundary")

    def count(self, name, amount=1):
        addr = COUNTER_ADDR[name]
        self.counters[addr] = min(0xFFFFFFFF, self.counters[addr] + amount)

    def count_range(self, name, low, high):
        addr = COUNTER_ADDR[name]
        self.count(name, low)
        self.counter_ranges[addr] = self.counter_ranges.get(addr, 0) + (high - low)

    def reg(self, address):
        return self.regs[address]

    # Scheduling
    def schedule(self, when, kind, payload):
        heapq.heappush(self.events, (when, len(self.trace) + len(self.events), kind, payload))

    def add_frame(self, frame_event):
        self.schedule(frame_event.start_ns, "frame", frame_event)

    def add_config(self, when, packet):
        self.schedule(when, "config", packet)

    def add_reset(self, when, which, width_ns):
        self.schedule(when, "reset", (which, width_ns))

    # Run to the end
    def run(self, until_ns):
        while self.events:
            when, _, kind, payload = heapq.heappop(self.events)
            if when > until_ns:
                break
            self.advance(when)
            getattr(self, "on_" + kind)(when, payload)
        self.advance(until_ns)

    # Timed transitions: expiry, freeing and epoch ends
    def advance(self, when):
        while True:
            step = self.next_timed(when)
            if step is None:
                return
            step_ns, action = step
            action(step_ns)

    def next_timed(self, when):
        best = None
        if not self.time_valid:
            for ctx in self.contexts:
                if ctx and ctx.state == "open":
                    at = max(ctx.busy_until, self.invalid_since)
                    if at <= when and (best is None or at < best[0]):
                        best = (at, lambda t, c=ctx: self.release(c, t))
            return best
        horizon = max(4096, self.reg(REG_CORR_HORIZON))
        for ctx in self.contexts:
            if ctx is None:
                continue
            if ctx.state == "open":
                limit = ctx.deadline
                at = max(self.ns_at_tick(self.tick_of_time(limit)) + 8.0, ctx.busy_until)
            else:
                at = self.ns_at_tick(self.tick_of_time(wrap_time(ctx.deadline + horizon))) + 8.0
            if at <= when and (best is None or at < best[0]):
                if ctx.state == "open":
                    best = (at, lambda t, c=ctx: self.release(c, t))
                else:
                    best = (at, lambda t, c=ctx: self.free(c))
        if self.valid_since_tick is not None:
            if self.epoch_next is None:
                self.epoch_next = max(4096, self.reg(REG_EPOCH_TICKS))
            next_end = self.valid_since_tick + self.epoch_next - self.epoch_valid_ticks
            at = self.ns_at_tick(next_end) + 8.0
            if at <= when and (best is None or at < best[0]):
                best = (at, lambda t: self.epoch_end(t))
        return best

    def tick_of_time(self, value):
        return self.epoch_tick + time_diff(value, self.epoch_time)

    # Configuration packet
    def on_config(self, when, packet):
        responses = []
        if packet.type_byte != 0xC1:
            self.count("CFG_ERRORS")
            return
        commands = packet.commands
        if packet.last_mty:
            # The last word is in error and ignored with the rest of the packet from it
            commands = commands[:-1]
        for op, address, data in commands:
            if op == "w":
                self.write(address, data, when)
            elif op == "r":
                low, high = self.read(address, when)
                responses.append((address, low, high))
        if packet.last_mty:
            self.count("CFG_ERRORS")
        if responses:
            header = bytes([TYPE_RESPONSE, 0, packet.tag]) + bytes(11)
            self.packets.append(Packet(TYPE_RESPONSE, header, responses=responses,
                                       tag=packet.tag, note=f"response tag {packet.tag}",
                                       time_ns=when))

    def write(self, address, data, when):
        if address & 3:
            return
        if address in RW_WIDTH:
            value = data & RW_WIDTH[address]
            if address == REG_CONTROL:
                self.regs[address] = data & 1
                if data & 2:
                    self.epoch_load(when)
                return
            self.regs[address] = value
        elif address in self.counters:
            self.counters[address] = 0
            self.counter_ranges.pop(address, None)
        elif REG_STREAM <= address < REG_STREAM + 8 * 128 and address % 8 == 0:
            stream = self.streams[(address - REG_STREAM) // 8]
            stream.expected = data & 0xF
            stream.enable = bool(data >> 4 & 1)
            stream.size = data >> 5 & 0x1FF
            stream.cap = data >> 14 & 0x7F

    def read(self, address, when):
        if address & 3:
            value = 0
        elif address == REG_VERSION:
            value = 0x0001_0000
        elif address == REG_CONTROL:
            value = self.regs[address] & 1
        elif address == REG_STATUS:
            value = (int(self.time_valid) | (int(self.tod_ok) << 1) | (1 << 2)
                     | (int(self.epoch_error) << 3))
        elif address in RW_WIDTH:
            value = self.regs[address]
        elif address == REG_NOW:
            value = self.now(when)
            return value - 64, value + 64
        elif address in self.counters:
            low = self.counters[address]
            return low, min(0xFFFFFFFF, low + self.counter_ranges.get(address, 0))
        elif REG_STREAM <= address < REG_STREAM + 8 * 128:
            stream = self.streams[(address - REG_STREAM) // 8]
            if address % 8 == 0:
                value = (stream.expected | (int(stream.enable) << 4) | (stream.size << 5)
                         | (stream.cap << 14))
            else:
                value = stream.in_use
        elif REG_HIST <= address < REG_HIST + 4 * 256:
            index = (address - REG_HIST) // 4
            value = self.hist[index // 64][index % 64]
            return value, value + self.hist_maybe[index // 64][index % 64]
        else:
            value = 0
        return value, value

    def epoch_load(self, when):
        tick = self.tick_at(when)
        jumped = sum(amount for at, amount in self.count_jumps if at <= when)
        moved = (self.count_start + tick + jumped - self.regs[REG_EPOCH_COUNT]) % 65536
        self.stop_valid_time(when)
        if not self.tod_ok or moved >= 32768:
            self.epoch_error = True
            self.time_valid = False
            return
        self.epoch_error = False
        self.time_valid = True
        self.epoch_time = wrap_time(self.regs[REG_EPOCH_TIME] + moved)
        self.epoch_tick = tick
        self.valid_since_tick = tick

    def stop_valid_time(self, when):
        if self.valid_since_tick is not None:
            self.epoch_valid_ticks += self.tick_at(when) - self.valid_since_tick
            self.valid_since_tick = None

    # Statistics
    def lateness_sample(self, port, lateness):
        base = to_signed(self.reg(REG_HIST_CTRL) & 0xFFFF, 16)
        shift = self.reg(REG_HIST_CTRL) >> 16 & 0xF
        value = sat16(lateness)
        raw = value - base
        spread = 6
        low_bin = min(max((raw - spread) >> shift, 0), 63)
        high_bin = min(max((raw + spread) >> shift, 0), 63)
        self.hist_total[port] += 1
        if low_bin == high_bin:
            self.hist[port][low_bin] += 1
        else:
            self.hist_maybe[port][low_bin] += 1
            self.hist_maybe[port][high_bin] += 1

    def epoch_end(self, when):
        self.epoch_valid_ticks = self.epoch_next
        self.valid_since_tick = self.tick_at(when - 8.0)
        self.epoch_next += max(4096, self.reg(REG_EPOCH_TICKS))
        control = self.reg(REG_HIST_CTRL)
        base = to_signed(control & 0xFFFF, 16)
        shift = control >> 16 & 0xF
        quantile = control >> 24 & 0xFF
        minimum = to_signed(self.reg(REG_OFFSET_LIMITS), 16)
        maximum = to_signed(self.reg(REG_OFFSET_LIMITS) >> 16, 16)
        for port in range(PORTS):
            total = self.hist_total[port]
            if total == 0:
                continue
            if any(self.hist_maybe[port]):
                raise RaceError(f"port {port} has lateness samples on a bin edge at an epoch end")
            running = 0
            chosen = 63
            for index in range(64):
                running += self.hist[port][index]
                if running * 256 >= quantile * total:
                    chosen = index
                    break
            offset = base + ((chosen + 1) << shift)
            offset = max(min(offset, maximum), minimum)
            self.regs[REG_PORT_OFFSET + 4 * port] = offset & 0xFFFF
            self.trace.append((when, f"epoch end: port {port} offset {offset}"))
        self.hist = [[0] * 64 for _ in range(PORTS)]
        self.hist_maybe = [[0] * 64 for _ in range(PORTS)]
        self.hist_total = [0] * PORTS

    # Resets
    def on_reset(self, when, payload):
        which, width = payload
        if which == "core":
            self.reset_core(when)
            self.reset_release_ns = when + width
        elif which == "tod":
            self.stop_valid_time(when)
            self.time_valid = False
            self.invalid_since = when
            self.tod_ok = False
            self.schedule(when + width + 200.0, "tod_ok", None)
        elif which.startswith("rx"):
            pass

    def on_tod_ok(self, when, payload):
        self.tod_ok = True

    # Frames
    def on_frame(self, when, frame_event):
        port = frame_event.port
        frame_event.core_epoch = self.core_epoch
        since_release = when - getattr(self, "reset_release_ns", -1e9)
        if since_release < SWEEP_MIN_NS:
            self.trace.append((when, f"port {port} frame during core reset or sweep ignored"))
            return
        if since_release < SWEEP_MAX_NS:
            raise RaceError(f"port {port} frame starts {since_release:.1f} ns after the core reset")
        parsed = parse_frame(frame_event.data, frame_event.err)
        if parsed.malformed:
            self.schedule(frame_event.end_ns + 30.0, "frame_count", (port, "MALFORMED"))
            return
        if not self.tod_ok:
            self.schedule(frame_event.end_ns + 30.0, "frame_count", (port, "NO_TIME"))
            return
        if frame_event.may_overflow:
            self.schedule(frame_event.end_ns + 40.0, "overflow_counts", (port, parsed))
            return
        arrival_tick = self.tick_at(frame_event.start_ns) - 1
        context_list = {}
        for section in parsed.sections:
            at = frame_event.word_ns[section.header_end_byte // 8] + 40.0
            if frame_event.cut_ns is not None and at > frame_event.cut_ns - 40.0:
                break
            self.schedule(at, "header", (frame_event, parsed, section, arrival_tick, context_list))
        if frame_event.cut_ns is not None:
            self.schedule(frame_event.cut_ns + 1.0, "cut", (frame_event, parsed, context_list))
        else:
            self.schedule(frame_event.end_ns + 40.0, "status", (frame_event, parsed, context_list))

    def on_overflow_counts(self, when, payload):
        """Count a frame whose buffer may run full: it may be lost whole, or cut short and
        completed with zeros, whose first zero header asks for one more section."""
        port, parsed = payload
        if self.reg(REG_CONTROL) & 1 or not self.time_valid:
            raise RaceError(f"port {port} may overflow while headers can be admitted")
        prbs = sum(len(section.prbs) for section in parsed.sections)
        for name in ("FRAMES_GOOD", "FRAMES_BAD", "DROPPED"):
            self.count_range(f"PORT{port}_{name}", 0, 1)
        self.count_range(f"PORT{port}_PRBS_DROPPED", 0, prbs)
        self.count_range("DROP_STREAM", 0, len(parsed.sections) + 1)

    def on_frame_count(self, when, payload):
        port, name = payload
        self.count(f"PORT{port}_{name}")

    def find_context(self, key):
        found_open = None
        found_closed = None
        for ctx in self.contexts:
            if ctx is None or ctx.key != key:
                continue
            if ctx.state == "open":
                found_open = ctx
            elif ctx.state == "closed":
                found_closed = ctx
        return found_open, found_closed

    def on_header(self, when, payload):
        if payload[0].core_epoch != self.core_epoch:
            return
        frame_event, parsed, section, arrival_tick, context_list = payload
        port = frame_event.port
        if section.skipped:
            self.count(f"PORT{port}_SECTIONS_SKIPPED")
            self.count_dropped_prbs(frame_event, section)
            return
        outcome = self.classify(when, port, parsed, section, arrival_tick)
        if not isinstance(outcome, Context):
            self.count(outcome)
            self.count_dropped_prbs(frame_event, section)
            self.trace.append((when, f"port {port} section {section.section_id} dropped: {outcome}"))
            return
        ctx = outcome
        self.count("HEADERS_ADMITTED")
        ctx.joined |= 1 << port
        if ctx.correction:
            ctx.expected |= 1 << port
        if id(ctx) not in context_list:
            ctx.outstanding[port] = ctx.outstanding.get(port, 0) + 1
            context_list[id(ctx)] = [ctx, 0, 0]
        ctx.lo = section.start_prb if ctx.lo is None else min(ctx.lo, section.start_prb)
        ctx.hi = section.start_prb + section.span - 1 if ctx.hi is None else \
            max(ctx.hi, section.start_prb + section.span - 1)
        end_ns = frame_event.word_ns[min(section.prb_end_bytes[-1] // 8, len(frame_event.word_ns) - 1)] \
            if section.prbs else when
        ctx.busy_until = max(ctx.busy_until, end_ns + 60.0)
        added = 0
        for i, record in enumerate(section.prbs):
            prb = section.start_prb + i
            prb_end = frame_event.word_ns[min(section.prb_end_bytes[i] // 8, len(frame_event.word_ns) - 1)]
            cut = frame_event.cut_ns
            values, clamped = decompress(record)
            if cut is not None and prb_end > cut - 60.0:
                if prb_end <= cut:
                    ctx.partial[prb] = (port, values, clamped)
                    context_list.setdefault(id(ctx), [ctx, 0, 0])[2] += 1
                    self.count_range(f"PORT{port}_PRBS_COMBINED", 0, 1)
                continue
            if clamped:
                self.count("EXPONENT_CLAMPED")
            slot = ctx.slots.setdefault(prb, [[0] * 24, 0])
            if slot[1] >> port & 1:
                self.count("DUPLICATE")
                context_list.setdefault(id(ctx), [ctx, 0, 0])[1] += 1
                self.count(f"PORT{port}_PRBS_COMBINED")
                continue
            slot[0] = [a + b for a, b in zip(slot[0], values)]
            slot[1] |= 1 << port
            added += 1
        entry = context_list.setdefault(id(ctx), [ctx, 0, 0])
        entry[1] += added
        self.count(f"PORT{port}_PRBS_COMBINED", added)

    def count_dropped_prbs(self, frame_event, section):
        """Count the PRBs of a dropped section that arrived before any cut of its frame."""
        cut = frame_event.cut_ns
        sure = 0
        near = 0
        for end_byte in section.prb_end_bytes:
            prb_end = frame_event.word_ns[min(end_byte // 8, len(frame_event.word_ns) - 1)]
            if cut is None or prb_end <= cut - 60.0:
                sure += 1
            elif prb_end <= cut:
                near += 1
        self.count_range(f"PORT{frame_event.port}_PRBS_DROPPED", sure, sure + near)

    def classify(self, when, port, parsed, section, arrival_tick):
        mu = self.reg(REG_NUMEROLOGY)
        key = (parsed.eaxc, parsed.frame_id, parsed.subframe, parsed.slot, parsed.symbol,
               section.section_id)
        if not self.time_valid:
            return "DROP_TIME"
        t = self.time_at_tick(arrival_tick)
        nominal = nominal_time(parsed.frame_id, parsed.subframe, parsed.slot, parsed.symbol, mu)
        lateness = time_diff(t, nominal)
        self.lateness_sample(port, lateness)
        stream = self.streams[parsed.eaxc & 0x7F]
        if not self.reg(REG_CONTROL) & 1 or not stream.enable or not stream.expected >> port & 1:
            return "DROP_STREAM"
        limit = self.reg(REG_EARLY_LIMIT)
        early = -lateness - limit
        if limit < 32767:
            self.check_margin(early, "early limit")
            if early > 0:
                return "DROP_EARLY"
        found_open, found_closed = self.find_context(key)
        horizon = max(4096, self.reg(REG_CORR_HORIZON))
        if found_open is not None:
            return self.reserve(found_open, section, when)
        if found_closed is not None:
            deadline = wrap_time(found_closed.deadline + horizon)
            return self.open_context(key, stream, section, when, True, deadline,
                                     1 << port, found_closed)
        offsets = [self.reg(REG_PORT_OFFSET + 4 * p) for p in range(PORTS) if stream.expected >> p & 1]
        deadline = wrap_time(nominal + self.reg(REG_DEADLINE_BASE) + max(offsets))
        late = time_diff(t, deadline)
        if late < 0:
            self.check_margin(late, "deadline at opening")
            return self.open_context(key, stream, section, when, False, deadline, stream.expected)
        self.check_margin(min(late, 32767) - horizon, "correction horizon")
        if min(late, 32767) < horizon:
            return self.open_context(key, stream, section, when, True,
                                     wrap_time(deadline + horizon), 1 << port)
        return "DROP_LATE"

    def groups_needed(self, ctx_chunks, section):
        first = section.start_prb // CHUNK_PRBS
        last = (section.start_prb + section.span - 1) // CHUNK_PRBS
        return [g for g in range(first, last + 1) if g not in ctx_chunks]

    def check_returns(self, when, stream_index, groups):
        """Refuse a reservation whose outcome depends on chunks that a release is still returning."""
        recent = [(s, n) for t, s, n in self.returns if when - t < RETURN_SETTLE_NS]
        if not recent or not groups:
            return
        stream = self.streams[stream_index]
        pool = sum(n for _, n in recent)
        own = sum(n for s, n in recent if s == stream_index)
        settled = groups <= self.free_chunks and stream.in_use + groups <= stream.cap
        pending = groups <= self.free_chunks - pool and stream.in_use + own + groups <= stream.cap
        if settled != pending:
            raise RaceError(f"reservation of {groups} chunks of stream {stream_index} meets a release")

    def reserve(self, ctx, section, when):
        groups = self.groups_needed(ctx.chunks, section)
        stream = self.streams[ctx.stream]
        self.check_returns(when, ctx.stream, len(groups))
        if len(groups) > self.free_chunks:
            return "DROP_POOL"
        if stream.in_use + len(groups) > stream.cap:
            return "DROP_CREDIT"
        for g in groups:
            ctx.chunks[g] = True
        self.free_chunks -= len(groups)
        stream.in_use += len(groups)
        return ctx

    def unsettled(self, index, when):
        """An entry that a release may not have closed or freed yet at this header's decide."""
        ctx = self.contexts[index]
        if ctx is None:
            ctx = self.freed_by_release.get(index)
        elif ctx.state != "closed":
            return False
        if ctx is None or getattr(ctx, "closed_by", None) is None:
            return False
        return when + TABLE_SETTLE_MARGIN_NS >= ctx.released_ns and when - TABLE_SETTLE_MARGIN_NS < ctx.closed_by

    def take_entry(self, when, settled_only):
        usable = range(self.ctx_entries)
        if settled_only:
            usable = [i for i in usable if not self.unsettled(i, when)]
        free = [i for i in usable if self.contexts[i] is None]
        if not free:
            free = [i for i in usable if self.contexts[i].state == "closed"]
        return free[0] if free else None

    def open_context(self, key, stream, section, when, correction, deadline, expected, closed=None):
        entry = self.take_entry(when, False)
        if entry != self.take_entry(when, True):
            raise RaceError(f"new context at {when:.1f} ns meets the release of a table entry")
        free = [] if entry is None else [entry]
        if not free:
            return "DROP_TABLE"
        groups = self.groups_needed({}, section)
        self.check_returns(when, key[0] & 0x7F, len(groups))
        if len(groups) > self.free_chunks:
            return "DROP_POOL"
        if stream.in_use + len(groups) > stream.cap:
            return "DROP_CREDIT"
        index = free[0]
        if self.contexts[index] is not None:
            self.trace.append((when, f"context {index} taken over from {self.contexts[index].key}"))
        ctx = Context(index=index, key=key, stream=key[0] & 0x7F, state="open",
                      correction=correction, deadline=deadline, size=stream.size,
                      expected=expected, opened_ns=when)
        for g in groups:
            ctx.chunks[g] = True
        self.free_chunks -= len(groups)
        stream.in_use += len(groups)
        self.contexts[index] = ctx
        self.count("CORRECTIONS_OPENED" if correction else "CONTEXTS_OPENED")
        if self.time_valid:
            self.check_margin(time_diff(self.now(when), deadline), "deadline already passed at opening")
        return ctx

    def on_status(self, when, payload):
        if payload[0].core_epoch != self.core_epoch:
            return
        frame_event, parsed, context_list = payload
        port = frame_event.port
        self.count(f"PORT{port}_FRAMES_GOOD" if parsed.status_good else f"PORT{port}_FRAMES_BAD")
        self.commit(when, port, context_list, parsed.status_good)

    def on_cut(self, when, payload):
        if payload[0].core_epoch != self.core_epoch:
            return
        frame_event, parsed, context_list = payload
        port = frame_event.port
        self.count(f"PORT{port}_DROPPED")
        self.commit(when, port, context_list, False)

    def commit(self, when, port, context_list, good):
        for ctx, prbs, _ in context_list.values():
            if self.contexts[ctx.index] is not ctx:
                self.count("STALE_COMMITS")
                continue
            if ctx.state != "open":
                continue
            ctx.counted[port] += prbs
            ctx.outstanding[port] -= 1
            if not good:
                ctx.errored = True
            self.try_release(ctx, when)

    def all_in(self, ctx):
        for p in range(PORTS):
            if ctx.expected >> p & 1:
                if ctx.counted[p] < ctx.size or ctx.outstanding.get(p, 0):
                    return False
        return True

    def try_release(self, ctx, when):
        if ctx.state == "open" and self.all_in(ctx):
            self.release(ctx, max(when, ctx.busy_until))

    def release(self, ctx, when):
        flags = 0
        if ctx.errored or any(ctx.outstanding.get(p, 0) for p in range(PORTS)):
            flags |= FLAG_ERRORED
        if any(ctx.expected >> p & 1 and ctx.counted[p] < ctx.size for p in range(PORTS)):
            flags |= FLAG_INCOMPLETE
        eaxc, frame_id, subframe, slot, symbol, section_id = ctx.key
        kind = TYPE_CORRECTION if ctx.correction else TYPE_SECTION
        count = ctx.hi - ctx.lo + 1
        mask = ctx.joined
        header = bytes([kind, flags]) + eaxc.to_bytes(2, "big") + bytes([
            frame_id, (subframe << 4) | (slot & 7), symbol & 0xF]) + \
            ((section_id << 4) | mask).to_bytes(2, "big") + ctx.lo.to_bytes(2, "big") + \
            count.to_bytes(2, "big") + bytes([ctx.expected])
        records = []
        alternates = []
        cut_prbs = []
        for prb in range(ctx.lo, ctx.hi + 1):
            sums, _ = ctx.slots.get(prb, [[0] * 24, 0])
            if prb // CHUNK_PRBS not in ctx.chunks:
                sums = [0] * 24
            if prb in ctx.partial:
                _, values, _ = ctx.partial[prb]
                records.append(recompress([a + b for a, b in zip(sums, values)]))
                alternates.append(recompress(sums))
                cut_prbs.append(prb - ctx.lo)
            else:
                records.append(recompress(sums))
                alternates.append(records[-1])
        packet = Packet(kind, header, records=records, time_ns=when,
                        note=f"{'correction' if ctx.correction else 'section'} eAxC {eaxc} "
                             f"frame {frame_id} sf {subframe} slot {slot} sym {symbol} sec {section_id}")
        if cut_prbs:
            packet.alternates = alternates
            packet.cut_range = (cut_prbs[0], cut_prbs[-1] + 1)
        self.packets.append(packet)
        self.count("CORRECTIONS_SENT" if ctx.correction else "SECTIONS_SENT")
        if flags & FLAG_ERRORED:
            self.count("ERRORED_SENT")
        if flags & FLAG_INCOMPLETE:
            self.count("INCOMPLETE_SENT")
        if when > self.release_end_ns:
            self.release_burst = []
        self.release_end_ns = max(when, self.release_end_ns) + CORE_PERIOD_NS * (
            RELEASE_CONTEXT_CYCLES + RELEASE_PRB_CYCLES * count)
        self.release_burst.append(ctx)
        for queued in self.release_burst:
            queued.closed_by = self.release_end_ns
        ctx.released_ns = when
        self.free_chunks += len(ctx.chunks)
        self.streams[ctx.stream].in_use -= len(ctx.chunks)
        self.returns.append((when, ctx.stream, len(ctx.chunks)))
        ctx.chunks_released = True
        if ctx.correction or not self.time_valid:
            self.contexts[ctx.index] = None
            self.freed_by_release[ctx.index] = ctx
        else:
            ctx.state = "closed"
        self.trace.append((when, "release " + packet.note))

    def free(self, ctx):
        self.contexts[ctx.index] = None
