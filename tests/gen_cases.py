#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py  Directed case generator for the rxpe testbench
# ----------------------------------------------------------------------

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from rxpe_ref import (  # noqa: E402
    BLOCK_BYTES, CTRL_MASK, CTRL_RESET, HOLDING_ENTRIES, ID_VALUE, M32, MISS_DEPTH,
    REG_CLEAR, REG_COMPLETIONS, REG_CTRL, REG_DUPLICATES, REG_ERRORS_A, REG_ERRORS_B,
    REG_FLUSH, REG_ID, REG_MISSES, REG_PACKETS, REG_STATUS, CacheEntry, Header, Rxpe, beats_of,
    cache_set, checksum, frame, payload_byte,
)

CASES = ROOT / "tests" / "cases"
WORD_BITS = 320

# ----------------------------------------------------------------------
# Record codes
# ----------------------------------------------------------------------

OP_HEAD   = 0x01
OP_MODE   = 0x02
OP_PAGE   = 0x03
OP_PKT    = 0x10
OP_CPL    = 0x11
OP_ALT    = 0x12
OP_OLD    = 0x13
OP_SYNC   = 0x20
OP_RING   = 0x30
OP_RRESET = 0x31
OP_CRESET = 0x32
OP_CWAIT  = 0x33
OP_FLUSH  = 0x34
OP_RWAIT  = 0x35
OP_FWAIT  = 0x36
OP_CLEAR  = 0x37
OP_FSTAT  = 0x38
OP_MHOLD  = 0x40
OP_MREL   = 0x41
OP_MWAIT  = 0x42
OP_MFILL  = 0x43
OP_BLOCK  = 0x50
OP_IWAIT  = 0x51
OP_RATE   = 0x52
OP_IDLE   = 0x53
OP_OMARK  = 0x54
OP_OCHECK = 0x55
OP_WROTE  = 0x56
OP_QUEUED = 0x57
OP_STREAM = 0x60
OP_BULK   = 0x61
OP_END    = 0x7F

MAGIC = 0x52585045

FATE_DROPPED = 0
FATE_PLACED  = 1
FATE_MAYBE   = 2

# A page list entry that is answered with miss_rsp_error
UNMAPPED = None

# A message length that a count of 64-byte packets never reaches
OPEN = 0xFFFFFF


def pack(opcode, fields):
    value = 0
    position = 0
    for item, width in fields:
        if item < 0 or item >= 1 << width:
            raise ValueError(f"field {item:#x} does not fit {width} bits")
        value |= item << position
        position += width
    if position > WORD_BITS - 8:
        raise ValueError("record too wide")
    return value | opcode << (WORD_BITS - 8)


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------
# Packet record
# ----------------------------------------------------------------------

class PacketRecord:
    def __init__(self, packet, gap, maybe):
        self.packet = packet
        self.gap = gap
        self.maybe = maybe
        self.group = 0
        self.completion = 0
        self.uncertain = False
        self.phys_hint = 0
        self.index = 0
        self.admissible = True

    @property
    def fate(self):
        if self.packet.kind in ("malformed", "duplicate", "unmapped"):
            return FATE_DROPPED
        return FATE_MAYBE if self.maybe else FATE_PLACED

    def word(self):
        packet = self.packet
        phys = packet.phys if packet.phys is not None else self.phys_hint or 0
        if self.fate == FATE_PLACED and packet.phys is None:
            raise CaseError(f"packet {packet.header} never placed")
        total = 0
        if self.fate == FATE_PLACED:
            total = checksum(payload_byte(packet.seed, k) for k in range(packet.received))
        return pack(OP_PKT, [(packet.header.pack(), 160), (packet.beats, 8), (packet.seed, 32),
                             (self.gap, 16), (self.fate, 2), (phys, 27), (self.group, 16),
                             (self.completion, 16), (total, 32)])


class CompletionRecord:
    def __init__(self, completion, index, ordered, optional, bursts, alternatives):
        self.completion = completion
        self.index = index
        self.ordered = ordered
        self.optional = optional
        self.bursts = bursts
        self.alternatives = sorted(set(alternatives) - {completion.reqid})

    def words(self):
        yield pack(OP_CPL, [(self.completion.pack(), 128), (self.index & 0xFFFF, 16),
                            (int(self.ordered), 1), (int(self.optional), 1), (self.bursts, 32),
                            (len(self.alternatives), 8)])
        for reqid in self.alternatives:
            yield pack(OP_ALT, [(reqid, 32)])


# ----------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------

