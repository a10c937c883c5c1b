# ==============================================================================
# combiner_model.py : reference model of the combiner ports
# ==============================================================================

from dataclasses import dataclass, field
import math

# ------------------------------------------------------------------------------
# Bench timing
# ------------------------------------------------------------------------------
# The bench drives both clocks at fixed phases, so every ring edge has a known
# core time. Times are in ns.

CORE_PERIOD = 7.52
RING_PERIOD = 40.0
RING_PHASE = 13.0

FRAME = 256
TRAFFIC_SLOTS = 240
LATENCY = 10
OPCODE_REG_WRITE = 0
OPCODE_REG_READ = 1
OPCODE_TABLE_WRITE = 2
OPCODE_RESERVED = 3

# Windows that the interface leaves open, widened by a margin. A header is
# decided at the ring edge that registers it.
READY_WINDOW = 16 * RING_PERIOD
RESET_WIDTH = 3 * RING_PERIOD
STATUS_AGE = 13 * RING_PERIOD
ROOM_DELAY = 4 * RING_PERIOD
MARGIN = 2 * CORE_PERIOD
RESET_MARGIN = 5.0

# A header registered less than this long after the fall of either reset pin
# may still be decided as before the fall.
ACCEPT_BOUND = 7.52

# Reset edges, in cycles of the pin's own clock after the cycle in which the
# bench drives the pin low. The pin is first registered low at the next edge,
# f. The domain is in reset from cycle f + 1, dn_* are zero from cycle f + 2
# and ring_out_* from cycle f + 1. With test_mode at 1 the domain and its
# outputs are cleared at the fall itself.
CORE_CLEAR = 2
OUTPUT_CLEAR = 3
RING_CLEAR = 2

# The reset that one side has taken reaches the other side through two
# stages of its clock. The model allows three core cycles from the ring
# side's clear for the core to see it.
CROSSING = 3 * CORE_PERIOD

ADDR_CTRL = 0x00
ADDR_STATUS = 0x01
ADDR_REJECTS = 0x02
ADDR_CONFIG = 0x03


def core_edge(k):
    return CORE_PERIOD / 2 + k * CORE_PERIOD


def ring_edge(m):
    return RING_PHASE + m * RING_PERIOD


def ring_cycle_at(t):
    return math.floor((t - RING_PHASE) / RING_PERIOD)


class TimingError(Exception):
    """A stimulus whose outcome the interface leaves open."""


def core_pin_at(pins, t):
    """Value of a pin that the bench drives at core falling edges, at time t."""
    cycle = math.floor(t / CORE_PERIOD) - 1
    return pins[min(max(cycle, 0), len(pins) - 1)]


def ring_pin_at(pins, t):
    """Value of a pin that the bench drives at ring falling edges, at time t."""
    cycle = math.floor((t - RING_PHASE - RING_PERIOD / 2) / RING_PERIOD)
    return pins[min(max(cycle, 0), len(pins) - 1)]


