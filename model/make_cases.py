#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : writes the testbench cases into tests/cases
# ==============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from combiner_model import (  # noqa: E402
    ACCEPT_BOUND, ADDR_CONFIG, ADDR_CTRL, ADDR_REJECTS, ADDR_STATUS, CORE_PERIOD, FRAME, LATENCY, MARGIN,
    OPCODE_REG_READ, OPCODE_REG_WRITE, OPCODE_RESERVED, OPCODE_TABLE_WRITE, READY_WINDOW, RESET_MARGIN,
    RING_PERIOD, ROOM_DELAY, Entry, Packet, Stimulus, Term, Timeline, TimingError, case_files, core_edge,
    entry_data_words, entry_words, header, pack_entry, register_read_packet, register_write_packet, ring_edge,
    simulate, table_write_packet)

GENERATOR = "model/make_cases.py"
RESET_LOW = 20                 # core_rst_n low in cycles 0 to 19, so R = 22
RING_RESET_LOW = 4


# ------------------------------------------------------------------------------
# Builder
# ------------------------------------------------------------------------------

def ring_cycle_of(core_cycle):
    """First ring cycle whose edge follows the given core edge."""
    m = 0
    while ring_edge(m) < core_edge(core_cycle):
        m += 1
    return m


class Builder:
    def __init__(self, name, cycles, seed, terms=5):
        self.stim = Stimulus(name, cycles, terms)
        self.random = random.Random(seed)
        self.terms = terms
        for c in range(RESET_LOW):
            self.stim.core_reset[c] = 0
        for m in range(RING_RESET_LOW):
            self.stim.ring_reset[m] = 0
        self.counts = {}
        self.busy_until = 0
        self.checks = []
        self.check_terms()

    # core pins
    def core_reset(self, low, high):
        for c in range(low, high):
            self.stim.core_reset[c] = 0

    def frames(self, first, stop=None, period=FRAME):
        stop = self.stim.core_cycles if stop is None else stop
        for c in range(first, stop, period):
            self.stim.frame[c] = 1

    def random_sample(self):
        return self.random.randrange(4096), self.random.randrange(4096)

    def stream(self, u, sof, start=0, stop=None, value=None):
        """Continuous uplink with a frame start every 256 cycles in phase with cycle sof."""
        stop = self.stim.core_cycles if stop is None else stop
        for c in range(start, stop):
            x_i, x_q = value(u, c) if value else self.random_sample()
            self.stim.uplinks[u][c] = (x_i & 0xFFF, x_q & 0xFFF, 1, int((c - sof) % FRAME == 0))

    def gaps(self, u, start, stop, gap):
        """Valid gaps in a running uplink, each frame start moved to 256 valid samples after the last."""
        lane = self.stim.uplinks[u]
        last = max(c for c in range(start) if lane[c][2] and lane[c][3])
        count = sum(1 for c in range(last, start) if lane[c][2])
        for c in range(start, self.stim.core_cycles):
            x_i, x_q, _, _ = lane[c]
            if c < stop and gap(c):
                lane[c] = (x_i, x_q, 0, 0)
                continue
            lane[c] = (x_i, x_q, 1, int(count % FRAME == 0))
            count += 1

    def ring_reset(self, low, high):
        for m in range(low, high):
            self.stim.ring_reset[m] = 0

    def scan(self, low, high):
        """test_mode at 1, with scan_en at 0, in core cycles low to high - 1."""
        for c in range(low, high):
            self.stim.test_mode[c] = 1

    # ring traffic
    def add(self, packet):
        self.stim.packets.append(packet)
        return packet

    def check_terms(self):
        """CONFIG read as soon as the first ready window has closed."""
        m = 0
        while Timeline(self.stim).ready(ring_edge(m + 1), []) != "yes":
            m += 1
        self.busy_until = self.read(m, ADDR_CONFIG, "terms built in")

    def place_writes(self, packets, start, per_region=3, gap=1):
        """Put each write where it certainly reaches the core before one idle region and after the last."""
        timeline = Timeline(self.stim)
        regions = timeline.regions
        m = max(start, self.busy_until)
        for packet in packets:
            length = len(packet.words)
            while True:
                last = m + length - 1
                low = ring_edge(last + 2) - MARGIN
                high = ring_edge(last + 5) + MARGIN
                index = next((k for k, (first, _, _) in enumerate(regions) if core_edge(first) - MARGIN >= high), None)
                if index is None:
                    raise TimingError(f"{self.stim.name}: no idle region left for '{packet.note}'")
                previous = core_edge(regions[index - 1][1] + 1) + ROOM_DELAY + 2 * MARGIN if index > 0 else 0
                ready = timeline.ready(ring_edge(m + 1), [])
                if ring_edge(m) > previous and low > previous and self.counts.get(index, 0) < per_region and ready == "yes":
                    break
                m += 1
            packet.not_before = m
            self.counts[index] = self.counts.get(index, 0) + 1
            self.applied_by = regions[index][1] + 1
            self.add(packet)
            m += length + gap
        return m

    def table(self, start, entries, **options):
        packets = [table_write_packet(0, slot, entry, self.terms, note=f"table {slot}") for slot, entry in entries]
        return self.place_writes(packets, start, **options)

    def register(self, start, addr, value, note=None, **options):
        packet = register_write_packet(0, addr, value, note=note or f"register {addr} = {value:#x}")
        return self.place_writes([packet], start, **options)

    def read(self, m, addr, note=""):
        self.add(register_read_packet(m, addr, 0xA5A5_5A5A ^ m, note=note or f"read {addr}"))
        return m + 4

    def read_at_core(self, c, addr, note=""):
        return self.read(ring_cycle_of(c), addr, note)

    def after_core_fall(self, down, packet):
        """Header registered at the first ring edge after core_rst_n falls in cycle down."""
        fall = (down + 1) * CORE_PERIOD
        m = 0
        while ring_edge(m + 1) <= fall:
            m += 1
        if ring_edge(m + 1) - fall < ACCEPT_BOUND + RESET_MARGIN:
            raise TimingError(f"{self.stim.name}: '{packet.note}' meets the core reset fall")
        packet.not_before = m
        self.exact(packet)
        return self.add(packet)

    def exact(self, packet):
        """The master must send this header in its own cycle, not later."""
        def check(result):
            if result.ring_in[packet.not_before] != packet.words[0]:
                raise TimingError(f"{self.stim.name}: '{packet.note}' not sent in ring cycle {packet.not_before}")
        self.checks.append(check)

    def ring_fall_on_word(self, fall, sop=0):
        """The last whole word on ring_out before the clear of a fall in ring cycle fall is valid, a header with
        data bits set if sop is set."""
        def check(result):
            word = result.ring_out[result.ring.last_whole(fall)]
            if not word.valid or word.sop < sop or (sop and not word.data):
                raise TimingError(f"{self.stim.name}: ring_rst_n falls in ring cycle {fall} without the word")
        self.checks.append(check)

    def core_fall_on_sample(self, down, start=False):
        """dn_* carry a traffic sample other than zero in every cycle from a fall of core_rst_n in cycle down
        to their clear, with both parts other than zero and dn_sof high if start is set."""
        def check(result):
            for c in range(down, result.timeline.output_clear(down)):
                _, valid, sof, y_i, y_q = result.outputs[c]
                whole = sof and y_i and y_q if start else y_i or y_q
                if not valid or not whole:
                    raise TimingError(f"{self.stim.name}: core_rst_n falls in cycle {down} without a sample "
                                      f"in cycle {c}")
        self.checks.append(check)

    def finish(self):
        self.stim.packets.sort(key=lambda p: p.not_before)
        return self.stim

    def verify(self, result):
        for check in self.checks:
            check(result)


