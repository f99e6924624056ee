"""Cycle-exact reference model of dds_line as seen at its ports."""

import math
from dataclasses import dataclass, field

MASK24 = (1 << 24) - 1
NUM_QUBITS = 32
ENVELOPE_WORDS = 256

IMMEDIATE_LATENCY = 21
ARM_WINDOW = 20
ON_TIME_LEAD = 14
ARMED_LIMIT = 12
LATE_COUNT_MAX = 65535

# State-table write-back lands within this many cycles of the grant
WRITE_BACK_CYCLES = 8

# A core reset at least this many cycles after a grant keeps the grant's step
RESET_STEP_KEPT = 5

SINE_TABLE = [math.floor(2047 * math.sin(math.pi / 2 * (i + 0.5) / 128) + 0.5)
              for i in range(128)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def stamp_difference(stamp, now):
    return signed(stamp - now, 24)


def sine_cosine(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 15) & 127
    direct = SINE_TABLE[index]
    mirrored = SINE_TABLE[127 - index]
    if quadrant == 0:
        return direct, mirrored
    if quadrant == 1:
        return mirrored, -direct
    if quadrant == 2:
        return -direct, -mirrored
    return -mirrored, direct


def sample_phase(offset, frequency, start_timebase, k):
    return (offset + frequency * (2 * start_timebase + k)) & MASK24


def round_saturate(total):
    value = (total + (1 << 10)) >> 11
    return max(-2048, min(2047, value))


@dataclass
class Request:
    immediate: int
    qubit: int
    env_addr: int
    env_len: int
    vz_step: int
    start: int

    def word(self):
        return ((self.immediate & 1) << 63 | (self.qubit & 31) << 58
                | (self.env_addr & 255) << 50 | (self.env_len & 255) << 42
                | (self.vz_step & 0x3FFFF) << 24 | (self.start & MASK24))

    @classmethod
    def from_word(cls, word):
        return cls(word >> 63 & 1, word >> 58 & 31, word >> 50 & 255,
                   word >> 42 & 255, word >> 24 & 0x3FFFF, word & MASK24)


@dataclass
class Pending:
    request: Request
    handshake: int
    available: int
    stamp: int
    late: bool = False
    grant: int = None
    start: int = None
    slot: int = None
    offset: int = None
    frequency: int = None
    number: int = 0


@dataclass
class Pulse:
    start: int
    start_timebase: int
    words: int
    env_addr: int
    offset: int
    frequency: int
    number: int

    @property
    def end(self):
        return self.start + 2 * self.words - 1


@dataclass
class CycleState:
    dac: tuple = (0, 0, 0, 0)
    timebase: int = None
    in_reset: bool = False
    late_count: int = 0
    timed_waiting: int = 0
    immediate_waiting: int = 0
    slots_playing: int = 0
    grant: object = None


@dataclass
class Trace:
    cycles: list
    requests: list
    table_history: list = field(default_factory=list)


class LineModel:
    """One line from the release of a core reset, cycle by cycle.

    Cycle 0 is the cycle in which the timebase reads 0. A later core reset is
    given as (assert_cycle, release_edge), and the timebase reads 0 in the
    cycle after the release edge. Bus writes land on the cycle that the caller
    gives, so a caller can try the earliest and the latest landing.
    """

    def __init__(self, envelope, frequency, offset, num_slots=4, timed_delay=2,
                 timebase_at_zero=0):
        self.envelope = [list(word) for word in envelope]
        self.frequency = list(frequency)
        self.offset = list(offset)
        self.num_slots = num_slots
        self.timed_delay = timed_delay
        self.timebase_at_zero = timebase_at_zero

    def envelope_sample(self, env_addr, k):
        word = self.envelope[(env_addr + k // 4) % ENVELOPE_WORDS]
        return word[k % 4]

    def run(self, cycles, requests, resets=(), writes=(), late_clears=()):
        """requests: {cycle: word}; writes: [(cycle, kind, index, value)]
        where kind is 'env' (index = sample), 'freq' or 'offset'."""
        writes_by_cycle = {}
        for cycle, kind, index, value in writes:
            writes_by_cycle.setdefault(cycle, []).append((kind, index, value))
        clears = set(late_clears)
        reset_cycles = {}
        for assert_cycle, release_edge in resets:
            for cycle in range(assert_cycle, release_edge + 1):
                reset_cycles[cycle] = release_edge

        timed_lane = []
        immediate_lane = []
        slots = [[] for _ in range(self.num_slots)]
        recent_grants = []
        late_count = 0
        release_edge = -1
        numbered = []
        history = []
        unknown_rows = set()
        trace = []

        for cycle in range(cycles):
            state = CycleState()

            for kind, index, value in writes_by_cycle.get(cycle, []):
                if kind == 'env':
                    self.envelope[index // 4][index % 4] = signed(value, 12)
                elif kind == 'freq':
                    self.frequency[index] = value & MASK24
                    history.append((cycle, 'freq', index, value & MASK24))
                else:
                    self.offset[index] = value & MASK24
                    history.append((cycle, 'offset', index, value & MASK24))
                    unknown_rows.discard(index)

            # An update still in flight may or may not reach the table
            if cycle in reset_cycles:
                for grant_cycle, pending in recent_grants:
                    if cycle - grant_cycle < RESET_STEP_KEPT:
                        unknown_rows.add(pending.request.qubit)
                timed_lane.clear()
                immediate_lane.clear()
                slots = [[] for _ in range(self.num_slots)]
                recent_grants.clear()
                late_count = 0
                release_edge = reset_cycles[cycle]
                state.in_reset = True
                trace.append(state)
                if cycle in requests:
                    raise ValueError(f'request at cycle {cycle} during core reset')
                continue

            if release_edge < 0:
                timebase = (self.timebase_at_zero + cycle) & MASK24
            else:
                timebase = (cycle - release_edge - 1) & MASK24
            state.timebase = timebase

            if cycle in clears:
                late_count = 0

            # Handshake
            if cycle in requests:
                request = Request.from_word(requests[cycle])
                if request.immediate:
                    pending = Pending(request, cycle, cycle + 1,
                                      (timebase + IMMEDIATE_LATENCY) & MASK24)
                    immediate_lane.append(pending)
                else:
                    pending = Pending(request, cycle, cycle + self.timed_delay,
                                      request.start)
                    timed_lane.append(pending)
                pending.number = len(numbered)
                numbered.append(pending)

            # Lane heads
            heads = []
            for lane in (immediate_lane, timed_lane):
                if lane and lane[0].available <= cycle:
                    head = lane[0]
                    ahead = stamp_difference(head.stamp, timebase)
                    if head.request.env_len and not head.late and ahead < ON_TIME_LEAD:
                        head.late = True
                    if head.late or ahead <= ARM_WINDOW:
                        heads.append((lane, head))

            # Choice and grant
            chosen = None
            if len(heads) == 2:
                (imm_lane, imm), (tim_lane, tim) = heads
                if imm.late != tim.late:
                    chosen = heads[0] if imm.late else heads[1]
                elif stamp_difference(tim.stamp, imm.stamp) < 0:
                    chosen = heads[1]
                else:
                    chosen = heads[0]
            elif heads:
                chosen = heads[0]

            blocked = any(cycle - g == 1 for g, _ in recent_grants)
            if chosen and not blocked:
                lane, head = chosen
                request = head.request
                if head.late:
                    start = cycle + ON_TIME_LEAD
                else:
                    start = cycle + stamp_difference(head.stamp, timebase)
                slot = None
                if request.env_len:
                    for number, pulses in enumerate(slots):
                        if any(p.start > cycle + ARMED_LIMIT for p in pulses):
                            continue
                        if pulses and pulses[-1].end >= start:
                            continue
                        slot = number
                        break
                if request.env_len == 0 or slot is not None:
                    lane.pop(0)
                    q = request.qubit
                    if q in unknown_rows:
                        raise ValueError(f'cycle {cycle}: qubit {q} row unknown after reset')
                    self.offset[q] = (self.offset[q] + (request.vz_step << 6)) & MASK24
                    history.append((cycle, 'offset', q, self.offset[q]))
                    head.grant = cycle
                    head.offset = self.offset[q]
                    head.frequency = self.frequency[q]
                    head.start = start
                    head.slot = slot
                    if slot is not None:
                        start_timebase = (timebase + start - cycle) & MASK24
                        slots[slot].append(Pulse(start, start_timebase, request.env_len,
                                                 request.env_addr, head.offset,
                                                 head.frequency, head.number))
                        if head.late:
                            late_count = min(late_count + 1, LATE_COUNT_MAX)
                    recent_grants.append((cycle, head))
                    state.grant = head
            recent_grants = [(g, p) for g, p in recent_grants if cycle - g < WRITE_BACK_CYCLES + 1]

            # Playback
            total = [0, 0, 0, 0]
            playing = 0
            for number, pulses in enumerate(slots):
                while pulses and pulses[0].end < cycle:
                    pulses.pop(0)
                if pulses and pulses[0].start <= cycle:
                    pulse = pulses[0]
                    playing |= 1 << number
                    pair = cycle - pulse.start
                    for half in (0, 1):
                        k = 2 * pair + half
                        phase = sample_phase(pulse.offset, pulse.frequency,
                                             pulse.start_timebase, k)
                        sine, cosine = sine_cosine(phase)
                        envelope = self.envelope_sample(pulse.env_addr, k)
                        total[2 * half] += envelope * cosine
                        total[2 * half + 1] += envelope * sine
            state.dac = tuple(round_saturate(v) for v in total)
            state.slots_playing = playing
            state.late_count = late_count

            # STATUS levels, from the second cycle after a handshake to the take
            waiting = timed_lane + immediate_lane + ([state.grant] if state.grant else [])
            waiting = [p for p in waiting if p.handshake <= cycle - 2]
            state.timed_waiting = sum(1 for p in waiting if not p.request.immediate)
            state.immediate_waiting = sum(1 for p in waiting if p.request.immediate)
            trace.append(state)

        return Trace(trace, numbered, history)


def pack_dac(samples):
    i0, q0, i1, q1 = samples
    return ((i0 & 0xFFF) << 36) | ((q0 & 0xFFF) << 24) | ((i1 & 0xFFF) << 12) | (q1 & 0xFFF)


def envelope_bus_word(envelope, n):
    word = envelope[n // 2]
    low = word[(2 * n) % 4] & 0xFFF
    high = word[(2 * n + 1) % 4] & 0xFFF
    return low | high << 16


# Bus address map
ENVELOPE_BASE = 0x000
FREQUENCY_BASE = 0x800
OFFSET_BASE = 0x804
LATE_COUNT_ADDR = 0x900
TIMEBASE_ADDR = 0x904
STATUS_ADDR = 0x908


def decode_address(address):
    """Returns (register, index) or None for an unmapped address."""
    if address & 3:
        return None
    if address < 0x800:
        return 'env', address >> 2
    if address < 0x900:
        return ('freq' if address & 4 == 0 else 'offset'), (address - 0x800) >> 3
    return {LATE_COUNT_ADDR: ('late', 0), TIMEBASE_ADDR: ('timebase', 0),
            STATUS_ADDR: ('status', 0)}.get(address)


def status_word(timed_waiting, immediate_waiting, slots_busy):
    return (timed_waiting & 0x1FF) | (immediate_waiting & 7) << 16 | (slots_busy & 15) << 24
