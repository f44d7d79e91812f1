#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rxpe_ref.py  Transaction-level reference model of rxpe
# ----------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

MISS_DEPTH      = 4
HOLDING_ENTRIES = MISS_DEPTH + 4
FILTER_SETS     = 128
FILTER_WAYS     = 4
CONTEXTS        = 1024
CACHE_SETS      = 256
CACHE_WAYS      = 4
BUFFER_BEATS    = 128
BEAT_BYTES      = 64
BLOCK_BYTES     = 4096
TOP_BURSTS      = 32

# Output queues behind the admission credits
WRITE_QUEUE      = 16
ADDRESS_BUFFER   = 2
COMPLETION_QUEUE = 24

# Cycles from the handshake that frees a queue entry to ing_tready high
COMPLETION_CREDIT_CYCLES = 2
ADDRESS_CREDIT_CYCLES    = 3

M16 = 0xFFFF
M24 = 0xFFFFFF
M32 = 0xFFFFFFFF

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

REG_ID          = 0x00
REG_CTRL        = 0x01
REG_FLUSH       = 0x02
REG_STATUS      = 0x03
REG_PACKETS     = 0x04
REG_DUPLICATES  = 0x05
REG_MISSES      = 0x06
REG_COMPLETIONS = 0x07
REG_ERRORS_A    = 0x08
REG_ERRORS_B    = 0x09
REG_CLEAR       = 0x0A

ID_VALUE   = 0x52500001
CTRL_RESET = 0x00002001
CTRL_MASK  = 0x00003F01

STATUS_READY    = 1
STATUS_FLUSHING = 2

# Completion status of a cleared context
CPL_CLEARED = 3


def max_bursts(ctrl):
    value = (ctrl >> 8) & 0x3F
    return TOP_BURSTS if value == 0 or value > TOP_BURSTS else value


# ----------------------------------------------------------------------
# Payload pattern
# ----------------------------------------------------------------------

# The testbench computes the same bytes from a 32-bit seed per packet, so
# case files carry no payload.

def mix32(value):
    value &= M32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & M32
    value ^= value >> 15
    value = (value * 0x846CA68B) & M32
    value ^= value >> 16
    return value


def payload_word(seed, index):
    return mix32(seed + index * 0x9E3779B9)


def payload_byte(seed, k):
    return (payload_word(seed, k >> 2) >> (8 * (k & 3))) & 0xFF


def payload_beat(seed, beat):
    value = 0
    for word in range(16):
        value |= payload_word(seed, beat * 16 + word) << (32 * word)
    return value


def checksum(data):
    value = 0x811C9DC5
    for byte in data:
        value = ((value ^ byte) * 0x01000193) & M32
    return value


# ----------------------------------------------------------------------
# Header and completion records
# ----------------------------------------------------------------------

@dataclass
class Header:
    msg: int
    reqid: int
    offset: int
    msglen: int
    handle: int
    length: int
    reserved: int = 0

    def pack(self):
        return ((self.msg & 0x3FF)
                | (self.reqid & M32) << 10
                | (self.offset & M24) << 42
                | (self.msglen & M24) << 66
                | (self.handle & M16) << 90
                | (self.length & 0x1FFF) << 106
                | (self.reserved & ((1 << 41) - 1)) << 119)

    @staticmethod
    def unpack(value):
        return Header(value & 0x3FF, (value >> 10) & M32, (value >> 42) & M24,
                      (value >> 66) & M24, (value >> 90) & M16,
                      (value >> 106) & 0x1FFF, value >> 119)

    @property
    def key(self):
        return (self.handle, (self.offset >> 21) & 7)


@dataclass
class Completion:
    msg: int
    length: int
    handle: int
    reqid: int
    status: int = 0

    def pack(self):
        return ((self.msg & 0x3FF)
                | (self.status & 3) << 10
                | (self.length & M24) << 12
                | (self.handle & M16) << 36
                | (self.reqid & M32) << 52)


def well_formed(header):
    return (1 <= header.length <= BLOCK_BYTES and header.msglen != 0 and
            (header.offset & 0xFFF) + header.length <= BLOCK_BYTES)