def random_entry(rng, terms, shift=None, sources=None):
    sources = sources or rng.sample(range(5), terms)
    entry = Entry([Term(source, rng.randrange(256), rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
                   for source in sources], rng.choice([2, 3, 3, 4, 4, 5, 6, 7, 0, 1]) if shift is None else shift)
    return entry


def slot0(first_frame, k=0):
    """Cycle in which the counter holds slot 0, for up_frame first pulsed in cycle first_frame."""
    return first_frame + 2 + FRAME * k


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def busy(name, seed, phases):
    """A run of 34 Ki cycles with every uplink streaming, each at its phase."""
    b = Builder(name, 34 * 1024, seed)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)
    for u, phase in enumerate(phases):
        b.stream(u, base + phase)
    return b, base


def workload():
    """All uplinks busy, every traffic slot with every term enabled, multicast."""
    b, base = busy("workload", 101, [3, 61, 130, 197, 250])
    rng = b.random
    entries = []
    for s in range(240):
        entries.append((s, random_entry(rng, b.terms)))

    # multicast: five slots read address 100 of uplink 2
    for s in (12, 47, 88, 131, 200):
        entry = random_entry(rng, b.terms, sources=[2] + rng.sample([0, 1, 3, 4], b.terms - 1))
        entry.terms[0].offset = (s - 100) % FRAME
        entries[s] = (s, entry)
    rng.shuffle(entries)
    m = b.table(ring_cycle_of(base + FRAME + 40), entries)
    m = b.register(m, ADDR_CTRL, 1, "enable")

    full = b.applied_by

    # rewrites while active
    again = [(s, random_entry(rng, b.terms)) for s in (5, 77, 150, 239)]
    m = b.table(m + 60, again)
    b.stim.figures = True
    b.stim.sustained = (full + 10, b.stim.core_cycles)
    return b


def peak():
    """Every term of every traffic slot enabled, full-scale data, weights whose signs alternate."""
    b, base = busy("peak", 1313, [7, 58, 121, 180, 243])
    rng = b.random

    # Magnitudes of 1024 to 2047 keep the top bits of every weight set, and the
    # sign flips from one slot to the next and between terms and parts, so
    # that the multiplier operands change in nearly every bit. Shifts 3 and 4
    # keep the sum of five full-scale products clear of saturation.
    def weight(sign):
        return sign * rng.randrange(1024, 2048)

    entries = []
    for s in range(240):
        terms = []
        for k, source in enumerate(rng.sample(range(5), b.terms)):
            sign = -1 if (s + k) % 2 else 1
            terms.append(Term(source, rng.randrange(256), weight(sign), weight(-sign)))
        entries.append((s, Entry(terms, 3 + s % 2)))
    rng.shuffle(entries)
    m = b.table(ring_cycle_of(base + FRAME + 40), entries)
    b.register(m, ADDR_CTRL, 1, "enable")
    b.stim.figures = True
    b.stim.sustained = (b.applied_by + 10, b.stim.core_cycles)
    return b