class Case:
    """Stimulus and expected outcome of one run, built through the model."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = Rxpe()
        self.items = []
        self.events = []
        self.pages = {}
        self.issued_per_key = Counter()
        self.request_phys = {}
        self.unsure_occurrence = set()
        self.auto = True
        self.maybe = False
        self.completions = 0
        self.epoch_completions = 0
        self.groups = {}
        self.next_group = 2
        self.uncertain_ways = set()
        self.host_lines = {}
        self.regions = {}
        self.messages = {}
        self.used_ids = set()
        self.sets = set()
        self.flushed = False
        self.fill_count_unsure = False
        self.flushes = 0
        self.racing = False
        self.clear_racing = False
        self.stuck = False
        self.pushed = 0
        self.last_record = None
        self.next_handle = 0x0100 + 0x1000 * (seed % 8)
        self.records = {}
        self.new_phase()

    # ------------------------------------------------------------------
    # Phases
    # ------------------------------------------------------------------

    def new_phase(self):
        self.phase_missed = False
        self.unordered = False
        self.touched = set()
        self.phase_fills = []
        self.phase_packets = []

    def emit(self, opcode, fields=()):
        self.items.append(pack(opcode, list(fields)))

    # ------------------------------------------------------------------
    # Partners and page table
    # ------------------------------------------------------------------

    def mode(self, aw=100, w=100, cpl=100, mreq=100, b=(0, 0), miss=(4, 4), bubble=0,
             stall=(0, 0), bresp_every=0, ring=30):
        self.emit(OP_MODE, [(aw, 8), (w, 8), (cpl, 8), (mreq, 8), (b[0], 16), (b[1], 16),
                            (miss[0], 16), (miss[1], 16), (bubble, 8), (stall[0], 16),
                            (stall[1], 16), (bresp_every, 16), (ring, 8)])

    def page(self, handle, page, *phys):
        key = (handle, page)
        if key in self.pages:
            raise CaseError(f"page {key} defined twice")
        self.sets.add(cache_set(key))
        phys = list(phys) or [self.rng.randrange(1, 1 << 27)]
        self.pages[key] = phys
        for number, value in enumerate(phys):
            # An error response carries a page that no packet may be placed with
            error = value is UNMAPPED
            value = self.rng.randrange(1, 1 << 27) if error else value
            self.emit(OP_PAGE, [(handle, 16), (page, 3), (value, 27), (number, 8), (int(error), 1)])
        return key

    def new_key(self, *phys, page=None):
        """A key whose cache set no other key of the case uses."""
        while True:
            handle = self.next_handle
            self.next_handle += 1
            chosen = self.rng.randrange(8) if page is None else page
            index = cache_set((handle, chosen))
            if index not in self.sets:
                self.sets.add(index)
                return self.page(handle, chosen, *phys)

    def phys_of(self, key):
        table = self.pages[key]
        number = self.issued_per_key[key]
        if len(table) > 1 and key in self.unsure_occurrence:
            raise CaseError(f"key {key} has several pages but its request count is unsure")
        return table[min(number, len(table) - 1)]

    # ------------------------------------------------------------------
    # Buffers and messages
    # ------------------------------------------------------------------

    def region(self, key, size, align=64):
        handle, page = key
        start = self.regions.get(key, 0)
        start = (start + align - 1) // align * align
        if size <= BLOCK_BYTES and (start & 0xFFF) + size > BLOCK_BYTES:
            start = (start + BLOCK_BYTES - 1) // BLOCK_BYTES * BLOCK_BYTES
        if start + size > 1 << 21:
            raise CaseError(f"buffer of {key} is full")
        self.regions[key] = start + size
        return page << 21 | start

    def message(self, key, length, largest=BLOCK_BYTES, skew=0, sizes=None):
        """(offset, length) pieces of a new message, none crossing a 4 KB block."""
        base = self.region(key, length + skew) + skew
        pieces = []
        done = 0
        chosen = list(sizes or [])
        while done < length:
            offset = base + done
            room = BLOCK_BYTES - (offset & 0xFFF)
            want = chosen.pop(0) if chosen else self.rng.randint(1, largest)
            size = min(want, room, length - done)
            pieces.append((offset, size))
            done += size
        return pieces

    def in_filter(self, reqid):
        return (reqid >> 7) in self.model.filter[reqid & 0x7F]

    def fresh_id(self):
        while True:
            reqid = self.rng.randrange(1 << 32)
            if reqid not in self.used_ids:
                self.used_ids.add(reqid)
                return reqid

    # ------------------------------------------------------------------
    # Packets
    # ------------------------------------------------------------------

    def pkt(self, msg, offset, msglen, handle, length, reqid=None, beats=None, gap=0, seed=None):
        reqid = self.fresh_id() if reqid is None else reqid
        self.used_ids.add(reqid)
        header = Header(msg, reqid, offset, msglen, handle, length, self.rng.randrange(1 << 41))
        beats = max(1, min(beats_of(length), 255)) if beats is None else beats
        if not 1 <= beats <= 255:
            raise CaseError("beats out of range")
        seed = self.rng.randrange(1 << 32) if seed is None else seed
        self.events.append(("pkt", header, beats, seed, self.maybe))

        key = header.key
        settled = key not in self.touched
        issued = self.model.issued
        room = self.model.admits(header)
        packet = self.model.packet(header, beats, seed)
        record = PacketRecord(packet, gap, self.maybe)
        record.index = self.pushed
        record.admissible = room
        if not room and not self.auto:
            self.stuck = True
        self.pushed += 1
        self.last_record = record
        self.records[id(packet)] = record
        self.items.append(record)
        self.phase_packets.append(record)
        if packet.kind in ("hit", "miss"):
            self.messages.setdefault(header.msg, []).append(record)

        if packet.kind == "hit":
            record.uncertain = not settled
            record.group = 1 if settled and not self.maybe else 0
            self._placed(record, replay=False)
        elif packet.kind == "miss":
            self.phase_missed = True
            self.touched.add(key)
            request = packet.request
            if self.model.issued != issued:
                if key not in self.pages:
                    raise CaseError(f"no page for {key}")
                self.request_phys[id(request)] = self.phys_of(key)
                self.issued_per_key[key] += 1
                if self.maybe:
                    self.unsure_occurrence.add(key)
            record.uncertain = True
            if self.maybe and len(self.pages[key]) > 1:
                raise CaseError(f"key {key} of several pages used before a reset")
            record.phys_hint = self.request_phys[id(request)]
            if not self.auto and not self.maybe and not self.racing and room:
                group = self.groups.setdefault(id(request), self.next_group)
                if group == self.next_group:
                    self.next_group += 1
                record.group = group
            if self.maybe:
                self.unsure_occurrence.add(key)
        if self.racing and packet.kind != "malformed":
            self._racing(record)
        return record

    def _racing(self, record):
        """The page the packet keeps if its lookup came before the flush."""
        packet = record.packet
        old = self.model.old_mapping(packet.header.key)
        if old is None or packet.kind != "miss":
            raise CaseError(f"packet on {packet.header.key} in a flush window must miss after it")
        phys = old.phys if isinstance(old, CacheEntry) else self.request_phys.get(id(old))
        if phys is None:
            raise CaseError(f"old request of {packet.header.key} was answered in its flush window")
        self._claim(phys, packet)
        self.items.append(pack(OP_OLD, [(phys, 27), (self.flushes, 16)]))

    def _claim(self, phys, packet):
        base = phys << 21 | (packet.header.offset & 0x1FFFFF)
        for k in range(packet.received):
            line, lane = divmod(base + k, 64)
            mask = self.host_lines.get(line, 0)
            if mask >> lane & 1:
                raise CaseError(f"host byte {base + k:#x} placed twice")
            self.host_lines[line] = mask | 1 << lane

    def _placed(self, record, replay):
        packet = record.packet
        header = packet.header
        self._claim(packet.phys, packet)

        if packet.completion is None:
            return
        completion = packet.completion
        incarnation = self.messages.pop(header.msg, [])
        ordered = not replay and not self.phase_missed and not self.maybe and not self.order_free
        alternatives = []
        if not ordered:
            current = [item for item in incarnation if item in self.phase_packets]
            sure = [item for item in current if not item.uncertain]
            alternatives = [item.packet.header.reqid for item in current if item.uncertain]
            if sure:
                alternatives.append(sure[-1].packet.header.reqid)
        self._completed(completion, incarnation, ordered, packet.burst, alternatives)

    def _completed(self, completion, incarnation, ordered, bursts, alternatives):
        self.completions += 1
        for item in incarnation:
            if item.fate != FATE_DROPPED:
                item.completion = self.completions
        self.items.append(CompletionRecord(completion, self.epoch_completions, ordered, self.maybe,
                                           bursts, alternatives))
        self.epoch_completions += 1

    @property
    def order_free(self):
        """Completions may leave in any order, as around a CLEAR that races traffic."""
        return self.unordered or self.clear_racing or self.model.clearing is not None

    def free_order(self):
        """Completions until the next sync may leave in any order."""
        self.unordered = True

    def _cleared(self, completion, ordered):
        incarnation = self.messages.pop(completion.msg, [])
        self._completed(completion, incarnation, ordered, self.model.bursts, [])

    # ------------------------------------------------------------------
    # Responses
    # ------------------------------------------------------------------

    def _respond(self, requests):
        for request in requests:
            phys = self.request_phys.pop(id(request))
            before = [entry for entry in self.model.cache[cache_set(request.key)] if entry is not None]
            fill = self.model.respond(request, phys)
            if fill.written:
                self.phase_fills.append((fill, before, len(self.phase_packets)))
            for packet in fill.placed:
                self._placed(self.records[id(packet)], replay=True)
            if fill.cleared is not None:
                self._cleared(fill.cleared, ordered=False)

    def _settle_fills(self):
        many = len(self.phase_fills) > 1
        for fill, before, position in self.phase_fills:
            others = [entry for entry in before if entry.key != fill.request.key]
            key = fill.request.key
            if others and self.fill_count_unsure:
                raise CaseError(f"fill of {key} may evict, and the way counter is unsure")
            if many:
                if others:
                    raise CaseError(f"fill of {key} may evict, and the fill order is free")
                self.uncertain_ways.add(key)
                continue
            if any(entry.key in self.uncertain_ways for entry in others):
                raise CaseError(f"fill of {key} meets an entry of unknown way")
            if fill.evicted is not None:
                self.uncertain_ways.discard(fill.evicted.key)
                later = [item for item in self.phase_packets
                         if item.packet.header.key == fill.evicted.key]
                if later:
                    raise CaseError(f"key {fill.evicted.key} is evicted while in use")
        self.phase_fills = []

    def drainable(self):
        if self.stuck:
            raise CaseError("ingress cannot drain while a packet waits for a release")

    def sync(self, idle=40):
        if not self.auto or self.racing or self.clear_racing:
            raise CaseError("sync while misses are held or a ring write is racing")
        self.events.append(("sync",))
        self._respond(list(self.model.requests))
        self._settle_fills()
        self.emit(OP_SYNC, [(idle, 16)])
        self.new_phase()

    def hold(self):
        self.events.append(("hold",))
        self.auto = False
        self.emit(OP_MHOLD)

    def release(self, count=0, skip=0, anchor=None, delay=0):
        """Answer the held requests, or count of them after the first skip.

        With an anchor, the answers go out delay cycles after the anchor
        packet's first beat is taken.
        """
        back = 0
        if anchor is not None:
            back = self.pushed - 1 - anchor.index
        self.events.append(("release", count, skip))
        self.emit(OP_MREL, [(count, 8), (skip, 8), (int(anchor is not None), 1), (back, 16),
                            (delay, 16)])
        if count == 0:
            self.auto = True
            self.stuck = False
            self._respond(list(self.model.requests))
            return
        chosen = self.model.requests[skip:skip + count]
        if len(chosen) != count:
            raise CaseError(f"release of {count} after {skip}, {len(self.model.requests)} held")
        self._respond(chosen)

    def miss_wait(self, count, drain=False):
        if not self.auto and len(self.model.requests) != count:
            raise CaseError(f"{count} requests expected held, the model holds {len(self.model.requests)}")
        if drain:
            self.drainable()
        self.emit(OP_MWAIT, [(count, 8), (int(drain), 1)])

    def bogus_fill(self, tag=None, count=1):
        for number in range(count):
            self.events.append(("bogus",))
            self.model.unmatched_response()
        self.emit(OP_MFILL, [(tag or 0, 4), (int(tag is not None), 1), (count, 32)])

    def echo_fill(self, count=1):
        """The next count responses each sent again with the same tag in the next cycle."""
        for number in range(count):
            self.events.append(("bogus",))
            self.model.unmatched_response()
        self.emit(OP_MFILL, [(0, 4), (0, 1), (count, 32), (1, 1)])

    # ------------------------------------------------------------------
    # Ring
    # ------------------------------------------------------------------

    def ring(self, write, address, data=0, expect=None, mask=M32):
        word = frame(write, address, data)
        if write and address in (REG_FLUSH, REG_CLEAR):
            raise CaseError("use flush() or clear() for FLUSH and CLEAR")
        if self.racing or self.clear_racing:
            raise CaseError("ring access while a ring write is racing")
        if write:
            self.model.write(address, data)
        value = self.model.read(address) if expect is None else expect
        self.events.append(("ring", write, address, data, value & mask, mask))
        if write:
            self.emit(OP_RING, [(word, 48), (0, 32), (0, 32), (0, 1)])
            return
        add = address == REG_ERRORS_B and mask == M32
        self.emit(OP_RING, [(word, 48), (value & mask, 32), (mask, 32), (int(add), 1)])

    def read(self, address, expect=None, mask=M32):
        self.ring(0, address, expect=expect, mask=mask)

    def write(self, address, data):
        self.ring(1, address, data)

    def counters(self, settle=160):
        # A flush has no stated length, so STATUS waits well past a sweep.
        self.idle(settle + (800 if self.flushed else 0))
        self.flushed = False
        for address in (REG_ID, REG_CTRL, REG_FLUSH, REG_STATUS, REG_PACKETS, REG_DUPLICATES,
                        REG_MISSES, REG_COMPLETIONS, REG_ERRORS_A, REG_ERRORS_B):
            self.read(address)

    def flush(self, release=0, delay=0, race=False, lead=0):
        """FLUSH, then the first release held requests answered delay cycles after it executes.

        Such an answer can be taken before the flush reaches the core and
        then writes the cache, so the way counter is unsure afterwards.
        With race, FLUSH is written lead cycles after the record while the
        packets that follow go in, up to flush_wait().
        """
        if self.racing:
            raise CaseError("flush while a flush is racing")
        if not race:
            self.drainable()
        self.events.append(("flush", release))
        self.emit(OP_FLUSH, [(release, 8), (delay, 16), (len(self.model.requests), 8),
                             (int(race), 1), (lead, 16)])
        self.flushes += 1
        self.racing = race
        self.model.flush()
        self.uncertain_ways.clear()
        self.flushed = True
        if release:
            if self.auto or len(self.model.requests) < release:
                raise CaseError("flush releases requests that are not held")
            self.fill_count_unsure = True
            self._respond(self.model.requests[:release])

    def flush_wait(self):
        self.racing = False
        self.clear_racing = False
        self.emit(OP_FWAIT)

    def clear(self, data, race=False, lead=0):
        """CLEAR of the context data[9:0], then 16 ring cycles.

        Without race, ingress drains first. The clear waits for every
        packet held when it is written, and its completion with status 3
        follows the response that ends that wait. With race, the write goes
        out lead cycles after the record while later packets go in, up to
        flush_wait(), and completions meanwhile may come in any order.
        """
        if self.racing or self.clear_racing or self.model.clearing is not None:
            raise CaseError("CLEAR while a ring write is racing or a clear waits")
        if not race:
            self.drainable()
        self.events.append(("clear", data))
        self.emit(OP_CLEAR, [(data, 32), (int(race), 1), (lead, 16)])
        done = self.model.clear(data)
        self.clear_racing = race
        if done is not None:
            self._cleared(done, ordered=not (self.phase_missed or self.maybe or self.order_free))

    def flushing(self, expect, limit=2000):
        """STATUS.FLUSHING read no earlier than 24 ring cycles after the last FLUSH.

        With expect 1, it must read 1. With expect 0, STATUS is read until
        FLUSHING is 0, for at most limit ring cycles. Every placed packet
        admitted before the FLUSH must then have its write response, and no
        later burst may use an old page.
        """
        if self.racing or self.clear_racing:
            raise CaseError("STATUS read while a ring write is racing")
        self.emit(OP_FSTAT, [(int(expect == 0), 1), (limit, 16)])

    def ring_reset(self, delay, length, address=REG_CTRL):
        """Ring reset after delay ring cycles, then a read in its first free cycle."""
        self.events.append(("ring_reset",))
        self.model.reset_ring()
        word = frame(0, address)
        self.emit(OP_RRESET, [(delay, 16), (length, 16), (word, 48),
                              (self.model.read(address), 32), (M32, 32)])

    def ring_wait(self):
        self.emit(OP_RWAIT)

    # ------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------

    def core_reset(self, delay, length, anchor=None, lead=0):
        """rst_n low for length core cycles after delay core cycles.

        With anchor, the delay counts from lead core cycles after the first
        beat of the anchor-th packet pushed after this record.
        """
        if self.racing:
            raise CaseError("core reset while a flush is racing")
        if not self.auto:
            self.auto = True
            self.stuck = False
        self.events.append(("core_reset_begin",))
        self.maybe = True
        fields = [(delay, 16), (length, 16)]
        if anchor is not None:
            if anchor < 1:
                raise CaseError("a core reset's anchor is a later packet")
            fields += [(1, 1), (anchor, 16), (lead, 16)]
        self.emit(OP_CRESET, fields)

    def core_wait(self):
        # Responses may have come before the reset fell, so held packets
        # can still be placed and complete their messages.
        self._respond(list(self.model.requests))
        self.phase_fills = []
        self.events.append(("core_reset_end",))
        self.maybe = False
        self.model.reset_core()
        self.epoch_completions = 0
        self.messages = {}
        self.uncertain_ways.clear()
        self.new_phase()
        self.emit(OP_CWAIT)

    # ------------------------------------------------------------------
    # Ingress checks
    # ------------------------------------------------------------------

    def blocked(self, cycles):
        record = self.last_record
        if record is None or record.index != self.pushed - 1 or record.admissible:
            raise CaseError("the packet checked as blocked can be admitted")
        self.emit(OP_BLOCK, [(cycles, 16)])

    def ingress_wait(self, left):
        self.emit(OP_IWAIT, [(left, 16)])

    def queued(self, least):
        """At least least packets are still waiting at ingress."""
        self.emit(OP_QUEUED, [(least, 16)])

    def rate(self, cycles, skip, minimum, figure=False):
        self.emit(OP_RATE, [(cycles, 16), (skip, 16), (minimum, 16), (int(figure), 1)])

    def idle(self, cycles):
        self.emit(OP_IDLE, [(cycles, 32)])

    def outstanding_mark(self):
        self.emit(OP_OMARK)

    def outstanding_check(self, low, high):
        self.emit(OP_OCHECK, [(low, 8), (high, 8)])

    def written(self, records):
        """The consecutive packets of records, where placed, have their bursts by now."""
        first, last = records[0].index, records[-1].index
        if [record.index for record in records] != list(range(first, last + 1)):
            raise CaseError("packets checked as written are not consecutive")
        self.emit(OP_WROTE, [(self.pushed - 1 - last, 16), (len(records), 16)])

    # ------------------------------------------------------------------
    # Sustained stream
    # ------------------------------------------------------------------

    def stream(self, count, key, per, msg, seed, align=BLOCK_BYTES):
        """count aligned 64-byte sure hits, per packets to a message, decided in the model too."""
        handle, page = key
        reqid = self.fresh_id() & 0xFFFF0000
        for number in range(count):
            self.used_ids.add(reqid + number)
        offset = self.region(key, count * 64, align=align)
        if count % per or per * 64 >= 1 << 24:
            raise CaseError("stream ends inside a message")
        if key in self.touched or self.maybe:
            raise CaseError("stream packets must be sure hits")
        ordered = not self.phase_missed and not self.order_free
        first_index = self.epoch_completions
        first_burst = self.model.bursts
        self.pushed += count
        for number in range(count):
            message, piece = divmod(number, per)
            header = Header((msg + message) % 1024, reqid + number, offset + number * 64,
                            per * 64, handle, 64)
            self.events.append(("pkt", header, 1, (seed + number) & M32, False))
            packet = self.model.packet(header, 1, (seed + number) & M32)
            if packet.kind != "hit":
                raise CaseError("stream packet is not a hit")
            if (packet.completion is not None) != (piece == per - 1):
                raise CaseError("stream message does not complete on its last packet")
            if packet.completion is not None:
                self.completions += 1
                self.epoch_completions += 1
        self.emit(OP_STREAM, [(count, 16), (reqid, 32), (msg, 10), (per, 16), (handle, 16),
                              (page, 3), (self.pages[key][0], 27), (seed, 32), (offset, 24),
                              (int(ordered), 1), (first_index & 0xFFFF, 16), (first_burst, 32)])

    def bulk(self, count, msg, offset, msglen, handle, length, reqid, beats):
        """count copies of one packet that the model drops."""
        header = Header(msg, reqid, offset, msglen, handle, length)
        self.pushed += count
        for number in range(count):
            self.events.append(("pkt", header, beats, 0, False))
            if self.model.packet(header, beats).kind not in ("malformed", "duplicate"):
                raise CaseError("bulk packets must be dropped")
        self.emit(OP_BULK, [(count, 32), (beats, 8), (header.pack(), 160)])

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def end(self):
        self.emit(OP_END)

    def words(self):
        body = []
        for item in self.items:
            if isinstance(item, PacketRecord):
                body.append(item.word())
            elif isinstance(item, CompletionRecord):
                body.extend(item.words())
            else:
                body.append(item)
        head = pack(OP_HEAD, [(len(body) + 1, 32), (MAGIC, 32), (self.seed, 32)])
        return [head] + body

    def save(self):
        words = self.words()
        path = CASES / f"{self.name}.hex"
        lines = [f"// Generated by tests/gen_cases.py from the reference model; do not edit",
                 f"// case {self.name}, seed {self.seed}, {len(words)} records"]
        lines += [f"{word:080x}" for word in words]
        path.write_text("\n".join(lines) + "\n")
        return path, len(words)


# ----------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------

def warm(case, keys, msg=1000):
    """One miss per key so that later packets hit."""
    for key in keys:
        offset = case.region(key, 64)
        case.pkt(msg, offset, 64, key[0], 64)
        msg = msg + 1 if msg < 1023 else 1000
    case.sync()


def send_message(case, msg, key, length, order="forward", largest=BLOCK_BYTES, skew=0,
                 gap=0, sizes=None):
    pieces = case.message(key, length, largest, skew, sizes)
    if order == "reverse":
        pieces.reverse()
    elif order == "shuffle":
        case.rng.shuffle(pieces)
    return [case.pkt(msg, offset, length, key[0], size, gap=gap) for offset, size in pieces]


def single(case, msg, key, msglen=64, reqid=None, length=64):
    return case.pkt(msg, case.region(key, length), msglen, key[0], length, reqid=reqid)


def resend(case, record, beats=None, msg=None):
    header = record.packet.header
    return case.pkt(header.msg if msg is None else msg, header.offset, header.msglen,
                    header.handle, header.length, reqid=header.reqid, beats=beats)


# ----------------------------------------------------------------------
# workload: sustained all-hit traffic
# ----------------------------------------------------------------------

def case_workload():
    case = Case("workload", 11)
    case.mode(ring=20)
    key = case.new_key(page=0)
    other = case.new_key(page=1)
    warm(case, [key, other])

    send_message(case, 20, other, 512, sizes=[64] * 8)
    case.sync()

    case.stream(4800, key, 64, 100, 0x5EED0000)
    case.rate(4096, 300, 4092, figure=True)
    case.sync()
    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# directed: decision rules, placement and registers
# ----------------------------------------------------------------------

def case_directed():
    case = Case("directed", 12)
    case.mode(ring=40)
    case.idle(400)

    # Register map after reset
    case.read(REG_ID, ID_VALUE)
    case.read(REG_CTRL, CTRL_RESET)
    case.read(REG_FLUSH, 0)
    case.read(REG_STATUS, 1)
    for address in (REG_PACKETS, REG_DUPLICATES, REG_MISSES, REG_COMPLETIONS, REG_ERRORS_A,
                    REG_ERRORS_B, 0x0A, 0x3C, 0x80, 0xFF):
        case.read(address, 0)
    for address in (REG_ID, REG_STATUS, REG_PACKETS, REG_ERRORS_B, 0xFF):
        case.write(address, 0xA5A5_5A5A)
    case.clear(0xA5A5_5A5A)
    case.read(REG_ID, ID_VALUE)
    case.read(REG_STATUS, 1)
    case.read(REG_PACKETS, 0)
    case.read(0x0A, 0)
    case.read(0xFF, 0)
    case.write(REG_CTRL, M32)
    case.read(REG_CTRL, CTRL_MASK)
    case.write(REG_CTRL, 0x0000_0001)
    case.read(REG_CTRL, 0x0000_0001)

    keys = [case.new_key(page=n) for n in range(4)]
    warm(case, keys)

    # Every offset within a beat
    for lane in range(64):
        key = keys[lane % 4]
        length = 1 + (lane * 37) % 190
        offset = case.region(key, 256, align=256) + lane
        case.pkt(200 + lane, offset, length, key[0], length)
    case.sync()

    # Sizes up to a whole block
    for number, (length, skew) in enumerate(((1, 0), (63, 0), (64, 0), (65, 0), (127, 1),
                                             (4096, 0), (4095, 1), (2048, 2047), (1, 4095),
                                             (64, 4032), (4032, 63), (3000, 1096))):
        key = keys[number % 4]
        offset = case.region(key, BLOCK_BYTES) + skew
        case.pkt(300 + number, offset, length, key[0], length)
    case.sync()

    # Offset bits above the page
    far = case.new_key(page=6)
    case.regions[far] = 0x1ABC0
    send_message(case, 400, far, 3000, largest=700, skew=0x2A)
    case.sync()

    # Context takes length and handle from its first packet
    first = case.message(keys[0], 128, sizes=[128])[0][0]
    second = case.message(keys[1], 128, sizes=[128])[0][0]
    third = case.message(keys[2], 128, sizes=[128])[0][0]
    case.pkt(500, first, 384, keys[0][0], 128)
    case.pkt(500, second, 64, keys[1][0], 128)
    case.pkt(500, third, 9999, keys[2][0], 128)

    # Count past the length stays open
    for size in (128, 128, 64):
        single(case, 501, keys[0], msglen=200, length=size)
    single(case, 503, keys[0], msglen=64)
    single(case, 503, keys[0], msglen=64)

    # Message length zero is malformed
    single(case, 502, keys[0], msglen=0)
    case.sync()

    # Payload buffer filled behind a stalled write channel
    case.mode(w=0, ring=40)
    send_message(case, 520, keys[1], 6 * 4096, skew=5, sizes=[4091] + [4096] * 6)
    case.idle(500)
    case.mode(ring=40)
    case.sync()

    # Rules in order: malformed, duplicate, miss, hit
    pair = send_message(case, 510, keys[1], 256, sizes=[128, 128])
    retry = pair[0].packet.header
    case.pkt(511, retry.offset + 0x1000, 64, retry.handle, 64, reqid=retry.reqid)
    bad = case.region(keys[2], BLOCK_BYTES)
    case.pkt(512, bad + 4000, 200, keys[2][0], 200, reqid=0x7777_0001)
    single(case, 512, keys[2], msglen=64, reqid=0x7777_0001)
    case.pkt(513, bad, 64, keys[2][0], 0, reqid=pair[1].packet.header.reqid)
    case.pkt(514, bad, 64, keys[2][0], 5000, beats=79)
    case.pkt(515, bad, 64, keys[2][0], 8191, beats=2)
    lone = case.page(keys[3][0], 7)
    single(case, 516, lone, msglen=192)
    single(case, 516, keys[3], msglen=192)
    single(case, 516, lone, msglen=192)
    case.sync()

    case.counters()
    case.write(REG_CTRL, CTRL_RESET)
    case.read(REG_CTRL, CTRL_RESET)
    case.end()
    return case


# ----------------------------------------------------------------------
# misses: merge, reordered fills, a full holding store
# ----------------------------------------------------------------------

def case_misses():
    case = Case("misses", 13)
    case.mode(ring=20)
    hot = case.new_key(page=0)
    warm(case, [hot])

    # Merge on one key, replayed in order
    key = case.new_key()
    case.hold()
    send_message(case, 40, key, 1000, largest=300)
    case.miss_wait(1)
    single(case, 41, hot)
    case.release()
    case.sync()

    # Reordered fills with random delays
    case.mode(ring=20, miss=(1, 90))
    for number in range(10):
        key = case.new_key()
        send_message(case, 60 + number, key, 700, largest=256, order="shuffle")
        single(case, 80 + number, hot, msglen=128, length=128)
    case.sync()

    # MISS_DEPTH misses filled at once while hits flow
    case.mode(ring=20)
    depth = [case.new_key() for n in range(MISS_DEPTH)]
    case.hold()
    held = [single(case, 100 + number, key) for number, key in enumerate(depth)]
    case.miss_wait(MISS_DEPTH)
    case.stream(260, hot, 260, 120, 0x1000, align=64)
    case.rate(200, 2, 198)
    case.stream(400, hot, 20, 121, 0x2000, align=64)
    case.ingress_wait(150)
    case.release()
    case.stream(200, hot, 40, 141, 0x3000, align=64)

    # Fills and replays do not wait for the hits to stop
    case.ingress_wait(150)
    case.written(held)
    case.sync()

    # Every holding entry in use
    full = [case.new_key() for n in range(HOLDING_ENTRIES)]
    case.hold()
    for number, key in enumerate(full[:-1]):
        single(case, 140 + number, key)
    case.miss_wait(HOLDING_ENTRIES - 1)
    single(case, 151, full[-1])
    case.miss_wait(HOLDING_ENTRIES)
    single(case, 160, hot)
    case.blocked(300)
    case.release()
    case.sync()

    # Held payload fills the buffer
    big = [case.new_key() for n in range(2)]
    case.hold()
    for number, key in enumerate(big):
        single(case, 170 + number, key, msglen=4096, length=4096)
    case.miss_wait(2)
    single(case, 172, hot)
    case.blocked(300)
    case.release()
    case.sync()

    # Responses that match no request
    case.bogus_fill()
    case.bogus_fill(15)
    case.bogus_fill(HOLDING_ENTRIES)
    case.hold()
    lone = case.new_key()
    single(case, 180, lone)
    single(case, 181, lone)
    case.miss_wait(1)
    case.bogus_fill()
    case.release()
    case.sync()
    case.bogus_fill()
    case.sync()

    # The same tag again right behind its answer
    echoed = case.new_key()
    case.hold()
    single(case, 182, echoed)
    case.miss_wait(1)
    case.echo_fill()
    case.release()
    case.sync()
    single(case, 183, echoed)
    case.sync()

    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# backpressure: every output held off for long stretches
# ----------------------------------------------------------------------

def case_backpressure():
    case = Case("backpressure", 14)
    case.mode(ring=20)
    keys = [case.new_key() for n in range(6)]
    warm(case, keys)
    for number in range(12):
        single(case, 100 + number, keys[number % 6])
    case.sync()

    # Completions held off while addresses flow
    case.mode(cpl=0, ring=20)
    for number in range(48):
        single(case, 120 + number, keys[number % 6])
    case.idle(600)
    case.mode(ring=20)
    case.sync()

    case.mode(aw=60, w=60, cpl=60, mreq=60, b=(0, 30), miss=(0, 40), bubble=10,
              stall=(900, 600), ring=20)
    for number in range(160):
        single(case, number, keys[number % 6])
    case.sync()

    for number in range(20):
        send_message(case, 200 + number, keys[number % 6], case.rng.randint(64, 6000),
                     largest=2048, order="shuffle", skew=case.rng.randrange(64))
    for number in range(4):
        send_message(case, 240 + number, case.new_key(), 900, largest=300)
    case.sync()

    case.mode(ring=20)
    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# lengths: beat counts that disagree with headers, malformed headers
# ----------------------------------------------------------------------

def case_lengths():
    case = Case("lengths", 15)
    case.mode(ring=20, aw=90, w=90, bubble=5)
    keys = [case.new_key(page=n) for n in range(4)]
    warm(case, keys)

    # Short packets, padded to the header's length
    for number, (length, beats, skew) in enumerate(((1024, 7, 0), (4096, 1, 0), (200, 1, 26),
                                                    (130, 2, 39), (4000, 40, 52), (3000, 1, 63))):
        key = keys[number % 4]
        offset = case.region(key, BLOCK_BYTES) + skew
        case.pkt(10 + number, offset, length, key[0], length, beats=beats)
    case.sync()

    # Long packets, surplus beats dropped
    for number in range(40):
        key = keys[number % 4]
        case.pkt(30 + number % 20, case.region(key, 64), 128, key[0], 64, beats=3)
    for number, (length, beats) in enumerate(((100, 60), (4096, 66), (1, 100))):
        key = keys[number]
        case.pkt(60 + number, case.region(key, BLOCK_BYTES), length, key[0], length, beats=beats)
    case.sync()

    # Malformed headers of every length
    for number, (length, beats) in enumerate(((0, 1), (0, 64), (4097, 65), (8191, 128),
                                              (5000, 2), (4097, 1), (0, 255))):
        case.pkt(80 + number, 0x100 * number, 64, keys[0][0], length, beats=beats)
    for number, (skew, length, beats) in enumerate(((4095, 2, 1), (4032, 65, 2), (1, 4096, 64),
                                                    (2048, 2049, 33), (64, 4033, 100))):
        key = keys[number % 4]
        offset = case.region(key, BLOCK_BYTES) + skew
        case.pkt(90 + number, offset, length, key[0], length, beats=beats)
    case.sync()

    # Duplicates of whole blocks
    big = [single(case, 100 + number, keys[number], msglen=4096, length=4096) for number in range(3)]
    case.sync()
    for round_ in range(4):
        for record in big:
            resend(case, record, beats=64 if round_ % 2 == 0 else 70)
    case.sync()

    # Normal traffic afterwards
    for number in range(8):
        send_message(case, 120 + number, keys[number % 4], 3000, largest=1500, order="shuffle")
    case.sync()

    # Held payload must fill the whole buffer
    held = [case.new_key() for n in range(2)]
    case.hold()
    for number, key in enumerate(held):
        single(case, 140 + number, key, msglen=4096, length=4096)
    case.miss_wait(2)
    single(case, 142, keys[0])
    case.blocked(300)
    case.release()
    case.sync()

    # One slot left beside the held payload
    held = [case.new_key() for n in range(2)]
    case.hold()
    single(case, 143, held[0], msglen=4096, length=4096)
    single(case, 144, held[1], msglen=4032, length=4032)
    case.miss_wait(2)
    last = single(case, 145, keys[1])
    case.idle(100)
    case.written([last])
    case.release()
    case.sync()

    # A miss with too few and one with too many beats
    short = case.new_key()
    case.pkt(150, case.region(short, BLOCK_BYTES), 700, short[0], 700, beats=4)
    case.pkt(151, case.region(short, BLOCK_BYTES), 700, short[0], 700, beats=30)
    case.sync()

    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# collisions: filter sets and contexts at distances 1 to 3
# ----------------------------------------------------------------------

def case_collisions():
    case = Case("collisions", 16)
    case.mode(ring=20)
    key = case.new_key()
    warm(case, [key])

    def send(msg, reqid, msglen=OPEN):
        return single(case, msg, key, msglen=msglen, reqid=reqid)

    # Filter sets at distances 1 to 3
    base = 0x3000_0000
    for distance in (1, 2, 3):
        for round_ in range(2):
            slot = (distance * 16 + round_ * 5) & 0x7F
            first = base | slot | (distance << 12) | (round_ << 16)
            send(0x100 + distance, first)
            for filler in range(distance - 1):
                send(0x100 + distance, base + 0x10_0000 + (distance << 12) + (round_ << 16) + slot + 1 + filler)
            send(0x100 + distance, first)
            send(0x100 + distance, first | 0x80)
            for filler in range(distance - 1):
                send(0x100 + distance, base + 0x20_0000 + (distance << 12) + (round_ << 16) + slot + 1 + filler)
            send(0x100 + distance, first | 0x80)
            send(0x100 + distance, first)
    case.sync()

    # 0x005, 0x006 and 0x085 in a row
    for reqid in (0x005, 0x006, 0x085, 0x005, 0x085, 0x006):
        send(0x110, reqid)
    case.sync()

    # Oldest way replaced, then retried at distances 1 to 3
    for distance in (1, 2, 3):
        slot = 0x40 + distance
        tags = [0x5000_0000 + (distance << 20) + (n << 7) + slot for n in range(6)]
        for tag in tags[:5]:
            send(0x120, tag)
        for filler in range(distance - 1):
            send(0x120, 0x6000_0000 + (distance << 20) + (filler << 7) + 0x70)
        send(0x120, tags[0])
        for filler in range(distance - 1):
            send(0x120, 0x6100_0000 + (distance << 20) + (filler << 7) + 0x71)
        send(0x120, tags[1])
        send(0x120, tags[4])
        send(0x120, tags[3])
        send(0x120, tags[2])
    case.sync()

    # Contexts back to back
    for distance in (1, 2, 3):
        msgs = [0x200 + 8 * n + distance for n in range(distance)]
        for step in range(4):
            for msg in msgs:
                send(msg, None, msglen=256)
    for msg in (0x300, 0x308, 0x310):
        for msglen in (64, 128, 128, 64):
            send(msg, None, msglen=msglen)
    for msg in (0x320, 0x321):
        for msglen in (192, 192, 64, 192):
            send(msg, None, msglen=msglen)
    case.sync()

    # Error counters stop at 0xFFFF
    first = single(case, 0x390, key)
    case.sync()
    case.bulk(65540, 0x391, 0, 64, key[0], 0, 0x1234_5678, 1)
    case.bulk(65540, 0x392, 0, 128, key[0], 128, first.packet.header.reqid, 1)
    case.bogus_fill(count=65540)
    case.sync()
    case.counters()

    # Duplicates and contexts mixed at full rate
    recent = []
    for number in range(300):
        if recent and case.rng.random() < 0.3:
            reqid = case.rng.choice(recent[-8:])
        elif case.rng.random() < 0.3:
            reqid = 0x4000_0000 + case.rng.randrange(6) * 128 + 9
        else:
            reqid = case.fresh_id()
        if not case.in_filter(reqid):
            recent.append(reqid)
        send(0x380 + case.rng.randrange(4) * 8, reqid)
    case.sync()

    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# ordering: completions behind slow write responses
# ----------------------------------------------------------------------

def case_ordering():
    case = Case("ordering", 17)
    case.mode(ring=20)
    keys = [case.new_key() for n in range(3)]
    warm(case, keys)

    # Completion, then a duplicate of its own packet
    case.mode(b=(120, 200), bresp_every=3, ring=20)
    for number in range(6):
        records = send_message(case, 10 + number, keys[number % 3], 256, sizes=[128, 128])
        resend(case, records[-1])
        resend(case, records[0])
    case.sync()

    for number in range(12):
        single(case, 30 + number, keys[number % 3])
        if number % 2:
            case.pkt(60, 0x100, 64, keys[0][0], 0)
    case.sync()

    # Single-packet messages behind slow responses
    case.mode(b=(100, 100), ring=20)
    for number in range(40):
        single(case, 200 + number, keys[number % 3])
    case.sync()
    case.mode(b=(120, 200), bresp_every=3, ring=20)

    # Outstanding bursts capped by CTRL
    case.write(REG_CTRL, 0x0000_0201)
    case.outstanding_mark()
    for number in range(16):
        single(case, 70 + number, keys[number % 3])
    case.sync()
    case.outstanding_check(2, 2)

    case.write(REG_CTRL, 0x0000_0101)
    case.outstanding_mark()
    for number in range(8):
        send_message(case, 90 + number, keys[number % 3], 200, sizes=[100, 100])
    case.sync()
    case.outstanding_check(1, 1)

    case.write(REG_CTRL, 0x0000_0001)
    case.outstanding_mark()
    for number in range(40):
        single(case, 110 + number // 4, keys[number % 3], msglen=256)
    case.sync()
    case.outstanding_check(6, 32)
    case.write(REG_CTRL, CTRL_RESET)

    case.mode(ring=20)
    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# core_reset: core reset alone in mid-traffic
# ----------------------------------------------------------------------

def case_core_reset():
    case = Case("core_reset", 18)
    case.mode(ring=40)
    keys = [case.new_key(page=n) for n in range(4)]
    warm(case, keys)
    case.write(REG_CTRL, 0x0000_1001)

    before = []
    for number in range(8):
        before += send_message(case, 10 + number, keys[number % 4], 700, largest=256)
    case.sync()

    # Reset with bursts, completions and misses in flight
    case.mode(w=50, cpl=30, b=(40, 80), miss=(30, 60), ring=40)
    case.core_reset(400, 12)
    cold = [case.new_key() for n in range(3)]
    for number in range(10):
        send_message(case, 20 + number, keys[number % 4], 4096, sizes=[4096])
        send_message(case, 40 + number, cold[number % 3], 300, largest=120)
    case.core_wait()

    # Transfers in the first cycle after it
    case.mode(ring=40)
    first = case.new_key()
    single(case, 10, first, reqid=before[0].packet.header.reqid)
    case.bogus_fill(3)
    case.sync()
    case.read(REG_CTRL, 0x0000_1001)

    # Filter, contexts and cache start empty, flush works
    warm(case, keys)
    case.flush()
    single(case, 7, keys[2])
    case.sync()
    warm(case, [keys[0], keys[1], keys[3]])
    for number, record in enumerate(before[1:21]):
        single(case, 10 + number % 3, keys[number % 4], msglen=128,
               reqid=record.packet.header.reqid)
    case.sync()
    case.counters()

    # Second reset, short, ring traffic running through it
    case.mode(w=70, aw=70, b=(0, 20), ring=70)
    case.core_reset(150, 4)
    for number in range(6):
        send_message(case, 50 + number, keys[number % 4], 4096, sizes=[2048, 2048])
    case.core_wait()
    case.mode(ring=40)
    single(case, 60, keys[1])
    case.sync()
    case.read(REG_CTRL, 0x0000_1001)
    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# ring_reset: ring reset alone in mid-traffic
# ----------------------------------------------------------------------

def case_ring_reset():
    case = Case("ring_reset", 19)
    case.mode(ring=60)
    keys = [case.new_key() for n in range(4)]
    warm(case, keys)
    for number in range(8):
        single(case, 90 + number, keys[number % 4])
    case.sync()
    case.write(REG_CTRL, 0x0000_0401)

    case.mode(aw=80, w=80, cpl=70, b=(0, 40), ring=70)
    case.ring_reset(30, 6)
    for number in range(30):
        send_message(case, 10 + number, keys[number % 4], 1500, largest=700, order="shuffle")
    case.ring_wait()
    for number in range(20):
        send_message(case, 50 + number, keys[number % 4], 700, largest=700)
    case.sync()
    case.read(REG_CTRL, CTRL_RESET)
    case.counters()

    # The core took the defaults again
    case.mode(b=(90, 90), ring=60)
    case.outstanding_mark()
    for number in range(24):
        single(case, 100 + number // 4, keys[number % 4], msglen=256)
    case.sync()
    case.outstanding_check(6, 32)
    case.mode(ring=60)

    # Second reset while idle, a long one
    case.ring_reset(5, 40, address=REG_ID)
    case.ring_wait()
    case.read(REG_CTRL, CTRL_RESET)
    single(case, 80, keys[0])
    case.sync()
    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# config: configuration after one and after two writes, each reset alone
# ----------------------------------------------------------------------

def case_config():
    case = Case("config", 20)
    case.mode(ring=30)
    keys = [case.new_key() for n in range(2)]
    case.read(REG_CTRL, CTRL_RESET)
    warm(case, keys)
    msg = [0]

    def burst_test(count, low, high):
        case.mode(b=(90, 90), ring=30)
        case.outstanding_mark()
        for number in range(count):
            single(case, msg[0] % 1000, keys[number % 2], msglen=256)
            if number % 4 == 3:
                msg[0] += 1
        case.sync()
        case.outstanding_check(low, high)
        case.mode(ring=30)

    def core_reset():
        case.core_reset(10, 8)
        case.core_wait()
        case.idle(400)

    # One write, core reset
    case.write(REG_CTRL, 0x0000_0201)
    core_reset()
    case.read(REG_CTRL, 0x0000_0201)
    warm(case, keys)
    burst_test(12, 2, 2)

    # Two writes, core reset
    case.write(REG_CTRL, 0x0000_0101)
    case.write(REG_CTRL, 0x0000_0301)
    core_reset()
    case.read(REG_CTRL, 0x0000_0301)
    warm(case, keys)
    burst_test(12, 3, 3)

    # One write disabling, core reset keeps it disabled
    case.write(REG_CTRL, 0x0000_0200)
    core_reset()
    case.read(REG_CTRL, 0x0000_0200)
    single(case, 900, keys[0])
    case.blocked(400)

    # Ring reset restores the defaults and releases ingress
    case.ring_reset(10, 8)
    case.ring_wait()
    case.sync()
    warm(case, keys[1:])
    burst_test(24, 6, 32)

    # Two writes, ring reset
    case.write(REG_CTRL, 0x0000_0100)
    case.write(REG_CTRL, 0x0000_0200)
    case.ring_reset(10, 8)
    case.ring_wait()
    case.read(REG_CTRL, CTRL_RESET)
    burst_test(24, 6, 32)

    # One write, ring reset
    case.write(REG_CTRL, 0x0000_0201)
    case.ring_reset(10, 8)
    case.ring_wait()
    burst_test(24, 6, 32)

    # Counters hold through a core reset, a write made during it applies after
    case.core_reset(10, 300)
    case.idle(100)
    case.read(REG_PACKETS)
    case.read(REG_COMPLETIONS)
    case.write(REG_CTRL, 0x0000_0401)
    case.core_wait()
    case.idle(400)
    case.read(REG_CTRL, 0x0000_0401)
    case.read(REG_PACKETS, 0)
    warm(case, keys)
    burst_test(16, 4, 4)

    # Two writes, core reset, limit of five
    case.write(REG_CTRL, 0x0000_0500)
    case.write(REG_CTRL, 0x0000_0501)
    core_reset()
    case.read(REG_CTRL, 0x0000_0501)
    warm(case, keys)
    burst_test(16, 5, 5)

    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# cache: round-robin replacement and flush
# ----------------------------------------------------------------------

def case_cache():
    case = Case("cache", 21)
    case.mode(ring=30)
    msg = [0]

    def probe(key):
        single(case, msg[0] % 1000, key)
        msg[0] += 1
        case.sync()

    # Round-robin over the ways of one set
    same = [case.page(0x20 * n + 0x13, 4) for n in range(8)]
    elsewhere = [case.page(0x20 * n + 0x05, 2) for n in range(4)]
    for key in same[:4] + same[:4]:
        probe(key)
    probe(same[4])
    probe(elsewhere[0])
    probe(same[5])
    for key in (same[1], same[3], same[4], same[5]):
        probe(key)
    for key in (same[0], same[2], same[3]):
        probe(key)

    # One counter for every set
    lone = case.page(0x0016, 1)
    probe(lone)
    for key in elsewhere[1:4]:
        probe(key)
    probe(case.page(0x0036, 1))
    probe(lone)

    # Decisions meeting the response for their key
    for delay in range(14):
        case.mode(miss=(delay, delay), ring=30)
        sweep = case.new_key()
        for number in range(14):
            single(case, 700 + delay, sweep, msglen=14 * 64)
        case.sync()
    case.mode(ring=30)

    # Flush clears every entry
    hot = case.page(0x0044, 0)
    probe(hot)
    probe(hot)
    case.flush()
    probe(hot)
    probe(hot)

    # Flush between a miss and its fill
    moved = case.page(0x0055, 3, 0x0123456, 0x0654321, 0x0111111)
    case.hold()
    single(case, 600, moved, msglen=192)
    case.miss_wait(1)
    case.flush()
    case.release()
    case.sync()
    single(case, 600, moved, msglen=192)
    case.sync()
    single(case, 600, moved, msglen=192)
    case.sync()

    # Flush with several held keys
    held = [case.page(0x0060 + n, 5, 0x0200000 + n, 0x0300000 + n) for n in range(3)]
    case.hold()
    for number, key in enumerate(held):
        single(case, 610 + number, key)
        single(case, 620 + number, key)
    case.miss_wait(3)
    case.flush()
    case.release()
    case.sync()
    for number, key in enumerate(held):
        single(case, 630 + number, key)
    case.sync()

    # A request the model does not expect gets a page no packet is placed with
    def moving_key():
        return case.new_key(*(case.rng.randrange(1, 1 << 27) for number in range(3)))

    def on(key, msg, msglen, gap=0):
        return case.pkt(msg, case.region(key, 64), msglen, key[0], 64, gap=gap)

    def probe(key):
        on(key, 690, 64)
        case.sync()

    # C1: miss while the marked request is unanswered
    for count in (1, 3):
        key = moving_key()
        case.hold()
        on(key, 640, 64 * (count + 1))
        case.miss_wait(1)
        case.flush()
        for number in range(count):
            on(key, 640, 64 * (count + 1))
        case.miss_wait(2)
        case.release()
        case.sync()
        probe(key)

    # Marked fill racing the flush
    # The flush crosses into the core at a time the ports cannot see, so the
    # answer to tag 0 is swept over the first 72 cycles after FLUSH executes.
    # It lands before, with and after the flush, and during the sweep. A fill
    # that wrote the cache after the flush would show in the probe.
    for delay in range(72):
        key = moving_key()
        case.hold()
        on(key, 641, 128)
        case.miss_wait(1)
        case.flush(release=1, delay=delay)
        on(key, 641, 128)
        case.miss_wait(1, drain=True)
        case.release()
        case.sync()
        probe(key)
    case.counters()

    # C2: fill serves its own request, either answered first
    for skip in (0, 1):
        key = moving_key()
        case.hold()
        for number in range(2):
            on(key, 650, 256)
        case.miss_wait(1)
        case.flush()
        for number in range(2):
            on(key, 650, 256)
        case.miss_wait(2)
        case.release(count=1, skip=skip)
        case.idle(200)
        case.miss_wait(1)
        case.release()
        case.sync()
        probe(key)
        case.idle(80)
        case.read(REG_MISSES)
        case.read(REG_ERRORS_B)

    # C3: marked fill in the decision cycle of B
    # The answer to tag 0 is timed from a malformed marker that goes in just
    # ahead of B, and swept from before B's lookup to after its decision.
    for delay in range(18):
        key = moving_key()
        case.hold()
        on(key, 660, 128)
        case.miss_wait(1)
        case.flush()
        marker = case.pkt(661, 0, 64, key[0], 0)
        on(key, 660, 128, gap=4)
        case.release(count=1, anchor=marker, delay=delay)
        case.miss_wait(1, drain=True)
        case.release()
        case.sync()
        probe(key)
    case.counters()

    # C4: lookup just before the fill's cache write
    # B follows A after a swept gap, so its lookup passes the fill's L1 cycle.
    # A second request would be answered with the key's second page.
    for delay in (0, 3):
        case.mode(miss=(delay, delay), ring=30)
        for gap in range(14):
            key = moving_key()
            on(key, 670, 128)
            on(key, 670, 128, gap=gap)
            case.sync(120)
            case.read(REG_MISSES)
    case.mode(ring=30)

    # Flush window, cached key
    # FLUSH is written amid hits on a cached key. Those decided before it keep
    # the old page and later ones miss and take the new one, so the write is
    # moved along the train.
    for lead in range(0, 64, 4):
        cached = moving_key()
        warm(case, [cached])
        case.flush(race=True, lead=lead)
        for number in range(12):
            on(cached, 680, 13 * 64, gap=5)
        case.flush_wait()
        case.flushing(0)
        on(cached, 680, 13 * 64)
        case.sync()
        probe(cached)
        case.idle(80)
        case.read(REG_MISSES)

    # Flush window, held key
    # Packets decided before the flush join the request that it then marks,
    # later ones send their own. At most MISS_DEPTH packets are held.
    for lead in range(0, 64, 4):
        held = moving_key()
        case.hold()
        on(held, 681, 4 * 64)
        case.miss_wait(1)
        case.flush(race=True, lead=lead)
        for number in range(2):
            on(held, 681, 4 * 64, gap=12)
        case.flush_wait()
        on(held, 681, 4 * 64)
        case.miss_wait(2, drain=True)
        case.release()
        case.sync()
        probe(held)
        case.idle(80)
        case.read(REG_MISSES)

    case.counters()
    flush_window(case, range(0, 84, 12), 682)
    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# review: error responses, CLEAR, FLUSHING and replay credits
# ----------------------------------------------------------------------

def case_review():
    case = Case("review", 22)
    case.mode(ring=30)
    hot = [case.new_key(page=n) for n in range(4)]
    warm(case, hot)

    def fresh(*phys):
        return case.new_key(*(case.rng.randrange(1, 1 << 27) if value == 0 else value for value in phys))

    # Message length zero is malformed, and its request ID is not inserted
    zero = case.pkt(90, case.region(hot[0], BLOCK_BYTES), 0, hot[0][0], BLOCK_BYTES)
    case.pkt(90, case.region(hot[1], 64), 64, hot[1][0], 64, reqid=zero.packet.header.reqid)
    case.sync()

    # Replay held back by a full write request queue
    held = fresh(0)
    case.hold()
    single(case, 10, held, msglen=128, length=128)
    case.miss_wait(1)
    case.mode(aw=0, ring=30)
    for number in range(48):
        single(case, 11, hot[number % 4], msglen=48 * 64)
    case.idle(400)
    case.queued(4)
    case.release()
    case.idle(400)
    case.queued(4)
    case.mode(ring=30)
    case.sync()

    # Replay held back by a full completion queue
    held = fresh(0)
    case.hold()
    single(case, 12, held, msglen=192, length=192)
    case.miss_wait(1)
    case.mode(cpl=0, ring=30)
    for number in range(48):
        single(case, 100 + number, hot[number % 4])
    case.idle(400)
    case.queued(4)
    case.release()
    case.idle(400)
    case.queued(4)
    case.mode(ring=30)
    case.sync()
    case.counters()

    # Error responses free the slots of two held 4 KB packets
    gone = [fresh(UNMAPPED, 0) for number in range(2)]
    case.hold()
    single(case, 20, hot[0], msglen=3 * BLOCK_BYTES)
    dropped = [single(case, 20 + number, key, msglen=3 * BLOCK_BYTES, length=BLOCK_BYTES)
               for number, key in enumerate(gone)]
    case.miss_wait(2)
    single(case, 22, hot[1], msglen=BLOCK_BYTES, length=BLOCK_BYTES)
    case.blocked(300)
    case.release()
    case.sync()
    case.counters()

    # No cache write: the key misses again, and the dropped IDs stay in the filter
    for record in dropped:
        resend(case, record, beats=2)
    single(case, 25, gone[0])
    single(case, 26, gone[1])
    case.sync()

    # Every packet waiting on the request is dropped
    many = fresh(UNMAPPED, 0)
    case.hold()
    for number in range(3):
        single(case, 24, many, msglen=192)
    case.miss_wait(1)
    case.release()
    case.sync()
    case.counters()

    # CLEAR of the context left open by the dropped packet, then the ID afresh
    case.clear(20)
    case.sync()
    send_message(case, 20, hot[2], 256, sizes=[128, 128])
    case.sync()

    # CLEAR waits for a held packet of its message
    slow = fresh(0)
    case.hold()
    single(case, 30, hot[0], msglen=1024, length=128)
    single(case, 30, slow, msglen=1024, length=256)
    case.miss_wait(1)
    case.clear(30)
    case.idle(400)
    case.release()
    case.sync()
    send_message(case, 30, hot[1], 192, sizes=[64, 128])
    case.sync()

    # CLEAR of idle contexts, one never used and one just completed
    case.clear(31)
    case.sync()
    case.clear(30)
    case.sync()
    case.counters()

    # CLEAR amid hits, with a held packet answered meanwhile
    slow = fresh(0)
    case.hold()
    single(case, 32, hot[2], msglen=2048)
    single(case, 32, slow, msglen=2048, length=128)
    case.miss_wait(1)
    case.clear(32, race=True, lead=30)
    case.stream(240, hot[3], 8, 40, 0x7E57_0000, align=64)
    case.release(count=1, delay=120)
    case.release()
    case.flush_wait()
    case.sync()
    send_message(case, 32, hot[0], 128, sizes=[64, 64])
    case.sync()

    # CLEAR waiting for room in a full completion queue
    single(case, 36, hot[0], msglen=1024)
    case.sync()
    case.free_order()
    case.mode(cpl=0, ring=30)
    for number in range(40):
        single(case, 100 + number, hot[number % 4])
    case.idle(400)
    case.queued(4)
    case.clear(36, race=True)
    case.flush_wait()
    case.idle(300)
    case.queued(4)
    case.mode(ring=30)
    case.sync()

    # CLEAR amid misses, swept so that some are taken just after the drain starts
    for lead in range(0, 80, 10):
        slow = fresh(0)
        case.hold()
        single(case, 33, hot[lead // 10 % 4], msglen=1024)
        single(case, 33, slow, msglen=1024)
        case.miss_wait(1)
        case.clear(33, race=True, lead=lead)
        for number in range(4):
            key = fresh(0)
            case.pkt(34 + number, case.region(key, 64), 64, key[0], 64, gap=9)
        case.release(count=1, delay=100)
        case.release()
        case.flush_wait()
        case.sync()

    # Status 3 through the completion queue and its output skid
    for before, after, msg in ((0, 6, 70), (1, 5, 71), (2, 4, 72), (5, 1, 73), (3, 3, 74)):
        if msg % 2:
            single(case, msg, hot[msg % 4], msglen=1024)
        case.sync()
        case.mode(cpl=0, ring=30)
        for number in range(before):
            single(case, 200 + number, hot[number % 4])
            case.idle(60)
        case.clear(msg)
        case.idle(200)
        for number in range(after):
            single(case, 210 + number, hot[number % 4])
            case.idle(60)
        case.idle(100)
        case.read(REG_COMPLETIONS)
        case.mode(ring=30)
        case.sync()

    # FLUSHING while a hit waits for its write address
    moved = fresh(0, 0)
    warm(case, [moved])
    case.mode(aw=0, ring=30)
    single(case, 40, moved)
    case.idle(60)
    case.flush()
    case.flushing(1)
    case.idle(600)
    case.flushing(1)
    case.mode(ring=30)
    case.flushing(0)
    single(case, 41, moved)
    case.sync()

    # FLUSHING while a packet waits on a marked request
    moved = fresh(0, 0)
    case.hold()
    single(case, 42, moved, msglen=128)
    case.miss_wait(1)
    case.flush()
    case.flushing(1)
    case.idle(600)
    case.flushing(1)
    case.release()
    case.flushing(0)
    single(case, 42, moved, msglen=128)
    case.sync()

    # FLUSHING with the marked request answered by an error
    gone = fresh(UNMAPPED, 0)
    case.hold()
    single(case, 43, gone)
    case.miss_wait(1)
    case.flush()
    case.idle(600)
    case.flushing(1)
    case.release()
    case.flushing(0)
    single(case, 44, gone)
    case.sync()

    # FLUSHING during the sweep alone
    case.flush()
    case.flushing(1)
    case.flushing(0)
    case.counters()

    # Random traffic with error responses and clears
    case.mode(ring=30)
    keys = [case.new_key() for n in range(8)]
    warm(case, keys, msg=600)
    mixed_traffic(case, keys, 6, base=600)
    case.mode(ring=30)
    case.counters()

    queue_credits(case, 500)
    case.counters()
    case.end()
    return case


def mixed_traffic(case, keys, phases, base):
    """Random messages over keys and new keys, with errors, retransmissions and clears."""
    rng = case.rng
    msg = base
    sent = []
    for phase in range(phases):
        case.mode(aw=rng.choice([100, 80, 50]), w=rng.choice([100, 70, 40]),
                  cpl=rng.choice([100, 60, 20]), mreq=rng.choice([100, 50]),
                  b=rng.choice([(0, 0), (0, 30), (40, 120)]),
                  miss=(rng.randint(0, 20), rng.randint(20, 120)),
                  bubble=rng.choice([0, 5, 30]), bresp_every=rng.choice([0, 0, 5]), ring=30)
        unfinished = []
        for item in range(rng.randint(4, 9)):
            key = case.new_key() if rng.random() < 0.15 else rng.choice(keys)
            length = rng.choice([64, 200, 1000, 4096, rng.randint(1, 9000)])
            pieces = case.message(key, length, rng.choice([256, 1024, 4096]), rng.randrange(64))
            order = rng.choice(["forward", "reverse", "shuffle"])
            if order == "reverse":
                pieces.reverse()
            elif order == "shuffle":
                rng.shuffle(pieces)

            # One piece goes to a buffer that has no translation
            lost = rng.randrange(len(pieces)) if rng.random() < 0.25 else None
            gap = rng.choice([0, 0, 3])
            for number, (offset, size) in enumerate(pieces):
                where = key
                if number == lost:
                    where = case.new_key(UNMAPPED, rng.randrange(1, 1 << 27))
                    offset = case.region(where, size)
                sent.append(case.pkt(msg, offset, length, where[0], size, gap=gap))
            if lost is not None:
                unfinished.append(msg)
            msg = base + (msg + 1 - base) % (1000 - base)

            if rng.random() < 0.3:
                old = rng.choice(sent)
                if case.in_filter(old.packet.header.reqid):
                    resend(case, old, beats=rng.choice([beats_of(old.packet.header.length), 1]))
            if rng.random() < 0.1:
                case.pkt(999, 0, 64, keys[0][0], 4097 + rng.randrange(100), beats=rng.randint(1, 70))
        case.sync()

        # Clears while the outputs keep their random pace
        for number in unfinished + [rng.randrange(base)] * (rng.random() < 0.3):
            case.clear(number)
            case.sync()
        if rng.random() < 0.3:
            case.flush()
            case.flushing(0)
        if rng.random() < 0.3:
            case.bogus_fill()


# ----------------------------------------------------------------------
# Queue credits and the flush window
# ----------------------------------------------------------------------

from rxpe_ref import (  # noqa: E402
    ADDRESS_BUFFER, ADDRESS_CREDIT_CYCLES, COMPLETION_CREDIT_CYCLES, COMPLETION_QUEUE, WRITE_QUEUE,
)

OP_WINDOW = 0x39
OP_FPOLL  = 0x3A
OP_PROMPT = 0x58
OP_CREDIT = 0x59

OUTPUT_COMPLETION = 0
OUTPUT_ADDRESS    = 1


def taken_at_once(case, records):
    """Each packet of records after the first had its first beat taken in the first cycle offered.

    The cycle it is offered follows from the single beat of the packet
    before it and its gap, so the first of records is not timed.
    """
    first, last = records[0].index, records[-1].index
    if [record.index for record in records] != list(range(first, last + 1)):
        raise CaseError("packets checked as taken at once are not consecutive")
    if any(record.packet.beats != 1 for record in records):
        raise CaseError("packets checked as taken at once must have one beat")
    case.emit(OP_PROMPT, [(case.pushed - 1 - last, 16), (len(records) - 1, 16)])


def refused(case, output, cycles):
    """The last packet waits one queue entry short, then output is released.

    ing_tready must stay low for cycles, and rise exactly the stated number
    of cycles after the first handshake on the released output.
    """
    rise = COMPLETION_CREDIT_CYCLES if output == OUTPUT_COMPLETION else ADDRESS_CREDIT_CYCLES
    case.emit(OP_CREDIT, [(cycles, 16), (output, 1), (rise, 4)])


def flushing_poll(case, limit):
    """STATUS read for up to limit ring cycles, FLUSHING free to stay 1.

    Once it reads 0, every placed packet taken before the FLUSH closed
    admission must have its write response.
    """
    if case.racing or case.clear_racing:
        raise CaseError("STATUS read while a ring write is racing")
    case.emit(OP_FPOLL, [(limit, 16)])


def queue_credits(case, msg):
    """Both output queues filled to their stated depth behind a held output."""
    key = case.new_key()
    warm(case, [key])

    def one(number, msglen):
        return case.pkt(msg + number, case.region(key, 64), msglen, key[0], 64, gap=8)

    # Completion queue full of single-packet messages
    case.mode(cpl=0, ring=30)
    full = [one(number, 64) for number in range(COMPLETION_QUEUE)]
    case.idle(300)
    taken_at_once(case, full)
    case.written(full)
    one(COMPLETION_QUEUE, 64)
    refused(case, OUTPUT_COMPLETION, 300)
    case.mode(ring=30)
    case.sync()

    # Write request queue and address buffer full of bursts
    case.mode(aw=0, ring=30)
    full = [one(COMPLETION_QUEUE + 1, OPEN) for number in range(WRITE_QUEUE + ADDRESS_BUFFER)]
    case.idle(300)
    taken_at_once(case, full)
    one(COMPLETION_QUEUE + 1, OPEN)
    refused(case, OUTPUT_ADDRESS, 300)
    case.mode(ring=30)
    case.sync()


def flush_window(case, starts, msg, least=1):
    """A packet taken in the last 6 cycles before FLUSH closes admission, on a key whose request is held.

    It is decided after the flush has marked that request, so it sends a
    request of its own and is placed with the new page. A train of packets
    one every 6 cycles is moved along the FLUSH, so that where the train
    spans the closing, its last packet taken lands in that window. At least
    least of them must. The old request is answered first, and FLUSHING,
    read meanwhile, must not fall before the last packet taken is answered
    as well.
    """
    for start in starts:
        key = case.new_key(*(case.rng.randrange(1, 1 << 27) for number in range(3)))

        def on(gap=0):
            return case.pkt(msg, case.region(key, 64), 8 * 64, key[0], 64, gap=gap)

        case.hold()
        on()
        case.miss_wait(1)
        case.mode(b=(200, 200), ring=30)
        case.flush(race=True)
        on(gap=start)
        for number in range(5):
            on(gap=5)
        case.flush_wait()
        on()
        case.miss_wait(2, drain=True)
        case.release(count=1)
        flushing_poll(case, 150)
        case.release()
        case.flushing(0)
        case.mode(ring=30)
        case.sync()
        single(case, msg + 1, key)
        case.sync()
    case.emit(OP_WINDOW, [(least, 8)])


# ----------------------------------------------------------------------
# Model against itself
# ----------------------------------------------------------------------

def replay(case, rng):
    """The case's events again, with requests answered at random legal times."""
    model = Rxpe()
    hold = False
    phys_of = {}
    issued = Counter()
    completions = []
    reads = []
    cut = False

    def answer(request):
        fill = model.respond(request, phys_of.pop(id(request)))
        for packet in fill.placed:
            if packet.completion:
                completions.append(packet.completion)
        if fill.cleared:
            completions.append(fill.cleared)

    for event in case.events:
        kind = event[0]
        if kind == "pkt":
            header, beats, seed, maybe = event[1:]
            if maybe and (cut or rng.random() < 0.05):
                cut = True
                continue
            for request in list(model.requests):
                if not hold and rng.random() < 0.3:
                    answer(request)
            before = model.issued
            packet = model.packet(header, beats, seed)
            if model.issued != before:
                table = case.pages[header.key]
                phys_of[id(packet.request)] = table[min(issued[header.key], len(table) - 1)]
                issued[header.key] += 1
            if packet.completion:
                completions.append(packet.completion)
        elif kind == "sync":
            pending = list(model.requests)
            rng.shuffle(pending)
            for request in pending:
                answer(request)
        elif kind == "hold":
            hold = True
        elif kind == "release":
            count, skip = event[1:]
            if count:
                for request in model.requests[skip:skip + count]:
                    answer(request)
            else:
                hold = False
        elif kind == "flush":
            model.flush()
            for request in model.requests[:event[1]]:
                answer(request)
        elif kind == "bogus":
            model.unmatched_response()
        elif kind == "clear":
            done = model.clear(event[1])
            if done:
                completions.append(done)
        elif kind == "ring":
            write, address, data, value, mask = event[1:]
            if write:
                model.write(address, data)
            else:
                reads.append((address, model.read(address) & mask, value))
        elif kind == "ring_reset":
            model.reset_ring()
        elif kind == "core_reset_begin":
            completions.append("reset")
            hold = False
        elif kind == "core_reset_end":
            model.reset_core()
            completions.append("reset")
            cut = False
    return completions, reads