def check_test_mode(stim):
    """test_mode rises with both reset pins high and settled, and falls while every pin that fell in test mode
    is still low and has passed its synchronizer; no pin rises in test mode."""
    n = stim.core_cycles
    spans = []
    start = None
    for c in range(n + 1):
        value = stim.test_mode[c] if c < n else 0
        if value and start is None:
            start = c
        elif not value and start is not None:
            spans.append((start, c))
            start = None
    for first, stop in spans:
        on = (first + 1) * CORE_PERIOD
        off = (stop + 1) * CORE_PERIOD
        if first < 4 or min(stim.core_reset[first - 4:first + 1]) == 0:
            raise TimingError(f"test_mode rises in cycle {first} with core_rst_n low or just released")
        if min(ring_pin_at(stim.ring_reset, on - k * RING_PERIOD) for k in range(4)) == 0:
            raise TimingError(f"test_mode rises in cycle {first} with ring_rst_n low or just released")
        core = stim.core_reset[first:stop + 1]
        if 0 in core:
            fall = first + core.index(0)
            if fall == first or 1 in core[fall - first:]:
                raise TimingError(f"core_rst_n falls with test_mode or rises in test mode, cycle {fall}")
            if stop < fall + 3:
                raise TimingError(f"test_mode falls in cycle {stop}, before the core synchronizer holds the fall")
        m_on = math.ceil((on - RING_PHASE - RING_PERIOD / 2) / RING_PERIOD)
        m_off = math.floor((off - RING_PHASE - RING_PERIOD / 2) / RING_PERIOD)
        ring = [stim.ring_reset[m] for m in range(max(m_on, 0), min(m_off + 1, len(stim.ring_reset)))]
        if 0 in ring:
            low = ring.index(0)
            if max(ring[low:]) == 1:
                raise TimingError(f"ring_rst_n rises in test mode from cycle {first}")
            fall_time = ring_edge(m_on + low) + RING_PERIOD / 2
            if fall_time - on < CORE_PERIOD or off - fall_time < 3 * RING_PERIOD:
                raise TimingError(f"ring_rst_n falls within a ring cycle of test_mode changing, cycle {first}")


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=12):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_shift(total, shift):
    """Divide by 2**(11 + shift), round half to even."""
    places = 11 + shift
    quotient = total >> places
    remainder = total - (quotient << places)
    half = 1 << (places - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def complex_product(x_i, x_q, w_i, w_q):
    return x_i * w_i - x_q * w_q, x_i * w_q + x_q * w_i


def slot_output(samples, weights, shift):
    """samples and weights are lists of (i, q) of the enabled terms."""
    sum_i = 0
    sum_q = 0
    for (x_i, x_q), (w_i, w_q) in zip(samples, weights):
        p_i, p_q = complex_product(x_i, x_q, w_i, w_q)
        sum_i += p_i
        sum_q += p_q
    return saturate(round_shift(sum_i, shift)), saturate(round_shift(sum_q, shift))


# ------------------------------------------------------------------------------
# Schedule entry
# ------------------------------------------------------------------------------

@dataclass
class Term:
    source: int = 7
    offset: int = 0
    weight_i: int = 0
    weight_q: int = 0

    @property
    def enabled(self):
        return self.source <= 4


@dataclass
class Entry:
    terms: list
    shift: int = 0


def entry_bits(terms):
    return 35 * terms + 3


def entry_words(terms):
    return (entry_bits(terms) + 15) // 16


def disabled_entry(terms):
    return Entry([Term() for _ in range(terms)], 0)


def pack_entry(entry):
    count = len(entry.terms)
    base = 11 * count + 3
    value = entry.shift & 7
    for k, term in enumerate(entry.terms):
        value |= (term.offset & 0xFF) << (3 + 11 * k)
        value |= (term.source & 7) << (3 + 11 * k + 8)
        value |= (term.weight_i & 0xFFF) << (base + 24 * k)
        value |= (term.weight_q & 0xFFF) << (base + 24 * k + 12)
    return value


def unpack_entry(value, count):
    base = 11 * count + 3
    terms = []
    for k in range(count):
        terms.append(Term(
            source=(value >> (3 + 11 * k + 8)) & 7,
            offset=(value >> (3 + 11 * k)) & 0xFF,
            weight_i=to_signed(value >> (base + 24 * k), 12),
            weight_q=to_signed(value >> (base + 24 * k + 12), 12)))
    return Entry(terms, value & 7)


def macro_fields(value, count):
    """Entry split over the three schedule macros: (macro 0, macro 1, macro 2)."""
    base = 11 * count + 3
    half = 12 * count
    control = value & ((1 << base) - 1)
    weights = value >> base
    return control, weights & ((1 << half) - 1), weights >> half


def entry_data_words(value, count):
    words = entry_words(count)
    return [(value >> (16 * (words - 1 - n))) & 0xFFFF for n in range(words)]


# ------------------------------------------------------------------------------
# Ring packets
# ------------------------------------------------------------------------------

def header(op, addr, hop=0, taken=0, accepted=0, resend=0):
    return ((hop & 7) << 13) | ((op & 3) << 11) | (taken << 10) | (accepted << 9) | (resend << 8) | (addr & 0xFF)


def header_fields(word):
    return {"hop": word >> 13, "op": (word >> 11) & 3, "taken": (word >> 10) & 1,
            "accepted": (word >> 9) & 1, "resend": (word >> 8) & 1, "addr": word & 0xFF}


def data_words_of(op, terms):
    if op in (OPCODE_REG_WRITE, OPCODE_REG_READ):
        return 2
    if op == OPCODE_TABLE_WRITE:
        return entry_words(terms)
    return 0


@dataclass
class Packet:
    """One record of the bench's ring master."""
    not_before: int
    words: list                  # (valid, sop, data) per ring cycle
    tracked: bool = False        # resent by the master when refused here
    retry_wait: int = 0
    note: str = ""


def table_write_packet(not_before, slot, entry, terms, **options):
    data = entry_data_words(pack_entry(entry), terms)
    words = [(1, 1, header(OPCODE_TABLE_WRITE, slot))] + [(1, 0, word) for word in data]
    return Packet(not_before, words, tracked=True, **options)


def register_write_packet(not_before, addr, value, **options):
    words = [(1, 1, header(OPCODE_REG_WRITE, addr)), (1, 0, value >> 16 & 0xFFFF), (1, 0, value & 0xFFFF)]
    return Packet(not_before, words, tracked=True, **options)


def register_read_packet(not_before, addr, fill=0, **options):
    words = [(1, 1, header(OPCODE_REG_READ, addr)), (1, 0, fill >> 16 & 0xFFFF), (1, 0, fill & 0xFFFF)]
    return Packet(not_before, words, **options)


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

@dataclass
class Stimulus:
    name: str
    core_cycles: int
    terms: int = 5
    ring_return_delay: int = 20
    figures: bool = False
    compare: tuple = (0, 0, 0)           # window start A, start B, length
    sustained: tuple = (0, 0)            # cycles of the full workload, for power
    core_reset: list = None              # per core cycle, pin value
    frame: list = None
    uplinks: list = None                 # [u][cycle] = (i, q, valid, sof)
    ring_reset: list = None              # per ring cycle
    test_mode: list = None               # per core cycle
    packets: list = field(default_factory=list)

    def __post_init__(self):
        n = self.core_cycles
        self.ring_cycles = ring_cycle_at(core_edge(n)) - 1
        if self.core_reset is None:
            self.core_reset = [1] * n
        if self.frame is None:
            self.frame = [0] * n
        if self.uplinks is None:
            self.uplinks = [[(0, 0, 0, 0)] * n for _ in range(5)]
        if self.ring_reset is None:
            self.ring_reset = [1] * self.ring_cycles
        if self.test_mode is None:
            self.test_mode = [0] * n


# ------------------------------------------------------------------------------
# Core timeline
# ------------------------------------------------------------------------------

@dataclass
class Epoch:
    """Core operation from one reset release to the next reset."""
    release: int       # R, first cycle out of reset
    end: int           # cycle in which core_rst_n falls again, or the run length
    fall_time: float   # time at which the reset before this epoch was asserted


class Timeline:
    """Reset epochs, slot counter and idle regions; these depend on core pins alone."""

    def __init__(self, stim):
        n = stim.core_cycles
        pins = stim.core_reset
        self.epochs = []
        fall_time = 0.0
        cycle = 0
        while cycle < n:
            while cycle < n and pins[cycle] == 0:
                cycle += 1
            if cycle >= n:
                break
            if (cycle + 1) * CORE_PERIOD - fall_time < RESET_WIDTH:
                raise TimingError(f"core reset released in cycle {cycle} is shorter than the minimum width")
            release = cycle + 2
            while cycle < n and pins[cycle] == 1:
                cycle += 1
            self.epochs.append(Epoch(release, min(cycle, n), fall_time))
            fall_time = (cycle + 1) * CORE_PERIOD
        self.length = n
        self.resets = [epoch.end for epoch in self.epochs if epoch.end < n]
        self.scan = {k for k in self.resets if stim.test_mode[k]}

        self.slot = [None] * n
        self.slip_cycles = []
        for epoch in self.epochs:
            aligned = False
            count = 0
            for c in range(epoch.release, epoch.end):
                count = 0 if c == epoch.release else (count + 1) % FRAME
                pulse = c - 2
                if pulse >= 0 and stim.frame[pulse]:
                    if pulse < epoch.release:
                        if pulse >= epoch.release - 2:
                            raise TimingError(f"up_frame in cycle {pulse} meets the core reset release")
                    else:
                        if aligned and count != 0:
                            self.slip_cycles.append(pulse)
                        aligned = True
                        count = 0
                self.slot[c] = count

        self.regions = []
        for epoch in self.epochs:
            start = None
            for c in range(epoch.release + FRAME, epoch.end + 1):
                idle = c < epoch.end and self.slot[c] >= TRAFFIC_SLOTS
                if idle and start is None:
                    start = c
                elif not idle and start is not None:
                    self.regions.append((start, c - 1, epoch))
                    start = None

    def epoch_of(self, cycle):
        for epoch in self.epochs:
            if epoch.release <= cycle < epoch.end:
                return epoch
        return None

    def fall_times(self):
        return [(k + 1) * CORE_PERIOD for k in self.resets]

    def clear_time(self, k):
        """Time at which the core registers are cleared for the fall in cycle k: just after core edge f + 1, or
        at the fall itself in test mode."""
        return (k + 1) * CORE_PERIOD if k in self.scan else core_edge(k + CORE_CLEAR)

    def clear_times(self):
        return [self.clear_time(k) for k in self.resets]

    def output_clear(self, k):
        """First cycle in which dn_* are zero for the fall in cycle k."""
        return k + 1 if k in self.scan else k + OUTPUT_CLEAR

    def lost_spans(self):
        """Spans of time in which a ring side that enters reset sets STATUS.lost, one per epoch: from core edge
        R + 1 to the core's clear."""
        spans = []
        for epoch in self.epochs:
            stop = self.clear_time(epoch.end) if epoch.end < self.length else float("inf")
            spans.append((core_edge(epoch.release + 1), stop))
        return spans

    def initialized(self, epoch):
        return core_edge(epoch.release + FRAME)

    def ready(self, t, ring_resets=()):
        """'yes', 'no', 'maybe' (rising) or 'clearing' (at a fall of either reset pin) for the ready state at
        time t. ring_resets holds (fall, rise, release) times of each ring reset."""
        falls = self.fall_times() + [fall for fall, _, _ in ring_resets if fall > 0]
        if any(-RESET_MARGIN < t - fall < ACCEPT_BOUND + RESET_MARGIN for fall in falls):
            return "clearing"
        if any(fall <= t < release for fall, _, release in ring_resets):
            return "no"
        current = None
        for epoch in self.epochs:
            if epoch.fall_time <= t:
                current = epoch
        if current is None or (current.end < self.length and t >= (current.end + 1) * CORE_PERIOD):
            return "no"
        done = self.initialized(current)
        if t <= done:
            return "no"
        if t <= done + READY_WINDOW:
            return "maybe"
        if any(release <= t <= rise + READY_WINDOW for _, rise, release in ring_resets):
            return "maybe"
        return "yes"


# ------------------------------------------------------------------------------
# Register history
# ------------------------------------------------------------------------------

FIELDS = ["enable", "active", "lost", "slip", "error0", "error1", "error2", "error3", "error4", "rejects"]


@dataclass
class Event:
    low: float
    high: float
    field: str
    kind: str          # set, clear, assign, inc, reset
    value: int
    nominal: float


class Registers:
    """Register fields as steps in time, each change with the window in which it may land."""

    def __init__(self, terms):
        self.terms = terms
        self.events = []

    def add(self, low, high, name, kind, value=0, nominal=None):
        self.events.append(Event(low, high, name, kind, value, low if nominal is None else nominal))

    def resolve(self):
        value = {name: 0 for name in FIELDS}
        self.steps = {name: [] for name in FIELDS}
        for event in sorted(self.events, key=lambda e: (e.nominal, e.low)):
            names = FIELDS if event.kind == "reset" else [event.field]
            for name in names:
                old = value[name]
                new = {"reset": 0, "set": 1, "clear": 0, "assign": event.value}.get(event.kind, min(old + 1, 0xFFFF))
                if new != old:
                    value[name] = new
                    self.steps[name].append((event.low, event.high, new))

        # a clear that may land on either side of a set or a count
        by_field = {}
        for event in self.events:
            if event.kind != "reset":
                by_field.setdefault(event.field, []).append(event)
        for name, events in by_field.items():
            for a in [e for e in events if e.kind == "clear"]:
                for b in [e for e in events if e.kind in ("set", "inc")]:
                    if a.low <= b.high and b.low <= a.high:
                        raise TimingError(f"{name}: clear at {a.low:.0f} ns meets a change at {b.low:.0f} ns")

    def value(self, name, low, high):
        current = 0
        for step_low, step_high, new in self.steps[name]:
            if step_high < low:
                current = new
            elif step_low <= high:
                raise TimingError(f"{name} changes between {step_low:.0f} and {step_high:.0f} ns, "
                                  f"read over {low:.0f} to {high:.0f} ns")
        return current

    def read(self, addr, low, high):
        if addr == ADDR_CTRL:
            return self.value("enable", low, high)
        if addr == ADDR_STATUS:
            word = self.value("active", low, high)
            word |= self.value("lost", low, high) << 1
            word |= self.value("slip", low, high) << 2
            for u in range(5):
                word |= self.value(f"error{u}", low, high) << (3 + u)
            return word
        if addr == ADDR_REJECTS:
            return self.value("rejects", low, high)
        if addr == ADDR_CONFIG:
            return self.terms
        return 0


# ------------------------------------------------------------------------------
# Ring side
# ------------------------------------------------------------------------------

@dataclass
class Write:
    sequence: int
    is_table: bool
    addr: int
    accept_time: float
    certain: bool
    note: str
    data: int = 0
    last_cycle: int = None
    region: int = None
    discarded: bool = False
    lost: bool = False
    cleared: float = None      # time from which the ring side no longer counts it
    applied_cycle: int = None


@dataclass
class ReadAnswer:
    cycle: int
    addr: int
    open: bool


@dataclass
class RingWord:
    check: int = 1
    valid: int = 0
    sop: int = 0
    data: int = 0
    alternative: int = None    # an allowed second outcome
    group: int = 0
    decides: int = 0           # the header whose outcome the packet's words follow


class RingModel:
    """Forwarding, acceptance and the bench's ring master, ring cycle by ring cycle."""

    def __init__(self, stim, timeline):
        self.stim = stim
        self.timeline = timeline
        count = stim.ring_cycles
        self.ring_in = [(0, 0, 0)] * count
        self.ring_out = [RingWord() for _ in range(count)]
        self.writes = []
        self.reads = []
        self.read_words = []
        self.log = []

        self.ring_down = []
        pins = stim.ring_reset
        m = 0
        while m < count:
            if pins[m] == 0:
                fall = m
                while m < count and pins[m] == 0:
                    m += 1
                self.ring_down.append((fall, m + 2))
            else:
                m += 1
        self.scan = set()
        for fall, release in self.ring_down:
            low = self.rise_time(release) - self.fall_time(fall)
            if low < RESET_WIDTH:
                raise TimingError(f"ring reset from ring cycle {fall} is shorter than the minimum width")
            if fall and core_pin_at(stim.test_mode, self.fall_time(fall)):
                self.scan.add(fall)
        self.ring_resets = [(self.fall_time(fall), self.rise_time(release), ring_edge(release))
                            for fall, release in self.ring_down]

    @staticmethod
    def fall_time(fall):
        """The bench drives the pin low at the falling edge of ring cycle fall, or at time 0 from power-up."""
        return ring_edge(fall) + RING_PERIOD / 2 if fall else 0.0

    @staticmethod
    def rise_time(release):
        return ring_edge(release - 2) + RING_PERIOD / 2

    def dropped_from(self, fall):
        """First ring cycle whose word on the pins is dropped. The reset from power-up drops every word, and one
        in test mode every word from its own cycle."""
        if not fall:
            return 0
        return fall if fall in self.scan else fall + RING_CLEAR - 1

    def clear_time(self, fall):
        """Ring edge just after which the ring side is cleared, or the fall itself in test mode."""
        if not fall:
            return 0.0
        return self.fall_time(fall) if fall in self.scan else ring_edge(fall + RING_CLEAR)

    def last_whole(self, fall):
        """Ring cycle of the last whole word on ring_out_* before the clear."""
        return fall if fall in self.scan else fall + RING_CLEAR - 1

    def crossing_window(self, fall):
        """Times within which the ring side's reset clears the core side of the FIFO and sets STATUS.lost."""
        start = self.clear_time(fall)
        return start, start + CROSSING

    def in_reset(self, m):
        """The word on the pins in ring cycle m is neither forwarded nor kept."""
        return any(self.dropped_from(fall) <= m < release for fall, release in self.ring_down)

    def pop_window(self, write):
        start, stop, _ = self.timeline.regions[write.region]
        return core_edge(start) - MARGIN, core_edge(stop + 1) + MARGIN

    def occupancy(self, t):
        """Lowest and highest FIFO count that the ring side may see at time t."""
        low = 0
        high = 0
        for write in self.writes:
            if write.discarded or (write.cleared is not None and write.cleared <= t):
                continue
            if write.region is None:
                high += 1
                low += 1 if write.certain else 0
                continue
            pop_low, pop_high = self.pop_window(write)
            if pop_high + ROOM_DELAY > t:
                high += 1
            if pop_low > t and write.certain:
                low += 1
        return low, high

    def assign_region(self, write):
        low = ring_edge(write.last_cycle + 2) - MARGIN
        high = ring_edge(write.last_cycle + 5) + MARGIN
        previous_end = -1e18
        for index, (start, stop, epoch) in enumerate(self.timeline.regions):
            if core_edge(start) - MARGIN >= high:
                if low <= previous_end:
                    raise TimingError(f"write '{write.note}' may reach the core in the idle region "
                                      f"ending at cycle {self.timeline.regions[index - 1][1]}")
                write.region = index
                return
            previous_end = core_edge(stop + 1) + MARGIN
        if low <= previous_end:
            raise TimingError(f"write '{write.note}' may reach the core in the last idle region")

    def empty_fifo(self, t, last, reason):
        """FIFO emptied: the ring side stops counting at t, and the core may still apply a write up to last."""
        for write in self.writes:
            if write.discarded or write.cleared is not None:
                continue
            write.cleared = t
            if write.region is None:
                write.lost = True
                continue
            pop_low, pop_high = self.pop_window(write)
            if pop_high < t:
                continue
            # a write to an unlisted address may meet the reset, since it has no effect either way
            if pop_low <= last and (write.is_table or write.addr in (ADDR_CTRL, ADDR_STATUS, ADDR_REJECTS)):
                raise TimingError(f"{reason} at {t:.0f} ns meets the application of write '{write.note}'")
            write.lost = True

    def group_of(self, t):
        for n, (_, rise, release) in enumerate(self.ring_resets):
            if release <= t <= rise + READY_WINDOW:
                return 1 + n % 7
        for n, epoch in enumerate(self.timeline.epochs):
            done = self.timeline.initialized(epoch)
            if done <= t <= done + READY_WINDOW:
                return 8 + n % 7
        return 15

    def run(self):
        stim = self.stim
        terms = stim.terms
        packets = stim.packets
        count = stim.ring_cycles
        for a, b in zip(packets, packets[1:]):
            if b.not_before < a.not_before:
                raise TimingError("master packets out of order")

        sent = [False] * len(packets)
        generation = [0] * len(packets)
        earliest = [p.not_before for p in packets]
        resend_flag = [False] * len(packets)
        learn = []
        sending = None
        last_header = None

        refusing = False
        refusing_open = False
        current = None
        sequence = 0
        core_falls = self.timeline.fall_times()
        core_clears = self.timeline.clear_times()
        fall_index = 0

        for m in range(count):
            t_decide = ring_edge(m + 1)

            # core reset: writes refused from the pin's fall, and the FIFO write side cleared by the reset
            # that the core has taken
            while fall_index < len(core_falls) and core_falls[fall_index] < t_decide:
                t = core_falls[fall_index]
                if current and current.get("write") and current["remaining"] > 0:
                    raise TimingError(f"core reset at {t:.0f} ns meets a write being received")
                clear = core_clears[fall_index]
                self.empty_fifo(clear, clear, "core reset")
                fall_index += 1

            # ring reset: the slave takes the word of this cycle, registered at the edge after
            # the one that first registers the pin low, and is cleared just after that edge, or
            # at the fall in test mode; a write still being received or pushed then is lost with
            # the FIFO
            for fall, release in self.ring_down:
                if self.dropped_from(fall) == m:
                    t = self.clear_time(fall)
                    if current and current.get("write") and current["remaining"] > 0:
                        current["write"].discarded = True
                        current["write"].lost = True
                        current["write"].cleared = t
                    _, last = self.crossing_window(fall)
                    self.empty_fifo(t, last, "ring reset")
                    current = None
                    refusing = False
                    refusing_open = False

            # master: returned headers, refusals learnt after the ring's return delay
            observed = self.ring_out[m]
            if observed.valid and observed.sop and last_header and last_header[0] == m - 1:
                index = last_header[1]
                fields = header_fields(observed.data)
                if packets[index].tracked and fields["taken"] and not fields["accepted"]:
                    if observed.alternative is not None:
                        raise TimingError(f"tracked packet {index} has an open outcome")
                    learn.append((m + stim.ring_return_delay, index, generation[index]))
            for item in [x for x in learn if x[0] == m]:
                learn.remove(item)
                _, index, gen = item
                if generation[index] != gen or not sent[index]:
                    continue
                for j in range(index, len(packets)):
                    op = header_fields(packets[j].words[0][2])["op"]
                    if op in (OPCODE_REG_WRITE, OPCODE_TABLE_WRITE) and sent[j]:
                        sent[j] = False
                        generation[j] += 1
                resend_flag[index] = True
                earliest[index] = max(earliest[index], m + packets[index].retry_wait)
                self.log.append(f"ring cycle {m}: refusal of packet {index} ({packets[index].note}) seen")

            # master drives this cycle
            word = (0, 0, 0)
            if sending is None:
                j = next((j for j in range(len(packets)) if not sent[j]), None)
                if j is not None and earliest[j] <= m:
                    sent[j] = True
                    words = list(packets[j].words)
                    if resend_flag[j]:
                        valid, sop, data = words[0]
                        words[0] = (valid, sop, data | 0x100)
                    sending = (j, words, 0)
            if sending is not None:
                j, words, position = sending
                word = words[position]
                if position == 0:
                    last_header = (m, j)
                    if resend_flag[j]:
                        self.log.append(f"ring cycle {m}: packet {j} ({packets[j].note}) resent")
                position += 1
                sending = None if position == len(words) else (j, words, position)
            self.ring_in[m] = word

            # slave: word registered at edge m + 1, forwarded in cycle m + 1
            if m + 1 >= count:
                continue
            out = self.ring_out[m + 1]
            valid, sop, data = word
            if self.in_reset(m):
                continue
            if not valid or sop:
                if current and current.get("write") and current["remaining"] > 0:
                    current["write"].discarded = True
                    self.log.append(f"ring cycle {m}: write '{current['write'].note}' cut short, discarded")
                current = None
            if not valid:
                continue
            out.valid = 1
            out.sop = sop
            out.data = data
            if sop:
                fields = header_fields(data)
                if fields["taken"]:
                    continue
                if fields["hop"] > 0:
                    out.data = data - (1 << 13)
                    continue
                op = fields["op"]
                out.data = (data | 0x400) & ~0x200
                served = out.data | 0x200
                note = packets[last_header[1]].note if last_header and last_header[0] == m else ""
                ready = self.timeline.ready(t_decide, self.ring_resets)
                if op == OPCODE_RESERVED:
                    continue
                if ready == "clearing":
                    raise TimingError(f"ring cycle {m}: '{note}' is taken while a reset pin clears ready")
                if op == OPCODE_REG_READ:
                    if ready == "no":
                        current = {"remaining": 2}
                        continue
                    answer = ReadAnswer(m, fields["addr"], ready == "maybe")
                    self.reads.append(answer)
                    current = {"remaining": 2, "read": answer, "position": 0}
                    if answer.open:
                        out.alternative = served
                        out.group = self.group_of(t_decide)
                        out.decides = 1
                    else:
                        out.data = served
                    continue

                nwords = data_words_of(op, terms)
                low, high = self.occupancy(t_decide)
                room = high < 4
                if (low < 4) != room:
                    raise TimingError(f"ring cycle {m}: FIFO room is open ({low} to {high} writes), '{note}'")
                resend = fields["resend"]
                if ready == "maybe":
                    if not resend or packets[last_header[1]].tracked or not room:
                        raise TimingError(f"ring cycle {m}: write '{note}' while ready is open needs resend, "
                                          f"no tracking and room")
                    sequence += 1
                    write = Write(sequence, op == OPCODE_TABLE_WRITE, fields["addr"], t_decide, False, note)
                    self.writes.append(write)
                    current = {"remaining": nwords, "write": write, "collected": []}
                    out.alternative = served
                    out.group = self.group_of(t_decide)
                    out.decides = 1
                    refusing_open = True
                    continue
                if ready == "yes" and refusing_open and not resend:
                    raise TimingError(f"ring cycle {m}: refusal state is open for '{note}'")
                if ready == "yes" and room and (not refusing or resend):
                    refusing = False
                    refusing_open = False
                    out.data = served
                    sequence += 1
                    write = Write(sequence, op == OPCODE_TABLE_WRITE, fields["addr"], t_decide, True, note)
                    self.writes.append(write)
                    current = {"remaining": nwords, "write": write, "collected": []}
                else:
                    refusing = True
                    refusing_open = False
                    current = {"remaining": nwords}
                continue

            # data word
            if not current or current["remaining"] == 0:
                current = None
                continue
            current["remaining"] -= 1
            if current.get("read"):
                answer = current["read"]
                current["position"] += 1
                self.read_words.append((m + 1, answer, current["position"]))
            if current.get("write"):
                current["collected"].append(data)
                if current["remaining"] == 0:
                    write = current["write"]
                    value = 0
                    for part in current["collected"]:
                        value = (value << 16) | part
                    width = entry_bits(terms) if write.is_table else 32
                    write.data = value & ((1 << width) - 1)
                    write.last_cycle = m
                    self.assign_region(write)
            if current["remaining"] == 0:
                current = None

        # judge nothing before the ring reset has acted at the second ring edge
        for m in range(min(1, count)):
            self.ring_out[m].check = 0


# ------------------------------------------------------------------------------
# Whole model
# ------------------------------------------------------------------------------

@dataclass
class Result:
    stim: Stimulus
    outputs: list          # per core cycle (check, valid, sof, i, q)
    ring_in: list
    ring_out: list
    slots: list
    active: list
    rejected: list
    timeline: Timeline
    ring: RingModel
    registers: Registers


def applied_writes(timeline, ring):
    """Idle-slot cycle of every write that the core applies."""
    by_region = {}
    for write in ring.writes:
        if write.discarded or write.lost or write.last_cycle is None or write.region is None:
            continue
        by_region.setdefault(write.region, []).append(write)
    pops = {}
    for region, writes in by_region.items():
        start, stop, epoch = timeline.regions[region]
        writes.sort(key=lambda w: w.sequence)
        if len(writes) > stop - start + 1:
            raise TimingError(f"idle region at cycle {start} is too short for its writes")
        for k, write in enumerate(writes):
            if write.certain:
                write.applied_cycle = start + k
                pops[start + k] = write
                continue

            # an open write needs a later twin that lands in the same region
            twin = None
            for other in writes[k + 1:]:
                if other.is_table == write.is_table and other.addr == write.addr:
                    if other.certain or other.data != write.data:
                        twin = other
                        break
            if twin is None or not twin.certain or twin.data != write.data:
                raise TimingError(f"open write '{write.note}' has no later twin in its region")
    return pops


def simulate(stim):
    terms = stim.terms
    n = stim.core_cycles
    check_test_mode(stim)
    timeline = Timeline(stim)
    ring = RingModel(stim, timeline)
    ring.run()
    pops = applied_writes(timeline, ring)

    registers = Registers(terms)
    for fall, clear in zip(timeline.fall_times(), timeline.clear_times()):
        registers.add(fall, clear, None, "reset", nominal=clear)

    # STATUS.lost: set when the ring side enters reset from core edge R + 1 until the core's clear
    for fall, _ in ring.ring_down:
        if not fall:
            continue
        low, high = ring.crossing_window(fall)
        for start, stop in timeline.lost_spans():
            if any(low - MARGIN <= edge <= high + MARGIN for edge in (start, stop)):
                raise TimingError("ring reset meets a core reset edge")
            if start < low and high < stop:
                registers.add(low, high, "lost", "set")
    for pulse in timeline.slip_cycles:
        registers.add(core_edge(pulse + 1) - CORE_PERIOD, core_edge(pulse + 4), "slip", "set")

    bank = None
    pointer = None
    aligned = None
    table = None
    enable = 0
    active_flag = 0
    outputs = [(1, 0, 0, 0, 0)] * n
    slots = [None] * n
    active = [0] * n
    rejected = [0] * n
    applied_upto = -1

    def uplink_sample(cycle):
        """The sample on the pins in this cycle, applied in the cycle that registers it."""
        epoch = timeline.epoch_of(cycle + 1)
        if epoch is None:
            return
        for u in range(5):
            x_i, x_q, valid, sof = stim.uplinks[u][cycle]
            if not valid:
                continue
            if cycle + 1 < epoch.release + FRAME:
                continue
            error = False
            if sof:
                error = aligned[u] and pointer[u] != 0
                aligned[u] = True
                address = 0
            elif not aligned[u]:
                continue
            elif pointer[u] == 0:
                error = True
                address = 0
            else:
                address = pointer[u]
            bank[u][address] = (to_signed(x_i, 12), to_signed(x_q, 12))
            pointer[u] = (address + 1) % FRAME
            if error:
                registers.add(core_edge(cycle + 1) - CORE_PERIOD, core_edge(cycle + 4), f"error{u}", "set")

    for c in range(n):
        epoch = timeline.epoch_of(c)
        if epoch is None:
            continue
        if c == epoch.release:
            bank = [[(0, 0)] * FRAME for _ in range(5)]
            pointer = [0] * 5
            aligned = [False] * 5
            table = [disabled_entry(terms) for _ in range(FRAME)]
            enable = 0
            active_flag = 0
            applied_upto = c - 1
        while applied_upto < min(c + 2, n - 1):
            applied_upto += 1
            uplink_sample(applied_upto)

        s = timeline.slot[c]
        slots[c] = s
        if s == 0:
            if active_flag != enable:
                registers.add(core_edge(c) - CORE_PERIOD, core_edge(c + 2), "active", "assign", enable, core_edge(c))
            active_flag = enable
        active[c] = active_flag

        result = (1, 0, 0, 0, 0)
        if active_flag and s < TRAFFIC_SLOTS:
            entry = table[s]
            sources = [term.source for term in entry.terms if term.enabled]
            if len(set(sources)) != len(sources):
                rejected[c] = 1
                result = (1, 1, int(s == 0), 0, 0)
                registers.add(core_edge(c), core_edge(c + 12), "rejects", "inc")
            else:
                samples = []
                weights = []
                for term in entry.terms:
                    if term.enabled:
                        samples.append(bank[term.source][(s - term.offset) % FRAME])
                        weights.append((term.weight_i, term.weight_q))
                y_i, y_q = slot_output(samples, weights, entry.shift)
                result = (1, 1, int(s == 0), y_i & 0xFFF, y_q & 0xFFF)
        killed = any(c <= k and timeline.output_clear(k) <= c + LATENCY for k in timeline.resets)
        if c + LATENCY < n and not killed:
            outputs[c + LATENCY] = result

        write = pops.get(c)
        if write is not None:
            start, stop, _ = timeline.regions[write.region]
            low = core_edge(start) - CORE_PERIOD
            high = core_edge(c + 4)
            if write.is_table:
                table[write.addr] = unpack_entry(write.data, terms)
            elif write.addr == ADDR_CTRL:
                enable = write.data & 1
                registers.add(low, high, "enable", "assign", enable, core_edge(c))
            elif write.addr == ADDR_STATUS:
                for bit, name in [(1, "lost"), (2, "slip")] + [(3 + u, f"error{u}") for u in range(5)]:
                    if write.data >> bit & 1:
                        registers.add(low, high, name, "clear", 0, core_edge(c))
            elif write.addr == ADDR_REJECTS:
                registers.add(low, high, "rejects", "clear", 0, core_edge(c))

    registers.resolve()
    for c in range(min(2, n)):
        outputs[c] = (0, 0, 0, 0, 0)

    # read data, from a status copy at most the specification's age old at the edge that registers the header
    values = {}
    for answer in ring.reads:
        t = ring_edge(answer.cycle + 1)
        epoch = [e for e in timeline.epochs if e.fall_time < t][-1]
        low = max(t - STATUS_AGE, timeline.initialized(epoch))
        values[id(answer)] = registers.read(answer.addr, low, t)
    for cycle, answer, position in ring.read_words:
        value = values[id(answer)]
        word = value >> 16 & 0xFFFF if position == 1 else value & 0xFFFF
        out = ring.ring_out[cycle]
        if answer.open:
            out.alternative = word
            out.group = ring.ring_out[answer.cycle + 1].group
        else:
            out.data = word

    return Result(stim, outputs, ring.ring_in, ring.ring_out, slots, active, rejected, timeline, ring, registers)


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------
# Core record, bit 0 upwards: core_rst_n, up_frame, per uplink (i, q, valid,
# sof) in 26 bits, then check, dn_valid, dn_sof, dn_i, dn_q, test_mode. Ring record:
# ring_rst_n, ring_in valid, sop, data, then check, ring_out valid, sop, data,
# alternative flag and data, decides, group.

def core_record(stim, c, output):
    value = stim.core_reset[c] | stim.frame[c] << 1 | stim.test_mode[c] << 159
    for u in range(5):
        x_i, x_q, valid, sof = stim.uplinks[u][c]
        base = 2 + 26 * u
        value |= (x_i & 0xFFF) << base
        value |= (x_q & 0xFFF) << (base + 12)
        value |= (valid & 1) << (base + 24)
        value |= (sof & 1) << (base + 25)
    check, valid, sof, y_i, y_q = output
    value |= check << 132 | valid << 133 | sof << 134 | (y_i & 0xFFF) << 135 | (y_q & 0xFFF) << 147
    return value


def ring_record(reset, word_in, out):
    valid, sop, data = word_in
    value = reset | valid << 1 | sop << 2 | data << 3
    value |= out.check << 19 | out.valid << 20 | out.sop << 21 | out.data << 22
    if out.alternative is not None:
        value |= 1 << 38 | out.alternative << 39
    value |= out.decides << 55 | out.group << 56
    return value


def packet_record(packet):
    value = packet.not_before | int(packet.tracked) << 24 | len(packet.words) << 32 | packet.retry_wait << 40
    for k, (valid, sop, data) in enumerate(packet.words):
        value |= (valid << 17 | sop << 16 | data) << (48 + 20 * k)
    return value


def ring_holds(result):
    """Falls of ring_rst_n in the run whose last whole word on ring_out is valid."""
    count = 0
    for fall, release in result.ring.ring_down:
        if fall == 0:
            continue
        for m in range(fall, fall + RING_CLEAR + 1):
            if m >= len(result.ring_out) or not result.ring_out[m].check:
                raise TimingError(f"ring_rst_n falls in ring cycle {fall}, and ring_out is not checked in cycle {m}")
        count += result.ring_out[result.ring.last_whole(fall)].valid
    return count


def core_holds(result):
    """Falls of core_rst_n in the run whose last whole sample on dn_* is valid."""
    count = 0
    for cycle in result.timeline.resets:
        for c in range(cycle, cycle + OUTPUT_CLEAR + 1):
            if c >= len(result.outputs) or not result.outputs[c][0]:
                raise TimingError(f"core_rst_n falls in cycle {cycle}, and dn_* are not checked in cycle {c}")
        count += result.outputs[result.timeline.output_clear(cycle) - 1][1]
    return count


def case_files(result, generator):
    """Text of the four case files of one run, by file name."""
    stim = result.stim
    banner = f"// {stim.name}: generated by {generator}, do not edit\n"
    files = {}
    lines = [f"{core_record(stim, c, result.outputs[c]):040x}\n" for c in range(stim.core_cycles)]
    files[f"{stim.name}.core.hex"] = banner + "".join(lines)
    lines = [f"{ring_record(stim.ring_reset[m], result.ring_in[m], result.ring_out[m]):015x}\n"
             for m in range(stim.ring_cycles)]
    files[f"{stim.name}.ring.hex"] = banner + "".join(lines)
    lines = [f"{packet_record(p):092x}\n" for p in stim.packets] or ["0" * 92 + "\n"]
    files[f"{stim.name}.master.hex"] = banner + "".join(lines)
    start_a, start_b, length = stim.compare
    info = [stim.core_cycles, stim.ring_cycles, len(stim.packets), int(stim.figures),
            start_a, start_b, length, stim.ring_return_delay, stim.terms, *stim.sustained, ring_holds(result),
            core_holds(result)]
    files[f"{stim.name}.info.hex"] = banner + "".join(f"{v:08x}\n" for v in info)
    return files