def arithmetic():
    """Rounding at exact halves, saturation at both ends, disabled terms, rejection."""
    b = Builder("arith", 8 * 1024, 202)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)

    # uplink u holds a fixed sample at each address, the same every frame
    samples = {}
    for u in range(5):
        for a in range(FRAME):
            samples[(u, a)] = (b.random.randrange(-2048, 2048), b.random.randrange(-2048, 2048))
    special = {
        0: (-2048, -2048), 1: (2047, 2047), 2: (1, 0), 3: (3, 0), 4: (-1, 0), 5: (-3, 0),
        6: (0, 1), 7: (0, -1), 8: (8, 0), 9: (24, 0), 10: (-8, -24), 11: (0, -2048), 12: (-2048, 0),
    }
    for u in range(5):
        for a, value in special.items():
            samples[(u, a)] = value
    b.stream(0, base, value=lambda u, c: samples[(u, (c - base) % FRAME)])
    for u in range(1, 5):
        b.stream(u, base + 3 * u, value=lambda u, c, u0=u: samples[(u, (c - base - 3 * u) % FRAME)])

    def offset(u, s, address):
        """Offset that makes slot s read the given address of uplink u."""
        return (s - address) % FRAME

    def term(u, s, address, w_i, w_q):
        return Term(u, offset(u, s, address), w_i, w_q)

    every = range(b.terms)
    others = b.terms - 1
    entries = []
    # saturation: most negative inputs on all terms, positive and negative ends
    s = 20
    entries.append((s, Entry([term(u, s, 0, -2048, -2048) for u in every], 0)))
    s = 21
    entries.append((s, Entry([term(u, s, 0, 2047, 2047) for u in every], 0)))
    s = 22
    entries.append((s, Entry([term(u, s, 0, -2048, 0) for u in every], 7)))
    s = 23
    entries.append((s, Entry([term(4, s, 11, 0, -2048)] + [Term() for _ in range(others)], 0)))
    s = 24
    entries.append((s, Entry([term(4, s, 12, -2048, 0)] + [Term() for _ in range(others)], 0)))
    s = 25
    entries.append((s, Entry([term(0, s, 0, -2048, -2048)] + [Term() for _ in range(others)], 0)))
    s = 26
    entries.append((s, Entry([Term() for _ in range(others)] + [term(3, s, 0, -2048, -2048)], 7)))

    # exact halves, shift 0 and 3, both parts
    for s, address, weight, shift in [(30, 2, 1024, 0), (31, 3, 1024, 0), (32, 4, 1024, 0), (33, 5, 1024, 0),
                                      (34, 8, 1024, 3), (35, 9, 1024, 3), (36, 10, 1024, 3), (37, 2, 1025, 0),
                                      (38, 4, 1023, 0), (39, 6, 1024, 0), (40, 7, 1024, 0)]:
        entries.append((s, Entry([term(1, s, address, weight, weight)] + [Term() for _ in range(others)], shift)))
    s = 41
    entries.append((s, Entry([term(1, s, 2, 512, 0), term(2, s, 2, 512, 0), Term(6), Term(5), Term(7)], 0)))
    s = 42
    entries.append((s, Entry([term(1, s, 3, 512, 0), term(2, s, 3, 512, 0), term(3, s, 2, -1024, 0), Term(),
                              term(0, s, 2, 1024, 0)], 0)))
    s = 43
    entries.append((s, Entry([Term(), Term(6), Term(5), Term(7), term(2, s, 4, 1024, 1024)], 0)))

    # a term disabled in the slot after the one that enabled it
    for k in every:
        s = 50 + 2 * k
        entries.append((s, Entry([term(u, s, 1, 2047, -2048) for u in every], 2)))
        disabled = [term(u, s + 1, 9, 300 + u, -77) for u in every]
        disabled[k] = Term([5, 6, 7, 5, 6][k], 0, 2047, 2047)
        entries.append((s + 1, Entry(disabled, 2)))

    # rejection, in slot 0 and by a duplicate in the last term alone, and disabled duplicates kept
    entries.append((0, Entry([term(2, 0, 5, 100, 100), term(3, 0, 6, 1, 1), term(2, 0, 7, 9, 9), Term(), Term()], 1)))
    entries.append((60, Entry([term(4, 60, 1, 100, 100), term(4, 60, 2, 100, 100), Term(), Term(), Term()], 1)))
    entries.append((61, Entry([Term(7), Term(7), Term(5), Term(5), Term(6)], 1)))
    entries.append((62, Entry([Term(6, 3), term(0, 62, 3, 700, -700), Term(6, 4), term(1, 62, 9, 5, 5),
                               Term(6, 5)], 1)))
    entries.append((63, Entry([term(u, 63, 1, 2047, -2048) for u in every], 2)))
    entries.append((64, Entry([Term(7) for _ in every], 0)))
    entries.append((65, Entry([term(u, 65, 2, 900, 900) for u in range(others)] + [term(1, 65, 3, 900, 900)], 0)))
    entries.append((66, Entry([term(u, 66, 2, 900, 900) for u in range(others)] + [term(4, 66, 3, 900, 900)], 0)))

    # idle slots give zero and count no rejection whatever their entry holds
    for s in (240, 247, 255):
        entries.append((s, Entry([term(u, s, 1, 2047, -2048) for u in every], 0)))
    for s in (241, 250):
        entries.append((s, Entry([term(u, s, 1, 2047, -2048) for u in range(others)] + [term(0, s, 2, 5, 5)], 0)))

    m = b.table(ring_cycle_of(base + FRAME + 10), entries)
    m = b.register(m, ADDR_CTRL, 1, "enable")
    c = b.applied_by + 2 * FRAME + 200
    m = b.read_at_core(c, ADDR_REJECTS, "rejects counted")
    m = b.read(m + 1, ADDR_CONFIG, "terms")
    m = b.read(m + 1, ADDR_CTRL, "enable read back")
    m = b.read(m + 1, ADDR_STATUS, "status active")
    m = b.register(m + 2, ADDR_REJECTS, 0, "rejects cleared")
    b.read_at_core(b.applied_by + FRAME + 200, ADDR_REJECTS, "rejects after clear")
    return b


def random_streams(b, base, phases):
    for u, phase in enumerate(phases):
        b.stream(u, base + phase)