def selfcheck(case, trials):
    """Order-free results must agree over random schedules."""
    allowed = {}
    expected = Counter()
    for item in case.items:
        if isinstance(item, CompletionRecord):
            c = item.completion
            key = (c.msg, c.status, c.length, c.handle)
            allowed.setdefault(key, set()).update([c.reqid, *item.alternatives])
            if not item.optional:
                expected[key] += 1
    for trial in range(trials):
        completions, reads = replay(case, random.Random(trial))
        for address, value, stated in reads:
            if value != stated:
                raise CaseError(f"{case.name}: schedule {trial} reads {value:#x} at {address:#x}, "
                                f"the case expects {stated:#x}")
        inside = False
        seen = Counter()
        for c in completions:
            if c == "reset":
                inside = not inside
                continue
            key = (c.msg, c.status, c.length, c.handle)
            if not inside:
                seen[key] += 1
                if key in allowed and c.reqid not in allowed[key]:
                    raise CaseError(f"{case.name}: schedule {trial} completes {key} by {c.reqid:#x}")
        for key, count in expected.items():
            if seen[key] < count:
                raise CaseError(f"{case.name}: schedule {trial} lacks completion {key}")


# ----------------------------------------------------------------------
# Message rate, writes around a core reset, clear amid misses
# ----------------------------------------------------------------------