def beats_of(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def cache_set(key):
    handle, page = key
    return ((handle & 0x1F) << 3) | page


def burst_of(phys, offset, length):
    address = (phys << 21) | (offset & 0x1FFFC0)
    last = ((offset & 63) + length + 63) // 64 - 1
    return address, last


def burst_beats(phys, offset, length, seed, received):
    """Beats of the host burst as (data, strobes), undefined bytes as zero."""
    address, last = burst_of(phys, offset, length)
    shift = offset & 63
    beats = []
    for beat in range(last + 1):
        data = strobes = 0
        for lane in range(64):
            k = 64 * beat + lane - shift
            if 0 <= k < length and k < received:
                data |= payload_byte(seed, k) << (8 * lane)
                strobes |= 1 << lane
        beats.append((data, strobes))
    return address, last, beats


# ----------------------------------------------------------------------
# Model state
# ----------------------------------------------------------------------

@dataclass
class Packet:
    header: Header
    beats: int
    seed: int
    kind: str = ""
    phys: int = None
    completion: Completion = None
    burst: int = 0
    request: object = None

    @property
    def received(self):
        return min(self.header.length, self.beats * BEAT_BYTES)


@dataclass
class Context:
    count: int = 0
    length: int = 0
    handle: int = 0

    @property
    def idle(self):
        return self.count == 0 and self.length == 0


@dataclass
class Request:
    key: tuple
    number: int
    marked: bool = False
    waiting: list = field(default_factory=list)


@dataclass
class CacheEntry:
    key: tuple
    phys: int
    fill: int


@dataclass
class Fill:
    request: Request
    written: bool
    way: int = None
    evicted: CacheEntry = None
    placed: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    cleared: Completion = None


@dataclass
class Clear:
    msg: int
    waiting: list


class Rxpe:
    """The block as seen at its ports, one decision at a time."""

    def __init__(self):
        self.ctrl = CTRL_RESET
        self.reset_core()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def reset_core(self):
        self.filter = [deque(maxlen=FILTER_WAYS) for _ in range(FILTER_SETS)]
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.cache = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.fills = 0
        self.requests = []
        self.clearing = None
        self.before_flush = {}
        self.issued = 0
        self.bursts = 0
        self.host = {}
        self.counters = dict(packets=0, duplicates=0, misses=0, completions=0,
                             malformed=0, length=0, fill=0, write=0)

    def reset_ring(self):
        self.ctrl = CTRL_RESET

    # ------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------

    def _wrap(self, name):
        self.counters[name] = (self.counters[name] + 1) & M32

    def _saturate(self, name):
        self.counters[name] = min(self.counters[name] + 1, M16)

    def write_error(self):
        self._saturate("write")

    # ------------------------------------------------------------------
    # Decision
    # ------------------------------------------------------------------

    def lookup(self, key):
        for entry in self.cache[cache_set(key)]:
            if entry is not None and entry.key == key:
                return entry
        return None

    def outstanding(self, key):
        """The unmarked request on key. A marked one is never joined."""
        for request in self.requests:
            if request.key == key and not request.marked:
                return request
        return None

    # ------------------------------------------------------------------
    # Admission
    # ------------------------------------------------------------------

    def held(self):
        return [packet for request in self.requests for packet in request.waiting]

    def admits(self, header, undecided=0):
        """Whether the packet is taken once the outputs have drained.

        Held packets keep their holding entry and their slots. The packet
        needs slots for all its beats and one holding entry for itself and
        for each of the undecided packets admitted before it.
        """
        if not self.ctrl & 1:
            return False
        if not well_formed(header):
            return True
        held = self.held()
        slots = sum(beats_of(packet.header.length) for packet in held)
        return (slots + beats_of(header.length) <= BUFFER_BEATS and
                len(held) + 1 + undecided <= HOLDING_ENTRIES)

    def packet(self, header, beats, seed=0):
        packet = Packet(header, beats, seed)
        if well_formed(header) and beats != beats_of(header.length):
            self._saturate("length")
        if not well_formed(header):
            self._saturate("malformed")
            packet.kind = "malformed"
            return packet

        ways = self.filter[header.reqid & 0x7F]
        tag = header.reqid >> 7
        if tag in ways:
            self._wrap("duplicates")
            packet.kind = "duplicate"
            return packet
        ways.append(tag)

        entry = self.lookup(header.key)
        if entry is not None:
            packet.kind = "hit"
            self._place(packet, entry.phys)
            return packet

        packet.kind = "miss"
        request = self.outstanding(header.key)
        if request is None:
            request = Request(header.key, self.issued)
            self.issued += 1
            self.requests.append(request)
            self._wrap("misses")
        request.waiting.append(packet)
        packet.request = request
        return packet

    def _place(self, packet, phys):
        header = packet.header
        packet.phys = phys
        self._wrap("packets")
        self.bursts += 1
        packet.burst = self.bursts
        base = (phys << 21) | (header.offset & 0x1FFFFF)
        for k in range(packet.received):
            self.host[base + k] = payload_byte(packet.seed, k)

        context = self.contexts[header.msg]
        if context.idle:
            context.length = header.msglen
            context.handle = header.handle
        context.count = (context.count + header.length) & M24
        if context.count == context.length:
            packet.completion = Completion(header.msg, context.length, context.handle, header.reqid)
            self._wrap("completions")
            self.contexts[header.msg] = Context()

    # ------------------------------------------------------------------
    # Translation responses
    # ------------------------------------------------------------------

    def respond(self, request, phys):
        """A response to a request still outstanding: fill, then replay in order.

        The page serves the packets waiting on this request only, and a
        marked request does not write the cache. Packets that joined the
        request before a flush are therefore placed with the old page. A
        phys of None is a response with miss_rsp_error, which writes no
        cache and drops the waiting packets at their replay.
        """
        self.requests.remove(request)
        if phys is None:
            fill = Fill(request, False)
            self._saturate("fill")
            for packet in request.waiting:
                packet.kind = "unmapped"
                fill.dropped.append(packet)
        else:
            fill = Fill(request, not request.marked)
            if fill.written:
                ways = self.cache[cache_set(request.key)]
                fill.way = self.fills % CACHE_WAYS
                fill.evicted = ways[fill.way]
                ways[fill.way] = CacheEntry(request.key, phys, self.fills)
                self.fills += 1
            for packet in request.waiting:
                self._place(packet, phys)
                fill.placed.append(packet)
        if self.clearing is not None and request in self.clearing.waiting:
            self.clearing.waiting.remove(request)
            if not self.clearing.waiting:
                fill.cleared = self._clear_now()
        return fill

    def unmatched_response(self):
        self._saturate("fill")

    def clear(self, msg):
        """CLEAR of one context, carried out once the packets held now are replayed.

        Returns the completion with status 3 when the clear is carried out
        at once, else None, and the response that ends the drain carries it.
        """
        if self.clearing is not None:
            raise ValueError("CLEAR written while the previous one waits")
        self.clearing = Clear(msg & 0x3FF, list(self.requests))
        if self.clearing.waiting:
            return None
        return self._clear_now()

    def _clear_now(self):
        msg = self.clearing.msg
        self.clearing = None
        context = self.contexts[msg]
        self.contexts[msg] = Context()
        self._wrap("completions")
        return Completion(msg, context.length, context.handle, 0, CPL_CLEARED)

    @property
    def flushing(self):
        """STATUS.FLUSHING as far as the model can tell: packets held on marked requests."""
        return any(request.marked for request in self.requests)

    def flush(self):
        self.before_flush = {}
        for ways in self.cache:
            for entry in ways:
                if entry is not None:
                    self.before_flush[entry.key] = entry
        for request in self.requests:
            if not request.marked:
                self.before_flush[request.key] = request
            request.marked = True
        self.cache = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]

    def old_mapping(self, key):
        """What a packet on key looked up just before the last flush used.

        A packet whose lookup races the flush can be placed with the page
        of that cache entry, or of that request (now marked) once it is
        answered. None when such a packet would have sent its own request.
        """
        return self.before_flush.get(key)

    # ------------------------------------------------------------------
    # Register ring
    # ------------------------------------------------------------------

    def read(self, address):
        c = self.counters
        values = {
            REG_ID:          ID_VALUE,
            REG_CTRL:        self.ctrl,
            REG_FLUSH:       0,
            REG_STATUS:      STATUS_READY | (STATUS_FLUSHING if self.flushing else 0),
            REG_PACKETS:     c["packets"],
            REG_DUPLICATES:  c["duplicates"],
            REG_MISSES:      c["misses"],
            REG_COMPLETIONS: c["completions"],
            REG_ERRORS_A:    c["malformed"] | c["length"] << 16,
            REG_ERRORS_B:    c["fill"] | c["write"] << 16,
        }
        return values.get(address, 0)

    def write(self, address, data):
        """A CLEAR returns its completion when it is carried out at once."""
        if address == REG_CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == REG_FLUSH:
            self.flush()
        elif address == REG_CLEAR:
            return self.clear(data)

    def ring_node(self, frame):
        """The frame that leaves one ring cycle after this one arrives."""
        write = frame >> 47 & 1
        done = frame >> 46 & 1
        hops = frame >> 40 & 0x3F
        address = frame >> 32 & 0xFF
        data = frame & M32
        if done:
            return frame
        if hops:
            return frame - (1 << 40)
        if write:
            self.write(address, data)
            return frame | 1 << 46
        return (frame & ~M32) | 1 << 46 | self.read(address)