def bypass():
    """Reads that meet the write of their address, and the ages around it."""
    b = Builder("bypass", 9 * 1024, 303)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)
    phases = [0, 10, 77, 128, 200]
    random_streams(b, base, phases)
    newest = [(phase - 2) % FRAME for phase in phases]
    rng = b.random
    entries = []
    for s in range(0, 240, 5):
        uplinks = rng.sample(range(5), b.terms)
        ages = [0, 1, -1, 2, rng.randrange(256)][:b.terms]
        pairs = [(u, (newest[u] + age) % FRAME) for u, age in zip(uplinks, ages)]
        rng.shuffle(pairs)
        entry = Entry([Term(u, d, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for u, d in pairs], 3)
        entries.append((s, entry))

    # multicast: three slots read address 50 of uplink 1
    for s in (3, 4, 9):
        entries.append((s, Entry([Term(1, (s - 50) % FRAME, 700 + s, -300)] + [Term() for _ in range(b.terms - 1)],
                                 1)))
    m = b.table(ring_cycle_of(base + FRAME + 10), entries)
    b.register(m, ADDR_CTRL, 1, "enable")
    return b


def enable():
    """Output enabled before the table is written, then off and on again at frame boundaries."""
    b = Builder("enable", 7 * 1024, 404)
    pulse = 100
    b.frames(pulse)
    base = slot0(pulse)
    random_streams(b, base, [30, 31, 150, 220, 251])
    rng = b.random
    m = b.register(ring_cycle_of(base + FRAME + 20), ADDR_CTRL, 1, "enable before the table")
    first = b.applied_by
    m = b.read_at_core(first + 100, ADDR_REJECTS, "no rejects with the initial table")
    m = b.read(m + 1, ADDR_STATUS, "active with the initial table")
    entries = [(s, random_entry(rng, b.terms)) for s in (0, 1, 2, 100, 101, 238, 239)]
    m = b.table(m + 2, entries)

    # off late in a frame, on late in a later frame
    m = b.register(ring_cycle_of(b.applied_by + FRAME + 180), ADDR_CTRL, 0, "disable")
    off = b.applied_by
    m = b.read_at_core(off + 120, ADDR_STATUS, "inactive")
    m = b.read(m + 1, ADDR_CTRL, "enable read back as 0")
    m = b.register(ring_cycle_of(off + 2 * FRAME + 185), ADDR_CTRL, 1, "enable again")
    on = b.applied_by
    m = b.read_at_core(on + 150, ADDR_STATUS, "active again")
    m = b.register(ring_cycle_of(on + FRAME + 10), ADDR_CTRL, 0, "disable for one frame")
    m = b.register(ring_cycle_of(b.applied_by + 10), ADDR_CTRL, 1, "enable after one frame")
    return b


def uplinks():
    """Valid gaps, early and missing frame starts, frame start without valid, up_frame slip."""
    b = Builder("uplink", 14 * 1024, 505)
    n = b.stim.core_cycles
    pulse = 60
    base = slot0(pulse)
    slip = pulse + 40 * FRAME + 100
    b.frames(pulse, stop=slip)
    b.frames(slip)
    rng = b.random

    # uplinks 0 and 3: valid gaps, a frame start every 256 valid samples
    def gapped(u, first, gap):
        count = None
        for c in range(n):
            if gap(c):
                b.stim.uplinks[u][c] = (rng.randrange(4096), rng.randrange(4096), 0, int(c % 5 == 0 or u == 3))
                continue
            if count is None and (c - base) % FRAME == first:
                count = 0
            sof = int(count is not None and count % FRAME == 0)
            if count is not None:
                count += 1
            b.stim.uplinks[u][c] = (rng.randrange(4096), rng.randrange(4096), 1, sof)

    gapped(0, 17, lambda c: c % 7 == 3 or c % 11 == 5 or c % 37 in (20, 21))
    gapped(3, 160, lambda c: c % 301 == 100)

    # uplinks 1, 2 and 4 run in phase; 1 starts a frame early, 2 misses one
    phases = [None, 40, 90, None, 210]
    for u in (1, 2, 4):
        b.stream(u, base + phases[u])
    early = base + 32 * FRAME + phases[1] + 100
    for c in range(early, n):
        x_i, x_q, valid, sof = b.stim.uplinks[1][c]
        b.stim.uplinks[1][c] = (x_i, x_q, valid, int((c - early) % FRAME == 0))
    missing = base + 33 * FRAME + phases[2]
    x_i, x_q, valid, sof = b.stim.uplinks[2][missing]
    b.stim.uplinks[2][missing] = (x_i, x_q, valid, 0)

    # every slot reads uplink 0 and the others in a random order
    entries = []
    for s in range(0, 240, 4):
        others = rng.sample(range(1, 5), b.terms - 1)
        entries.append((s, random_entry(rng, b.terms, sources=[0] + others)))
    m = b.table(ring_cycle_of(base + FRAME + 10), entries)
    m = b.register(m, ADDR_CTRL, 1, "enable")
    if b.applied_by > early - FRAME:
        raise TimingError("uplink: table not loaded before the early frame start")

    # frame errors seen, cleared, seen clear
    c = base + 34 * FRAME + 120
    m = b.read_at_core(c, ADDR_STATUS, "frame errors 1 and 2")
    m = b.register(m + 1, ADDR_STATUS, 0x30, "clear frame errors")
    m = b.read_at_core(b.applied_by + 120, ADDR_STATUS, "frame errors cleared")

    # slip
    after = slip + 2 + FRAME
    m = b.read_at_core(after + 100, ADDR_STATUS, "slip")
    m = b.register(m + 1, ADDR_STATUS, 0x04, "clear slip")
    m = b.read_at_core(b.applied_by + 100, ADDR_STATUS, "slip cleared")

    # valid gaps on uplinks 1, 2 and 4 as well, late in the run
    start = base + 45 * FRAME
    b.gaps(1, start, n - 2 * FRAME, lambda c: c % 41 == 7)
    b.gaps(2, start, n - 2 * FRAME, lambda c: c % 59 in (3, 4))
    b.gaps(4, start, n - 2 * FRAME, lambda c: c % 113 in range(10, 14))
    b.read_at_core(n - 250, ADDR_STATUS, "no frame errors after the gaps")
    return b


def foreign():
    """Packets for other slaves, packets already taken, reserved and broken packets."""
    b = Builder("ring", 6 * 1024, 606)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)
    random_streams(b, base, [7, 70, 140, 141, 190])
    rng = b.random
    entries = [(s, random_entry(rng, b.terms)) for s in range(0, 8)]
    m = b.table(ring_cycle_of(base + FRAME + 10), entries)
    m = b.register(m, ADDR_CTRL, 1, "enable")
    m = ring_cycle_of(b.applied_by + 20)

    def send(words, note, gap=2):
        nonlocal m
        b.add(Packet(m, words, note=note))
        m += len(words) + gap

    def table_words(slot, entry, **fields):
        data = entry_data_words(pack_entry(entry), b.terms)
        return [(1, 1, header(OPCODE_TABLE_WRITE, slot, **fields))] + [(1, 0, w) for w in data]

    # for other slaves
    for hop in range(1, 8):
        send(table_words(hop % 8, random_entry(rng, b.terms), hop=hop), f"table write, hop {hop}")
    send([(1, 1, header(OPCODE_REG_WRITE, ADDR_CTRL, hop=3)), (1, 0, 0), (1, 0, 0)], "disable, hop 3")
    send([(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, hop=1)), (1, 0, 0x1234), (1, 0, 0x5678)], "read, hop 1")
    send([(1, 1, header(OPCODE_RESERVED, 0x11, hop=2))], "reserved, hop 2")

    # already taken
    send(table_words(2, random_entry(rng, b.terms), taken=1), "taken table write")
    send(table_words(3, random_entry(rng, b.terms), taken=1, accepted=1), "taken and accepted table write")
    send([(1, 1, header(OPCODE_REG_WRITE, ADDR_CTRL, taken=1, accepted=1)), (1, 0, 0), (1, 0, 0)], "taken disable")
    send([(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, taken=1)), (1, 0, 0xDEAD), (1, 0, 0xBEEF)], "taken read")

    # reserved opcode here, stray words, a write with a gap, a write cut short
    send([(1, 1, header(OPCODE_RESERVED, 0x22))], "reserved", gap=0)
    send([(1, 0, 0xCAFE), (1, 0, 0x0F0F)], "stray words")
    words = table_words(4, random_entry(rng, b.terms))
    send(words[:4] + [(0, 0, 0)] + words[4:], "table write with a gap")
    words = table_words(5, random_entry(rng, b.terms))
    send(words[:5], "table write cut short", gap=0)
    send([(1, 1, header(OPCODE_REG_READ, 0x40)), (1, 0, 0x1111), (1, 0, 0x2222)], "read of an unlisted address")
    m = b.read(m + 1, 0xFF, "read of address 255")
    m = b.read(m + 1, ADDR_CONFIG, "terms")

    # accepted writes that change nothing
    m = b.register(m + 1, 0x41, 0xFFFFFFFF, "write to an unlisted address")
    m = b.register(m + 1, ADDR_CONFIG, 0, "write to CONFIG")
    m = b.register(m + 1, ADDR_STATUS, 0x1, "write to STATUS.active")
    m = b.read_at_core(b.applied_by + 60, ADDR_CONFIG, "terms after the write")
    m = b.read(m + 1, ADDR_STATUS, "status after the writes")
    m = b.read(m + 1, ADDR_CTRL, "enable after the writes")
    return b