from rxpe_ref import CPL_CLEARED, Completion  # noqa: E402

OP_WRESET = 0x3B
OP_WSWEEP = 0x3C
OP_WCHECK = 0x3D
OP_CBOUND = 0x3E
OP_PACE   = 0x5A
OP_MTRAIN = 0x62
OP_QUIET  = 0x21

TIMING_BEFORE = 0
TIMING_AFTER  = 1
TIMING_RISE   = 2

# Cycles after rst_n rises: the init sweep's CLEAR, the last STATUS read in
# the sweep, the wait for the round's completions and the latest first
# packet after a lost FLUSH (the sweep, the synchronizer and half a sweep)
SWEEP_CLEAR_LEAD = 40
SWEEP_READS_END  = 245
ROUND_LIMIT      = 1500
OPENED_LIMIT     = 3 + 256 + 128


def settle(case, idle=40):
    """As Case.sync, with the completions checked once the ports are quiet rather than in every cycle."""
    if not case.auto or case.racing or case.clear_racing:
        raise CaseError("sync while misses are held or a ring write is racing")
    case.events.append(("sync",))
    case._respond(list(case.model.requests))
    case._settle_fills()
    case.emit(OP_QUIET, [(idle, 16), (case.completions, 32)])
    case.new_phase()


def prime(case, key, msg=1010):
    """One miss on key so that later packets hit."""
    case.pkt(msg, case.region(key, 64), 64, key[0], 64)
    settle(case)


