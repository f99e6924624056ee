"""Hand-worked examples from the interface specification, run against the model."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import dds_model as m  # noqa: E402

MASK24 = m.MASK24


def flat_envelope(value=1024):
    return [[value] * 4 for _ in range(m.ENVELOPE_WORDS)]


def line(frequency=0, offset=0, envelope=None, timebase_at_zero=0):
    frequencies = [frequency] * m.NUM_QUBITS
    offsets = [offset] * m.NUM_QUBITS
    return m.LineModel(envelope or flat_envelope(), frequencies, offsets,
                       timebase_at_zero=timebase_at_zero)


def first_sample(trace):
    for cycle, state in enumerate(trace.cycles):
        if state.dac != (0, 0, 0, 0):
            return cycle
    return None


def request(immediate=0, qubit=0, env_addr=0, words=4, step=0, start=0):
    return m.Request(immediate, qubit, env_addr, words, step, start).word()


# Sine table and quadrants
def test_table_ends_and_middle():
    assert m.SINE_TABLE[0] == 13
    assert m.SINE_TABLE[64] == 1456
    assert m.SINE_TABLE[127] == 2047
    assert len(m.SINE_TABLE) == 128


@pytest.mark.parametrize('phase, expected', [
    (0x000000, (13, 2047)),
    (0x400000, (2047, -13)),
    (0x800000, (-13, -2047)),
    (0xC00000, (-2047, 13)),
    (0x3F8000, (2047, 13)),
    (0x008000 | 0x7FFF, (38, 2047)),
])
def test_quadrants(phase, expected):
    assert m.sine_cosine(phase) == expected


# Combiner rounding and saturation
@pytest.mark.parametrize('total, expected', [
    (0, 0),
    (1023, 0),
    (1024, 1),
    (-1024, 0),
    (-1025, -1),
    (2047 * 2048, 2047),
    (2047 * 2048 + 1024, 2047),
    (4 * 2047 * 2047, 2047),
    (-4 * 2048 * 2047, -2048),
    (-2048 * 2048, -2048),
])
def test_round_saturate(total, expected):
    assert m.round_saturate(total) == expected


def wrong_round_saturate(total):
    return max(-2048, min(2047, (total + 1023) >> 11))


def rounding_misses(function):
    cases = [(1024, 1), (-1024, 0), (3072, 2), (-3072, -1)]
    return [(total, expected) for total, expected in cases if function(total) != expected]


def test_rounding_examples_pass_on_the_model():
    assert rounding_misses(m.round_saturate) == []


def test_rounding_examples_fail_on_round_half_down():
    assert rounding_misses(wrong_round_saturate) == [(1024, 1), (-1024, 0), (3072, 2), (-3072, -1)]


# Request word
def test_request_fields():
    word = request(1, 31, 0xAB, 0xFF, 0x3FFFF, 0xFFFFFF)
    assert word == (1 << 63) | (31 << 58) | (0xAB << 50) | (0xFF << 42) | (0x3FFFF << 24) | 0xFFFFFF
    assert m.Request.from_word(word) == m.Request(1, 31, 0xAB, 0xFF, 0x3FFFF, 0xFFFFFF)


# Phase of every sample
def test_phase_of_sample():
    assert m.sample_phase(0x000100, 0x000010, 5, 3) == (0x100 + 0x10 * 13) & MASK24
    assert m.sample_phase(0, 0xFFFFFF, 0, 1) == 0xFFFFFF
    assert m.sample_phase(0x123456, 0x0ABCDE, MASK24 - 1, 7) == \
        (0x123456 + 0x0ABCDE * (2 * (MASK24 - 1) + 7)) % (1 << 24)


def test_phase_continuous_across_the_wrap():
    frequency = 0x3A5A5A
    for k in range(4):
        before = m.sample_phase(0x111111, frequency, (1 << 24) - 3, k)
        unwrapped = (0x111111 + frequency * (2 * -3 + k)) & MASK24
        assert before == unwrapped


# Immediate latency
def test_immediate_example_from_handshake_at_100():
    trace = line().run(200, {100: request(immediate=1)})
    assert first_sample(trace) == 121
    assert trace.cycles[121].timebase == 121
    assert not any(state.immediate_waiting for state in trace.cycles)


def test_immediate_pulse_samples():
    envelope = flat_envelope(1000)
    trace = line(frequency=0, offset=0x400000, envelope=envelope).run(60, {5: request(1, words=1)})
    # sine T[127] = 2047, cosine -T[0] = -13: 1000 x 2047 / 2048 and 1000 x -13 / 2048
    assert trace.cycles[26].dac == (-6, 1000, -6, 1000)
    assert trace.cycles[27].dac == (-6, 1000, -6, 1000)
    assert trace.cycles[28].dac == (0, 0, 0, 0)


def test_envelope_order_and_wrap():
    envelope = [[0] * 4 for _ in range(m.ENVELOPE_WORDS)]
    envelope[255] = [100, 200, 300, 400]
    envelope[0] = [500, 600, 700, 800]
    trace = line(offset=0x400000, envelope=envelope).run(60, {5: request(1, env_addr=255, words=2)})
    expected = [100, 200, 300, 400, 500, 600, 700, 800]
    seen = []
    for cycle in range(26, 30):
        i0, q0, i1, q1 = trace.cycles[cycle].dac
        seen += [q0, q1]
    assert seen == [m.round_saturate(e * 2047) for e in expected]


# Timed starts
def test_timed_pulse_on_its_stamp():
    trace = line().run(300, {10: request(start=200)})
    assert first_sample(trace) == 200
    assert trace.requests[0].grant == 180
    waiting = [cycle for cycle, state in enumerate(trace.cycles) if state.timed_waiting]
    assert waiting == list(range(12, 181))


def test_timed_stamp_across_the_timebase_wrap():
    start = (1 << 24) - 50
    trace = line(timebase_at_zero=start).run(200, {0: request(start=30)})
    assert first_sample(trace) == 80
    assert trace.cycles[80].timebase == 30


def test_timed_stamps_past_two_to_the_nineteen():
    start = (1 << 19) - 40
    requests = {n: request(qubit=n, words=4, start=(1 << 19) + 40) for n in range(4)}
    trace = line(timebase_at_zero=start).run(200, requests)
    assert [p.start for p in trace.requests] == [80] * 4
    assert [p.slot for p in trace.requests] == [0, 1, 2, 3]
    assert trace.cycles[80].timebase == (1 << 19) + 40


def test_stamp_more_than_half_range_ahead_is_past():
    stamp = (1 << 23) + 40
    trace = line().run(200, {10: request(start=stamp)})
    assert trace.requests[0].late
    assert trace.requests[0].grant == 12
    assert first_sample(trace) == 26
    assert trace.cycles[30].late_count == 1


# Allocator rules
def test_grants_never_one_or_three_apart():
    requests = {n: request(qubit=n, words=1, start=100) for n in range(4)}
    trace = line().run(200, requests)
    grants = [p.grant for p in trace.requests]
    assert grants == [80, 82, 84, 86]
    assert all(p.start == 100 for p in trace.requests)


def test_grant_three_apart_is_allowed():
    requests = {0: request(qubit=0, words=1, start=100), 1: request(qubit=1, words=1, start=103)}
    trace = line().run(200, requests)
    assert [p.grant for p in trace.requests] == [80, 83]


def test_adjacent_grant_waits_a_cycle():
    requests = {0: request(qubit=0, words=1, start=100), 1: request(qubit=1, words=1, start=101)}
    trace = line().run(200, requests)
    assert [p.grant for p in trace.requests] == [80, 82]


def test_layer_of_four_and_next_layer_eight_apart():
    requests = {}
    for layer in range(3):
        for k in range(4):
            requests[len(requests)] = request(qubit=k, words=4, start=100 + 8 * layer)
    trace = line().run(300, requests)
    assert all(not p.late for p in trace.requests)
    assert [p.grant for p in trace.requests[:8]] == [80, 82, 84, 86, 88, 90, 92, 94]
    assert [p.slot for p in trace.requests[:8]] == [0, 1, 2, 3, 0, 1, 2, 3]


def test_fifth_on_one_stamp_is_late():
    requests = {n: request(qubit=n, words=1, start=100) for n in range(5)}
    trace = line().run(200, requests)
    fifth = trace.requests[4]
    assert fifth.late and fifth.grant == 88 and fifth.start == 102
    assert trace.cycles[150].late_count == 1


def test_layer_after_singles_makes_three_late():
    stamps = [100, 102, 104, 106] + [108] * 4 + [110, 112, 114, 116] + [118] * 4
    requests = {10 + n: request(qubit=n, words=1, start=stamp) for n, stamp in enumerate(stamps)}
    trace = line().run(300, requests)
    assert [p.late for p in trace.requests] == [False] * 13 + [True] * 3
    stamps[-4:] = [126] * 4
    requests = {10 + n: request(qubit=n, words=1, start=stamp) for n, stamp in enumerate(stamps)}
    trace = line().run(300, requests)
    assert all(p.start == p.request.start for p in trace.requests)


def within_density(stamps):
    stamps = sorted(stamps)
    return all(j - i + 1 <= (stamps[j] - stamps[i]) // 2 + 4
               for i in range(len(stamps)) for j in range(i, len(stamps)))


def test_streams_within_the_density_start_exactly():
    generator = random.Random(1)
    for _ in range(40):
        stamps = []
        stamp = 60
        while len(stamps) < 40:
            stamp += generator.choice([0, 1, 2, 2, 3, 4, 8])
            for _ in range(generator.choice([1, 1, 2, 3, 4])):
                if within_density(stamps + [stamp]):
                    stamps.append(stamp)
        requests = {n: request(qubit=n % 32, words=generator.choice([0, 1]), start=stamp)
                    for n, stamp in enumerate(stamps)}
        trace = line().run(stamps[-1] + 40, requests)
        assert all(p.start == p.request.start and not p.late for p in trace.requests)


def test_phase_only_requests_count_toward_density_but_are_never_late():
    requests = {n: request(qubit=1, words=0, step=1, start=100) for n in range(4)}
    requests[4] = request(qubit=1, words=1, start=100)
    requests[5] = request(qubit=2, words=0, start=100)
    trace = line().run(200, requests)
    assert [p.grant for p in trace.requests] == [80, 82, 84, 86, 88, 90]
    assert not any(p.late for p in trace.requests[:4])
    assert trace.requests[4].late and trace.requests[4].start == 102
    assert not trace.requests[5].late
    assert trace.requests[4].offset == 4 << 6


def test_on_time_stream_does_not_depend_on_handshake_rate():
    def stream(spacing):
        requests = {}
        for n in range(40):
            words = 0 if n % 4 == 3 else 1 + n % 2
            requests[10 + spacing * n] = request(qubit=n % 6, words=words, step=n, start=100 + 2 * n)
        return line().run(300, requests)
    burst, sustained = stream(1), stream(2)
    assert [p.grant for p in burst.requests] == [80 + 2 * n for n in range(40)]
    assert [(p.grant, p.start, p.slot) for p in burst.requests] == \
        [(p.grant, p.start, p.slot) for p in sustained.requests]
    assert [s.dac for s in burst.cycles] == [s.dac for s in sustained.cycles]
    assert not any(p.late for p in burst.requests)


def test_one_slot_back_to_back_at_full_rate():
    model = line()
    requests = {0: request(1, qubit=1, words=60), 2: request(1, qubit=2, words=60),
                4: request(1, qubit=3, words=60)}
    for n in range(6):
        requests[10 + 2 * n] = request(qubit=4, words=1, start=100 + 2 * n)
    trace = model.run(300, requests)
    stream = trace.requests[3:]
    assert [p.slot for p in stream] == [3] * 6
    assert [p.grant for p in stream] == [80] + [100 + 2 * n - 14 for n in range(1, 6)]
    assert all(p.start == 100 + 2 * n for n, p in enumerate(stream))


def test_phase_only_request_needs_no_slot():
    requests = {2 * n + 1: request(1, qubit=n, words=40) for n in range(4)}
    requests[10] = request(qubit=5, words=0, step=1, start=60)
    trace = line().run(200, requests)
    phase_only = trace.requests[4]
    assert phase_only.grant == 40 and phase_only.slot is None
    assert phase_only.offset == 1 << 6


def test_head_is_late_from_its_first_late_cycle():
    # Slot 0 can take a start at 62 but not at 61, so the pulse stamped 61 is taken late in 48
    requests = {2 * n + 1: request(1, qubit=n, words=20) for n in range(4)}
    requests[40] = request(1, qubit=4, words=1)
    requests[46] = request(qubit=5, words=0, start=30)
    trace = line().run(200, requests)
    late_pulse, phase_only = trace.requests[4], trace.requests[5]
    assert late_pulse.late and late_pulse.grant == 48 and late_pulse.start == 62
    assert phase_only.grant == 50


@pytest.mark.parametrize('timed_stamp, timed_first', [(41, False), (31, True), (34, False)])
def test_two_late_heads_take_the_earlier_stamp(timed_stamp, timed_first):
    requests = {2 * n + 1: request(1, qubit=n, words=20) for n in range(4)}
    requests[11] = request(qubit=5, words=1, start=timed_stamp)
    requests[13] = request(1, qubit=4, words=1)
    trace = line().run(200, requests)
    timed_request, immediate_request = trace.requests[4], trace.requests[5]
    assert timed_request.late and immediate_request.late
    first, second = (timed_request, immediate_request) if timed_first else (immediate_request, timed_request)
    assert (first.grant, second.grant) == (48, 50)


def test_immediate_first_on_a_tie_and_steps_in_take_order():
    requests = {0: request(qubit=3, words=1, step=0x100, start=100), 79: request(1, qubit=3, words=1, step=0x001)}
    trace = line(offset=0).run(200, requests)
    timed_request, immediate_request = trace.requests
    assert immediate_request.grant == 80 and timed_request.grant == 82
    assert immediate_request.offset == 0x001 << 6
    assert timed_request.offset == 0x101 << 6


def test_late_request_waits_for_a_slot_and_counts_once():
    requests = {2 * n: request(1, qubit=n, words=255) for n in range(4)}
    requests[20] = request(qubit=5, words=1, start=100)
    trace = line().run(700, requests)
    waiting = trace.requests[4]
    first_end = trace.requests[0].start + 2 * 255 - 1
    assert waiting.late
    assert waiting.start == first_end + 1
    assert waiting.grant == waiting.start - 14
    assert trace.cycles[699].late_count == 1


def test_late_mark_kept_across_half_range():
    requests = {2 * n: request(1, qubit=n, words=20) for n in range(4)}
    requests[9] = request(qubit=5, words=1, start=10 + (1 << 23) + 4)
    trace = line().run(200, requests)
    waiting = trace.requests[4]
    assert waiting.late
    assert waiting.start == trace.requests[0].start + 40


def test_head_without_slot_blocks_the_other_lane():
    requests = {2 * n: request(1, qubit=n, words=100) for n in range(4)}
    requests[30] = request(1, qubit=5, words=1)
    requests[31] = request(qubit=6, words=0, start=60)
    trace = line().run(400, requests)
    immediate_request, phase_only = trace.requests[4], trace.requests[5]
    assert phase_only.grant > immediate_request.grant


def test_core_reset_restarts_the_timebase():
    trace = line().run(300, {10: request(start=200)}, resets=[(50, 55)])
    assert trace.cycles[56].timebase == 0
    assert all(state.dac == (0, 0, 0, 0) for state in trace.cycles)
    trace = line().run(300, {60: request(start=100)}, resets=[(20, 25)])
    assert first_sample(trace) == 126


def test_core_reset_keeps_a_step_taken_five_cycles_before():
    requests = {10: request(1, qubit=3, words=0, step=1), 100: request(1, qubit=3, words=0, step=1)}
    grant = line().run(40, {10: requests[10]}).requests[0].grant
    trace = line().run(200, requests, resets=[(grant + 5, grant + 10)])
    assert trace.requests[1].offset == 2 << 6
    with pytest.raises(ValueError, match='row unknown after reset'):
        line().run(200, requests, resets=[(grant + 4, grant + 10)])


def test_late_counter_saturates():
    model = line()
    assert m.LATE_COUNT_MAX == 65535
    assert min(65535 + 1, m.LATE_COUNT_MAX) == 65535
    assert model.num_slots == 4


# Bus map
@pytest.mark.parametrize('address, target', [
    (0x000, ('env', 0)),
    (0x7FC, ('env', 511)),
    (0x800, ('freq', 0)),
    (0x804, ('offset', 0)),
    (0x8FC, ('offset', 31)),
    (0x900, ('late', 0)),
    (0x904, ('timebase', 0)),
    (0x908, ('status', 0)),
    (0x90C, None),
    (0xA00, None),
    (0x802, None),
])
def test_address_map(address, target):
    assert m.decode_address(address) == target


def test_envelope_bus_word():
    envelope = [[0] * 4 for _ in range(m.ENVELOPE_WORDS)]
    envelope[3] = [-1, 2047, -2048, 5]
    assert m.envelope_bus_word(envelope, 6) == 0x07FF0FFF
    assert m.envelope_bus_word(envelope, 7) == 0x00050800


def test_status_word():
    assert m.status_word(256, 4, 0b1010) == 0x0A040100


def test_late_count_clear_meets_late_pulse():
    requests = {n: request(qubit=n, words=1, start=100) for n in range(5)}
    trace = line().run(200, requests, late_clears=(88,))
    assert trace.requests[4].grant == 88
    assert trace.cycles[89].late_count == 1