def fifo():
    """FIFO filled in traffic, a refusal and the master's in-order resend."""
    b = Builder("fifo", 8 * 1024, 707)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)
    random_streams(b, base, [12, 12, 99, 180, 201])
    rng = b.random
    old = [(s, random_entry(rng, b.terms)) for s in (10, 11, 12, 17, 30, 31)]
    m = b.table(ring_cycle_of(base + FRAME + 10), old)

    # the burst ends just before an idle region, so the fifth write finds four queued; after six
    # writes it starts at FIFO entry 2, and the second value of table 10 waits in entry 0 while
    # the clear of REJECTS is pushed behind it
    timeline = Timeline(b.stim)
    region = next(r for r in timeline.regions if r[0] > b.applied_by + FRAME)
    edge = ring_cycle_of(region[0])
    burst = [
        table_write_packet(0, 10, random_entry(rng, b.terms), b.terms, note="table 10, first value"),
        register_write_packet(0, 0x41, 0x1, note="write to an unlisted address"),
        table_write_packet(0, 10, random_entry(rng, b.terms), b.terms, note="table 10, second value"),
        register_write_packet(0, ADDR_REJECTS, 0, note="rejects cleared"),
        table_write_packet(0, 17, random_entry(rng, b.terms), b.terms, note="table 17, refused", retry_wait=45),
    ]
    m = edge - 6 - sum(len(packet.words) + 1 for packet in burst[:4])
    for packet in burst:
        packet.not_before = m
        m += len(packet.words) + 1
    burst.append(register_write_packet(m + 1, ADDR_CTRL, 1, note="enable, refused until the resend"))
    burst.append(table_write_packet(m + 5, 30, random_entry(rng, b.terms), b.terms, note="table 30, refused"))
    valid, sop, data = burst[4].words[0]
    burst[4].words[0] = (valid, sop, data | 0x200)
    for packet in burst:
        b.add(packet)

    # reads once the resend has landed
    m = b.read_at_core(region[0] + 3 * FRAME + 100, ADDR_CTRL, "enable after the resend")
    m = b.read(m + 1, ADDR_STATUS, "active after the resend")
    return b