def pace(case, count, permille, late):
    """The last count packets, one-beat hits, taken at permille per thousand cycles or faster."""
    case.emit(OP_PACE, [(count, 16), (permille, 16), (late, 16)])


def maybe_cleared(case, msg):
    """A status 3 completion of an idle context that the timing may or may not produce."""
    case.completions += 1
    case.items.append(CompletionRecord(Completion(msg, 0, 0, 0, CPL_CLEARED), case.epoch_completions,
                                       False, True, case.model.bursts, []))


def around_reset(case, writes, timing, offset, length=6, pause=0):
    """FLUSH or CLEAR writes (address, data) timed against a core reset of length core cycles.

    The first write is executed offset core cycles before rst_n falls
    (TIMING_BEFORE) or offset core cycles after it (TIMING_AFTER), or
    rst_n is held low for offset ring cycles and rises just before the
    ring edge that executes the first write (TIMING_RISE). A second write
    follows as soon as the ring takes it. The round starts pause ring
    cycles after the record. A CLEAR may complete on either side of the
    reset, and the bench judges from the timing whether it must.
    """
    if case.racing or case.clear_racing or not case.auto:
        raise CaseError("core reset while a ring write races or misses are held")
    if not 1 <= len(writes) <= 2 or (len(writes) == 2 and timing != TIMING_RISE):
        raise CaseError("two writes around a reset need TIMING_RISE")
    (address, data), *rest = writes
    second, second_data = rest[0] if rest else (0, 0)
    case.events.append(("core_reset_begin",))
    case.maybe = True
    case.emit(OP_WRESET, [(address, 8), (data, 32), (timing, 2), (offset, 16), (length, 16), (second, 8),
                          (second_data, 32), (pause, 8)])
    cleared = [data & 0x3FF for address, data in writes if address == REG_CLEAR]
    for msg in cleared:
        maybe_cleared(case, msg)
    case.core_wait()
    for msg in cleared:
        maybe_cleared(case, msg)