def frame(write, address, data=0, hops=0, done=0):
    return (write & 1) << 47 | (done & 1) << 46 | (hops & 0x3F) << 40 | (address & 0xFF) << 32 | (data & M32)


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

def _selftest():
    OPEN = 0x800000
    model = Rxpe()
    header = Header(msg=3, reqid=0x105, offset=0x200010, msglen=100, handle=0x21, length=100)
    assert Header.unpack(header.pack()) == header
    first = model.packet(header, 2, seed=7)
    assert first.kind == "miss" and model.counters["misses"] == 1
    again = model.packet(Header(3, 0x105, 0x200074, 100, 0x21, 20), 1)
    assert again.kind == "duplicate"
    fill = model.respond(first.request, 0x1234)
    assert fill.written and first.completion is not None
    assert first.completion.pack() >> 52 == 0x105
    address, last, beats = burst_beats(0x1234, header.offset, 100, 7, 100)
    assert address == 0x1234 << 21 | 0 and last == 1
    assert beats[0][1] == (M32 << 32) & ((1 << 64) - 1) | 0xFFFF0000 and beats[1][1] == (1 << 52) - 1
    assert model.ring_node(frame(0, REG_PACKETS)) & M32 == 1
    assert model.ring_node(frame(1, REG_CTRL, M32)) & M32 == M32
    assert model.read(REG_CTRL) == CTRL_MASK and max_bursts(model.ctrl) == TOP_BURSTS
    assert model.ring_node(frame(0, REG_ID, hops=2)) == frame(0, REG_ID, hops=1)

    # Filter keeps the last four of a set
    model = Rxpe()
    for step in range(5):
        model.packet(Header(0, 5 + 128 * step, 64 * step, OPEN, 1, 64), 1)
    assert model.packet(Header(0, 5, 0, OPEN, 1, 64), 1).kind != "duplicate"
    assert model.packet(Header(0, 5 + 128 * 4, 0, OPEN, 1, 64), 1).kind == "duplicate"

    # Marked request never joined, fill serves its own packets
    for first in (0, 1):
        model = Rxpe()
        older = model.packet(Header(9, 0x900, 0x600000, 192, 0x44, 64), 1)
        model.flush()
        newer = model.packet(Header(9, 0x901, 0x600040, 192, 0x44, 64), 1)
        assert newer.request is not older.request and model.counters["misses"] == 2
        later = model.packet(Header(9, 0x902, 0x600080, 192, 0x44, 64), 1)
        assert later.request is newer.request and len(model.requests) == 2
        requests = [older.request, newer.request]
        fill = model.respond(requests[first], 0x100 + first)
        assert [item.phys for item in fill.placed] == [0x100 + first] * len(fill.placed)
        assert fill.written == (first == 1)
        model.respond(requests[1 - first], 0x101 - first)
        assert (older.phys, newer.phys, later.phys) == (0x100, 0x101, 0x101)
        assert model.lookup(older.header.key).phys == 0x101 and model.counters["fill"] == 0
    assert model.old_mapping(older.header.key) is requests[0]
    model.flush()
    assert model.old_mapping(older.header.key).phys == 0x101

    # One request per key until its fill
    model = Rxpe()
    first = model.packet(Header(1, 0xA00, 0, OPEN, 0x45, 64), 1)
    second = model.packet(Header(1, 0xA01, 64, OPEN, 0x45, 64), 1)
    model.respond(first.request, 0x200)
    third = model.packet(Header(1, 0xA02, 128, OPEN, 0x45, 64), 1)
    assert second.phys == 0x200 and third.kind == "hit" and model.counters["misses"] == 1

    # Admission: holding entries, slots, enable
    model = Rxpe()
    probe = Header(2, 0xB00, 0, OPEN, 0x46, 64)
    for number in range(HOLDING_ENTRIES):
        assert model.admits(probe)
        assert not model.admits(probe, undecided=HOLDING_ENTRIES - number)
        model.packet(Header(2, 0xB01 + number, 0, OPEN, 0x100 + number, 64), 1)
    assert not model.admits(probe) and model.admits(Header(2, 0xB10, 0, OPEN, 0x46, 0))
    model = Rxpe()
    model.packet(Header(3, 0xC00, 0, OPEN, 0x47, BLOCK_BYTES), 64)
    assert model.admits(Header(3, 0xC01, 0, OPEN, 0x48, BLOCK_BYTES))
    model.packet(Header(3, 0xC01, 0, OPEN, 0x48, BLOCK_BYTES), 64)
    assert not model.admits(probe)
    model.write(REG_CTRL, 0)
    assert not model.admits(Header(2, 0xB10, 0, OPEN, 0x46, 0))

    # Message length zero is malformed
    model = Rxpe()
    assert model.packet(Header(4, 0xD00, 0, 0, 0x49, 64), 1).kind == "malformed"
    assert model.counters["malformed"] == 1 and model.packet(Header(4, 0xD00, 0, 64, 0x49, 64), 1).kind == "miss"

    # Error response drops the waiting packets and writes no cache
    model = Rxpe()
    opened = model.packet(Header(5, 0xE00, 0x400000, 256, 0x4A, 64), 1)
    model.respond(opened.request, 0x300)
    lost = [model.packet(Header(5, 0xE01 + n, 64 + 64 * n, 256, 0x4A, 64), 1) for n in range(2)]
    assert lost[0].request is lost[1].request and model.counters["misses"] == 2
    fill = model.respond(lost[0].request, None)
    assert fill.dropped == lost and not fill.written and all(p.kind == "unmapped" for p in lost)
    assert model.counters["fill"] == 1 and model.counters["packets"] == 1
    assert model.packet(Header(5, 0xE01, 64, 256, 0x4A, 64), 1).kind == "duplicate"
    again = model.packet(Header(5, 0xE03, 192, 256, 0x4A, 64), 1)
    assert again.kind == "miss" and model.counters["misses"] == 3
    assert model.contexts[5].count == 64 and model.contexts[5].length == 256

    # CLEAR waits for the held packets, then idles the context
    cleared = model.write(REG_CLEAR, 0xFC05)
    assert cleared is None and model.clearing.msg == 5
    fill = model.respond(again.request, 0x301)
    assert again.phys == 0x301 and fill.cleared == Completion(5, 256, 0x4A, 0, CPL_CLEARED)
    assert model.contexts[5].idle and model.counters["completions"] == 1
    assert model.write(REG_CLEAR, 5).pack() == 5 | 3 << 10
    fresh = model.packet(Header(5, 0xE04, 0x400040, 64, 0x4A, 64), 1)
    assert fresh.completion == Completion(5, 64, 0x4A, 0xE04)

    # FLUSHING while a marked request is outstanding
    waiting = model.packet(Header(6, 0xF00, 0x600000, 64, 0x4B, 64), 1)
    model.flush()
    assert model.read(REG_STATUS) == STATUS_READY | STATUS_FLUSHING
    model.respond(waiting.request, None)
    assert model.read(REG_STATUS) == STATUS_READY and model.read(REG_CLEAR) == 0
    print("rxpe_ref self-test passed")


if __name__ == "__main__":
    _selftest()