def core_reset():
    """Core reset alone in traffic: stale status, refused packets, realignment."""
    b = Builder("core_reset", 11 * 1024 + FRAME, 808)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)
    phases = [5, 60, 120, 180, 230]
    random_streams(b, base, phases)
    rng = b.random
    release = 46 + 8 * FRAME
    down = release - 102
    b.core_reset(down, down + 100)
    done = release + FRAME

    # uplink 3 starts one frame early before the reset
    early = base + 3 * FRAME + phases[3] + 50
    for c in range(early, down):
        x_i, x_q, valid, sof = b.stim.uplinks[3][c]
        b.stim.uplinks[3][c] = (x_i, x_q, valid, int((c - early) % FRAME == 0))

    # after each later reset every uplink sends one frame from the edge of initialization and
    # then pauses, so that the table can read its bank while nothing rewrites it
    def edge_frame(u, start, first, length, stop):
        lane = b.stim.uplinks[u]
        for c in range(start, stop):
            x_i, x_q, _, _ = lane[c]
            lane[c] = (x_i, x_q, int(c < first + length), int(c == first))

    def resume(u, start, stop):
        lane = b.stim.uplinks[u]
        for c in range(start, stop):
            x_i, x_q, _, _ = lane[c]
            lane[c] = (x_i, x_q, 1, int((c - start) % FRAME == 0))

    def bank_read(s, addresses, shift=3):
        terms = [Term(u, (s - a) % FRAME, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
                 for u, a in enumerate(addresses)]
        return s, Entry(terms[:b.terms], shift)

    entries = [(s, random_entry(rng, b.terms)) for s in (0, 1, 2, 7, 100)]
    entries.append((50, Entry([Term(1, 3, 5, 5), Term(1, 4, 5, 5)] + [Term() for _ in range(b.terms - 2)], 0)))

    # slot 148 is on dn_* as core_rst_n falls, and slot 150 is the last sample before their clear
    for s in (148, 149, 150):
        entries.append((s, Entry([Term(u, 40 * u, 1500 - 400 * u - 300 * (s - 148), 600 + 100 * u)
                                  for u in range(b.terms)], 2)))
    b.core_fall_on_sample(down)
    m = b.table(ring_cycle_of(base + FRAME + 10), entries)
    m = b.register(m, ADDR_CTRL, 1, "enable")
    m = b.read_at_core(b.applied_by + 150, ADDR_STATUS, "status before the reset")
    m = b.read(m + 1, ADDR_REJECTS, "rejects before the reset")

    # a write that waits in the FIFO when the reset comes
    m = b.table(ring_cycle_of(down - 150), [(7, random_entry(rng, b.terms))])
    if b.applied_by - 16 <= down:
        raise TimingError("core_reset: the waiting write lands before the reset")

    # packets during reset and initialization, the first at the first ring edge after the fall and
    # one in the first ring cycle after the release
    rise = ring_cycle_of(down + 100) + 1
    b.after_core_fall(down, register_read_packet(0, ADDR_STATUS, 0x0F0F_F0F0,
                                                 note="read at the first ring edge after the fall"))
    b.add(Packet(rise, [(1, 1, header(OPCODE_REG_WRITE, ADDR_CTRL)), (1, 0, 0), (1, 0, 1)],
                 note="enable in the first ring cycle after the release"))
    m = b.read(rise + 4, ADDR_STATUS, "read during initialization")
    m = b.read(m + 20, ADDR_REJECTS, "read during initialization")

    # ready comes within a window: reads and resent writes may be served or refused
    open_from = ring_cycle_of(done) - 3
    m = b.read(open_from, ADDR_STATUS, "read as ready comes")
    enable_words = [(1, 1, header(OPCODE_REG_WRITE, ADDR_CTRL, resend=1)), (1, 0, 0), (1, 0, 1)]
    b.add(Packet(m, list(enable_words), note="enable as ready comes"))
    m = b.read(m + 3, ADDR_STATUS, "read as ready comes")
    b.add(Packet(m, list(enable_words), note="enable as ready comes"))
    m = b.read(m + 3, ADDR_STATUS, "read as ready comes")
    m = b.read(m, ADDR_REJECTS, "read as ready comes")
    m = b.read(m, ADDR_STATUS, "read as ready comes")
    after = ring_cycle_of(done) + int(READY_WINDOW / 40) + 1
    b.add(Packet(max(m, after), list(enable_words), tracked=True, note="enable once ready"))
    m = max(m, after) + 4
    entry = Entry([Term(2, 0, 1500, -700), Term(0, 9, 400, 300), Term(1, 200, -900, 20), Term(4, 60, 33, 2047),
                   Term(3, 131, -2048, -1)], 2)

    # frame starts in cycle R + 255 on uplinks 0, 1 and 3 (kept) and in R + 254 on 2 and 4
    # (dropped, so their banks keep the zeros of initialization)
    reads = [bank_read(30, [0] * 5), bank_read(31, [255] * 5), bank_read(32, [rng.randrange(256) for _ in range(5)])]
    m = b.table(m, [(20, entry)] + reads)
    m = b.read_at_core(b.applied_by + 110, ADDR_STATUS, "status after the reset")
    m = b.read(m + 1, ADDR_REJECTS, "rejects after the reset")
    late = b.applied_by + 2 * FRAME
    second = late + 4 * FRAME + 77
    for u in range(5):
        edge_frame(u, down, done - 1 if u in (0, 1, 3) else done - 2, FRAME, late + 20 * u)
        resume(u, late + 20 * u, second)
    m = b.read_at_core(late + FRAME + 150, ADDR_STATUS, "no frame error from the realigning starts")

    # second reset: writes refused in reset keep the slave refusing once it is ready
    down = second
    b.core_reset(down, down + 20)
    done = down + 22 + FRAME
    b.after_core_fall(down, Packet(0, [(1, 1, header(OPCODE_REG_WRITE, ADDR_CTRL)), (1, 0, 0), (1, 0, 1)],
                                   note="enable at the first ring edge after the fall"))

    # frame starts in cycle R + 254 on uplinks 0, 1 and 3 (dropped, the uplink never aligns) and in
    # R + 255 on 2 and 4 (kept), the last two followed by part of a frame only
    for u, first, length in ((0, done - 2, FRAME), (1, done - 2, FRAME), (2, done - 1, 200), (3, done - 2, FRAME),
                             (4, done - 1, 220)):
        edge_frame(u, down, first, length, b.stim.core_cycles)
    edge = [(21, Entry([Term(3, 21, 1024, -512)] + [Term() for _ in range(b.terms - 1)], 0)),
            (22, Entry([Term(3, (22 - 145) % FRAME, -700, 900)] + [Term() for _ in range(b.terms - 1)], 0)),
            (23, Entry([Term(), Term(4, 23, 1024, -512)] + [Term() for _ in range(b.terms - 2)], 0)),
            (24, Entry([Term(), Term(4, 25, -700, 900)] + [Term() for _ in range(b.terms - 2)], 0))]
    rise = ring_cycle_of(down + 20) + 1
    b.add(Packet(rise, [(1, 1, header(OPCODE_TABLE_WRITE, 20))] + [(1, 0, 0xFFFF)] * entry_words(b.terms),
                 note="table write in the first ring cycle after the release"))
    m = b.read(ring_cycle_of(done) - 2, ADDR_STATUS, "read as ready comes")
    m = b.read(m, ADDR_STATUS, "read as ready comes")
    m = b.read(m, ADDR_CONFIG, "read as ready comes")
    m = b.read(m, ADDR_STATUS, "read as ready comes")
    after = ring_cycle_of(done) + int(READY_WINDOW / 40) + 1
    b.add(Packet(after, [(1, 1, header(OPCODE_REG_WRITE, ADDR_CTRL)), (1, 0, 0), (1, 0, 1)], tracked=True,
                 retry_wait=2, note="enable without resend, refused"))
    edge += [bank_read(25, [0] * 5), bank_read(26, [1] * 5), bank_read(27, [rng.randrange(2, 200) for _ in range(5)]),
             bank_read(28, [rng.randrange(220, 256) for _ in range(5)])]
    m = b.table(after + 30, [(20, entry)] + edge)
    m = b.read_at_core(b.applied_by + 110, ADDR_STATUS, "status after the second reset")

    # third reset, in test mode, while dn_* carry slot 0 with both parts set: dn_* are zero from the fall
    # itself, before the next core edge, and the case goes on once test_mode is back at 0
    start = Entry([Term(2, (0 - 5) % FRAME, 1900, -1700), Term(4, (0 - 10) % FRAME, -1500, 1800)]
                  + [Term() for _ in range(b.terms - 2)], 0)
    m = b.table(m + 1, [(0, start)])
    timeline = Timeline(b.stim)
    slot = next(c for c in range(b.applied_by + FRAME, b.stim.core_cycles) if timeline.slot[c] == 0)
    down = slot + LATENCY
    b.scan(down - 8, down + 6)
    b.core_reset(down, down + 30)
    b.core_fall_on_sample(down, start=True)
    done = down + 32 + FRAME
    after = ring_cycle_of(done) + int(READY_WINDOW / RING_PERIOD) + 1
    m = b.register(after, ADDR_CTRL, 1, "enable after the reset in test mode")
    b.read_at_core(b.applied_by + 110, ADDR_STATUS, "status after the reset in test mode")
    return b


def ring_reset():
    """Ring reset alone in traffic with accepted writes waiting and one being received."""
    b = Builder("ring_reset", 14 * 1024, 909)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)
    random_streams(b, base, [100, 3, 33, 66, 99])
    rng = b.random
    entries = [(s, random_entry(rng, b.terms)) for s in range(3, 9)]
    m = b.table(ring_cycle_of(base + FRAME + 10), entries)
    m = b.register(m, ADDR_CTRL, 1, "enable")

    # two writes wait for the idle region and a third is cut by the ring reset
    waiting = [(s, random_entry(rng, b.terms)) for s in (3, 4, 5)]
    m = b.table(ring_cycle_of(b.applied_by + FRAME + 5), waiting[:2])
    slot, entry = waiting[2]
    third = b.add(table_write_packet(m, slot, entry, b.terms, note=f"table {slot}, cut by the ring reset"))
    fall = third.not_before + 5
    release = fall + 22
    b.ring_reset(fall, release)
    b.ring_fall_on_word(fall)
    b.read(fall + 6, ADDR_STATUS, "read during ring reset")
    first = release + 2
    b.add(Packet(first - 3, [(1, 1, header(OPCODE_REG_WRITE, ADDR_CTRL)), (1, 0, 0), (1, 0, 0)],
                 note="disable in the last three ring cycles before the release"))
    m = b.read(first, ADDR_STATUS, "read in the first ring cycle after the release")
    m = b.read(m, ADDR_STATUS, "read as ready returns")
    m = b.read(first + int(READY_WINDOW / 40) + 2, ADDR_STATUS, "lost after the ring reset")
    m = b.register(m + 1, ADDR_STATUS, 0x2, "clear lost")
    m = b.read_at_core(b.applied_by + 100, ADDR_STATUS, "lost cleared")
    m = b.table(m + 1, waiting)

    # ring resets that meet the application of two queued writes to an unlisted address, at
    # fall times stepping through the idle region, with an old value of table 3 in FIFO entry 0;
    # in the first the header of a packet for the next slave is the last word forwarded
    m += 40
    for step in range(12):
        m = b.table(m, [(3, random_entry(rng, b.terms)), (3, random_entry(rng, b.terms))])
        unlisted = [register_write_packet(0, 0x41 + k, step, note="write to an unlisted address") for k in range(2)]
        m = b.place_writes(unlisted, ring_cycle_of(b.applied_by + 20))
        start = b.applied_by - 16
        fall = ring_cycle_of(start) - 2
        while ring_edge(fall) + 20 < core_edge(start) - 35 + 5 * step:
            fall += 1
        b.ring_reset(fall, fall + 3)
        if step == 0:
            foreign = b.add(Packet(fall, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, hop=1)), (1, 0, 0x1234),
                                          (1, 0, 0x5678)], note="read for the next slave, cut by the ring reset"))
            b.exact(foreign)
            b.ring_fall_on_word(fall, sop=1)
        else:
            # a read registered at the ring edge after the fall is left unanswered, and one registered at
            # the edge before it is served
            if step % 2:
                own = register_read_packet(fall, ADDR_STATUS, 0x3C3C_C3C3, note="read at the first ring edge after "
                                           "ring_rst_n falls")
            else:
                own = register_read_packet(fall - 1, ADDR_STATUS, 0x3C3C_C3C3, note="read at the last ring edge "
                                           "before ring_rst_n falls")
            b.exact(b.add(own))

            # the first header registered more than 16 ring cycles after the pin rises is served
            rise = ring_edge(fall + 3) + RING_PERIOD / 2
            bound = fall + 3
            while ring_edge(bound + 1) <= rise + READY_WINDOW:
                bound += 1
            b.exact(b.add(register_read_packet(bound, ADDR_STATUS, note="read as the ready bound ends")))
        m = fall + 5 + int(READY_WINDOW / 40) + 2
    m = b.read(m, ADDR_STATUS, "lost after the last ring reset")

    # ring reset in test mode with the header of a packet for the next slave on ring_out_* as ring_rst_n
    # falls: ring_out_* are low from the fall itself, and the ring side's reset sets lost again
    m = b.register(m + 1, ADDR_STATUS, 0x2, "clear lost")
    m = b.read_at_core(b.applied_by + 120, ADDR_STATUS, "lost cleared")
    fall = m + 10
    b.exact(b.add(Packet(fall - 1, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, hop=1)), (1, 0, 0x4321),
                                    (1, 0, 0x8765)], note="read for the next slave as ring_rst_n falls in test mode")))
    b.ring_reset(fall, fall + 8)
    b.ring_fall_on_word(fall, sop=1)
    pin_fall = ring_edge(fall) + RING_PERIOD / 2
    b.scan(int(pin_fall / CORE_PERIOD) - 6, int((pin_fall + 4 * RING_PERIOD) / CORE_PERIOD))
    b.read(fall + 10 + int(READY_WINDOW / RING_PERIOD) + 2, ADDR_STATUS, "lost after the ring reset in test mode")
    return b