def during_sweep(case, clear=None, reads=False):
    """In the init sweep: a CLEAR of clear, and STATUS reads judged against the round's FLUSH."""
    if clear is not None:
        case.events.append(("clear", clear))
        done = case.model.clear(clear)
        if done is not None:
            case._cleared(done, ordered=False)
    case.emit(OP_WSWEEP, [(int(clear is not None), 1), ((clear or 0) & 0x3FF, 10), (SWEEP_CLEAR_LEAD, 16),
                          (int(reads), 1), (SWEEP_READS_END, 16)])


def reset_round(case, key, msg, writes, timing, offset, length=6, pause=0, sweep_clear=True):
    """One core reset against writes, then packets waiting from the first cycle after it.

    The first packet reopens msg, the window CLEAR's message, and must
    complete. A CLEAR of msg + 1 is written in the init sweep unless a
    CLEAR of the round must still be carried out.
    """
    around_reset(case, writes, timing, offset, length, pause)
    single(case, msg, key)
    send_message(case, msg + 2, key, 128, sizes=[64, 64])
    flush = any(address == REG_FLUSH for address, data in writes)
    during_sweep(case, clear=msg + 1 if sweep_clear else None, reads=flush)
    case.emit(OP_WCHECK, [(ROUND_LIMIT, 16), (OPENED_LIMIT, 16)])
    settle(case)