def alignment():
    """Two core reset release phases, the same inputs and up_frame: the same output once aligned."""
    b = Builder("align", 9 * 1024, 111)
    pulse = 40
    b.frames(pulse)
    base = slot0(pulse)
    for u in range(5):
        samples = [(b.random.randrange(4096), b.random.randrange(4096)) for _ in range(FRAME)]
        b.stream(u, base + 30 + 10 * u, value=lambda u, c, s=samples, p=30 + 10 * u: s[(c - base - p) % FRAME])
    # core_rst_n falls in the cycle in which slot 0 is on the dn_* pins
    down = base + 17 * FRAME + 10
    b.core_reset(down, down + 50)
    rng = b.random

    # The first ring edge comes before the core's own clear reaches the ring side, so only the refusal
    # flag refuses a header at the second edge. No header is registered at the first, whose decision is open.
    fall = (down + 1) * CORE_PERIOD
    cycle = next(m for m in range(b.stim.ring_cycles) if ring_edge(m) > fall)
    if ring_edge(cycle) - fall > 11.0:
        raise TimingError("align: the first ring edge after the fall is not ahead of the core's clear")
    b.exact(b.add(register_read_packet(cycle, ADDR_STATUS, 0x5A5A_A5A5,
                                       note="read at the second ring edge after the fall")))
    entries = [(s, random_entry(rng, b.terms)) for s in (0, 5, 6, 120, 200, 239)]
    windows = []
    for start in (ring_cycle_of(base + FRAME + 10), ring_cycle_of(down + 52 + 2 * FRAME)):
        m = b.table(start, entries)
        m = b.register(m, ADDR_CTRL, 1, "enable")
        windows.append(b.applied_by + 2 * FRAME)
    b.stim.compare = (windows[0], windows[1], 2 * FRAME)
    if (windows[1] - windows[0]) % FRAME or windows[0] + 2 * FRAME > down:
        raise TimingError("align: windows not one frame phase apart")
    return b