def miss_train(case, count, msg=1, span=900):
    """count one-beat one-packet messages at offset 0, each on a new page-0 key, decided in the model too.

    Message IDs run from msg over span IDs. The model answers each packet
    at once. Every key is used once, so the order of the fills, which the
    responder's delays set, changes nothing that the bench checks.
    """
    handle = case.next_handle
    case.next_handle += count
    if handle + count > 1 << 16 or count >= 1 << 16:
        raise CaseError("miss train runs out of handles")
    reqid = case.fresh_id() & 0xFFFF0000
    phys = case.rng.randrange(1, (1 << 27) - count)
    seed = case.rng.randrange(1 << 32)
    for number in range(count):
        case.used_ids.add(reqid + number)
        key = (handle + number, 0)
        case.pages[key] = [phys + number]
        header = Header((msg + number % span) % 1024, reqid + number, 0, 64, key[0], 64)
        case.events.append(("pkt", header, 1, (seed + number) & M32, False))
        packet = case.model.packet(header, 1, (seed + number) & M32)
        if packet.kind != "miss":
            raise CaseError(f"train packet on {key} is a {packet.kind}")
        fill = case.model.respond(packet.request, phys + number)
        if fill.placed != [packet] or packet.completion is None:
            raise CaseError(f"train packet on {key} does not complete its message")
    case.phase_missed = True
    case.pushed += count
    case.epoch_completions += count
    case.emit(OP_MTRAIN, [(count, 16), (reqid, 32), (msg, 10), (span, 10), (handle, 16), (0, 3), (phys, 27),
                          (seed, 32)])


# ----------------------------------------------------------------------
# message_rate: one-packet messages with the earliest and later responses
# ----------------------------------------------------------------------

def case_message_rate():
    case = Case("message_rate", 25)
    case.mode(ring=20)
    for late in range(8):
        key = case.new_key()
        prime(case, key)
        case.mode(b=(late, late), ring=20)
        for block in range(6):
            case.stream(1000, key, 1, 1, case.rng.randrange(1 << 32))
        pace(case, 6000, 999, late)
        settle(case)
    case.mode(ring=20)
    case.counters()
    case.end()
    return case


# ----------------------------------------------------------------------
# reset_window: FLUSH and CLEAR executed around a core reset
# ----------------------------------------------------------------------

def case_reset_window():
    case = Case("reset_window", 26)
    case.mode(ring=30)
    key = case.new_key()
    msg = [100]

    def run(writes, timing, offset, pause=0, sweep_clear=True):
        first = msg[0]
        writes = [(address, first if address == REG_CLEAR else 0) for address in writes]
        reset_round(case, key, first, writes, timing, offset, pause=pause, sweep_clear=sweep_clear)
        msg[0] += 3

    # Writes 0 to 15 core cycles before rst_n falls, each at five points
    # of the ring node's configuration transfer
    for address in (REG_CLEAR, REG_FLUSH):
        for offset in range(16):
            for pause in range(5):
                run([address], TIMING_BEFORE, offset, pause)

    # Writes in the ring cycles just after rst_n falls
    for address in (REG_CLEAR, REG_FLUSH):
        for offset in range(6):
            run([address], TIMING_AFTER, offset)

    # A reset of 10 ring cycles, writes from the first ring edge after it.
    # A CLEAR that must be carried out is the only one written until it
    # completes.
    for writes in ([REG_CLEAR], [REG_FLUSH], [REG_CLEAR, REG_FLUSH], [REG_FLUSH, REG_CLEAR]):
        run(writes, TIMING_RISE, 10, sweep_clear=REG_CLEAR not in writes)
    case.end()
    return case


# ----------------------------------------------------------------------
# clear_traffic: CLEAR written while every packet misses
# ----------------------------------------------------------------------

def case_clear_traffic():
    case = Case("clear_traffic", 27)
    case.mode(ring=30)
    for number, (delays, count) in enumerate((((1, 7), 1400), ((11, 11), 1400), ((21, 21), 1400),
                                              ((31, 31), 1200))):
        case.mode(miss=delays, ring=30)
        miss_train(case, count)
        case.clear(1000 + number, race=True, lead=600)
        case.flush_wait()
        case.emit(OP_CBOUND, [(1000 + number, 10), (300, 16), (2000, 16), (count, 16)])
        settle(case)
    case.mode(ring=30)
    case.counters()
    case.end()
    return case


PORT_BUILDERS = [case_message_rate, case_reset_window, case_clear_traffic]


# ----------------------------------------------------------------------
# length_reset: core resets among length errors
# ----------------------------------------------------------------------

def case_length_reset():
    """Core resets that fall while the ingress finds length errors.

    Each round holds four one-beat packets on a new key behind their
    translation request, whose response comes 2, 6 or 10 core cycles after
    it, and sends twelve two-beat packets on a cached key whose headers
    state 64 bytes, so that each is a beat long and the ingress finds a
    length error about every other cycle. The fill and the replays take
    the header stage in some of those cycles, so that an error can be
    found up to two cycles after its beat was taken. rst_n is driven low 0 to 23
    core cycles after the first beat of the second long packet, for 8. A core
    reset clears the counters (rxpe interface specification, section 6.2),
    so every counter must read 0 once the core has refreshed the ring's
    copies after the reset.
    """
    case = Case("length_reset", 29)
    case.mode(ring=30)
    key = case.new_key()
    msg = 200
    for delay in (2, 6, 10):
        for lead in range(24):
            warm(case, [key])
            cold = case.new_key()
            case.mode(miss=(delay, delay), ring=30)
            case.core_reset(0, 8, anchor=6, lead=lead)
            for number in range(4):
                case.pkt(msg + 12 + number, case.region(cold, 64), 64, cold[0], 64)
            for number in range(12):
                case.pkt(msg + number, case.region(key, 64), 64, key[0], 64, beats=2)
            case.core_wait()
            case.mode(ring=30)
            case.idle(400)
            for address in (REG_PACKETS, REG_DUPLICATES, REG_MISSES, REG_COMPLETIONS, REG_ERRORS_A,
                            REG_ERRORS_B):
                case.read(address)
            msg = (msg + 16) % 960
    case.end()
    return case


# ----------------------------------------------------------------------
# Joined runs
# ----------------------------------------------------------------------

def joined(name, first, *rest):
    """Each case after the one before, from a core reset and a ring reset.

    The bench takes at most twelve runs, so short cases share one.
    Completion numbers and order groups of each later case move past those
    before it, and no two may share a key.
    """
    for second in rest:
        if set(first.pages) & set(second.pages):
            raise CaseError(f"{first.name} and {second.name} share a key")
        if any(isinstance(item, int) and item >> (WORD_BITS - 8) == OP_OLD for item in second.items):
            raise CaseError(f"{second.name} counts flushes from the start of the run")
        first.items.pop()
        first.core_reset(10, 8)
        first.core_wait()
        first.ring_reset(10, 8, address=REG_ID)
        first.ring_wait()
        first.idle(400)
        for item in second.items:
            if isinstance(item, PacketRecord):
                if item.completion:
                    item.completion += first.completions
                if item.group >= 2:
                    item.group += first.next_group - 2
            first.items.append(item)
        first.events += second.events
        first.pages.update(second.pages)
        first.completions += second.completions
        first.next_group += second.next_group - 2
    first.name = name
    return first


def case_resets():
    return joined("resets", case_core_reset(), case_ring_reset(), case_config(), case_length_reset())


def case_port_rules():
    return joined("port_rules", case_message_rate(), case_reset_window(), case_clear_traffic())


JOINED_BUILDERS = [case_resets, case_port_rules]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

BUILDERS = [case_workload, case_directed, case_misses, case_backpressure, case_lengths,
            case_collisions, case_ordering, case_core_reset, case_ring_reset, case_config,
            case_cache, case_review, case_length_reset]


def main():
    parser = argparse.ArgumentParser(description="Write the rxpe testbench cases.")
    parser.add_argument("--check", type=int, default=0, metavar="N",
                        help="also replay each case under N random response schedules")
    parser.add_argument("names", nargs="*", metavar="NAME", help="write only these cases")
    args = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for builder in BUILDERS + PORT_BUILDERS + JOINED_BUILDERS:
        if args.names and builder.__name__.removeprefix("case_") not in args.names:
            continue
        case = builder()
        path, count = case.save()
        note = ""
        if args.check:
            selfcheck(case, args.check)
            note = f", {args.check} schedules agree"
        print(f"{path.relative_to(ROOT)}: {count} records{note}")


if __name__ == "__main__":
    main()