def rejects():
    """Every traffic slot rejected until REJECTS saturates, with no up_frame pulse at all."""
    b = Builder("rejects", 101 * 1024, 1212)
    rng = b.random
    entries = []
    for s in range(240):
        sources = [rng.randrange(8) for _ in range(b.terms)]
        first, second = sorted(rng.sample(range(b.terms), 2))
        sources[first] = sources[second] = rng.randrange(5)
        entries.append((s, random_entry(rng, b.terms, sources=sources)))
    rng.shuffle(entries)
    m = b.table(ring_cycle_of(22 + FRAME), entries)

    # the output runs for a set number of frames between reads, 240 rejections each
    def run_frames(start, count, note):
        start = b.register(start, ADDR_CTRL, 1, "enable")
        on = b.applied_by
        start = b.register(ring_cycle_of(on + (count - 1) * FRAME + 20), ADDR_CTRL, 0, "disable")
        if b.applied_by != on + count * FRAME:
            raise TimingError(f"rejects: {count} active frames expected before '{note}'")
        return b.read_at_core(b.applied_by + 120, ADDR_REJECTS, note)

    m = run_frames(m + 1, 8, "rejects 1920, bit 11 clear")
    m = run_frames(m + 1, 1, "rejects 2160, bit 11 set")
    m = run_frames(m + 1, 264, "rejects 65520")
    m = run_frames(m + 1, 1, "rejects saturated")
    m = b.register(m + 1, ADDR_REJECTS, 0, "rejects cleared")
    m = b.read_at_core(b.applied_by + 120, ADDR_REJECTS, "rejects after the clear")
    run_frames(m + 1, 1, "rejects counted again")
    return b


def terms(count):
    def build():
        b = Builder(f"terms{count}", 3 * 1024, 1000 + count, terms=count)
        pulse = 40
        b.frames(pulse)
        base = slot0(pulse)
        random_streams(b, base, [1, 50, 100, 150, 200])
        rng = b.random
        entries = [(s, random_entry(rng, count, sources=rng.sample(range(5), count))) for s in (0, 1, 2, 3, 150, 239)]
        entries.append((4, Entry([Term(1, 3, 5, 5), Term(1, 4, 5, 5)] + [Term() for _ in range(count - 2)], 0)))
        m = b.table(ring_cycle_of(base + FRAME + 10), entries)
        m = b.register(m, ADDR_CTRL, 1, "enable")
        b.read_at_core(b.applied_by + 2 * FRAME + 100, ADDR_CONFIG, "terms")
        return b
    return build


BUILDERS = {
    "workload": workload,
    "arith": arithmetic,
    "bypass": bypass,
    "enable": enable,
    "uplink": uplinks,
    "ring": foreign,
    "fifo": fifo,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "align": alignment,
    "rejects": rejects,
    "peak": peak,
    "terms3": terms(3),
    "terms4": terms(4),
    "terms5": terms(5),
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    names = args.runs or list(BUILDERS)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        builder = BUILDERS[name]()
        stim = builder.finish()
        result = simulate(stim)
        builder.verify(result)
        for file_name, text in case_files(result, GENERATOR).items():
            with open(os.path.join(args.out, file_name), "w") as handle:
                handle.write(text)
        valid = sum(1 for o in result.outputs if o[1])
        print(f"{name}: {stim.core_cycles} core cycles, {stim.ring_cycles} ring cycles, "
              f"{len(stim.packets)} packets, {valid} valid samples")
        for line in result.ring.log:
            print(f"  {line}")


if __name__ == "__main__":
    main()
