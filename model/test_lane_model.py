"""Hand-worked checks of the lane model and its generated cases."""

import os
import random

import numpy as np
import pytest

import dwe_model as m
import gen_lane_cases as g
from dwe_lane_model import LaneModel, LaneStream


def plain_update(records, beat, value_i, value_q, known, bit, first, states=m.STATES):
    """The hypothesis update for one cell, written out with plain integers."""
    def wrap(x):
        return ((x + 0x8000) & 0xFFFF) - 0x8000

    def magnitude(ci, cq):
        return max(abs(ci), abs(cq)) + (min(abs(ci), abs(cq)) >> 1)

    old = [(0, 0)] * states if first else records[beat]
    new = []
    for t in range(states):
        sign = -1 if (bit if known else t & 1) else 1
        picks = []
        for p in (t >> 1, (t >> 1) | states // 2):
            ci = wrap(old[p][0] + sign * value_i)
            cq = wrap(old[p][1] + sign * value_q)
            picks.append((magnitude(ci, cq), ci, cq))
        new.append(picks[1] if picks[1][0] > picks[0][0] else picks[0])
    records[beat] = [(ci, cq) for _, ci, cq in new]
    best = max(range(states), key=lambda t: (new[t][0], -t))
    return new[best][0], best, new[best][1], new[best][2]


# Cell generator

def test_generator_is_stable():
    stream = LaneStream(last=0, seed=0x12345678, noise_shift=0)
    value_i, value_q = stream.cells(0, [0])
    h = m.xorshift32(m.xorshift32(np.uint32(0x12345678)))
    byte_i = int(h) & 0xFF
    byte_q = (int(h) >> 8) & 0xFF
    assert int(value_i[0]) == max(-127, byte_i - 256 if byte_i >= 128 else byte_i)
    assert int(value_q[0]) == max(-127, byte_q - 256 if byte_q >= 128 else byte_q)


def test_generator_saturates_and_follows_data_bits():
    stream = LaneStream(last=1, noise=False, amp_i=300, amp_q=-5, sig_mask=0x03,
                        sig_match=2, dbits=0b10)
    value_i, value_q = stream.cells(0)
    assert (int(value_i[2]), int(value_q[2])) == (127, -5)
    assert (int(value_i[6]), int(value_q[6])) == (127, -5)
    assert int(np.abs(value_i).sum()) == 64 * 127
    value_i, value_q = stream.cells(1)
    assert (int(value_i[2]), int(value_q[2])) == (-127, 5)


def test_generator_covers_the_range():
    stream = LaneStream(last=0, seed=0xE77E0000, noise_shift=0)
    values = set()
    for symbol in range(8):
        value_i, value_q = stream.cells(symbol)
        values.update(int(v) for v in value_i)
        values.update(int(v) for v in value_q)
    assert min(values) == -127 and max(values) == 127


def test_stream_words_round_trip():
    stream = LaneStream(last=5, seed=0xABCDEF01, noise_shift=3, amp_i=-400, amp_q=77,
                        sig_mask=0x0F, sig_match=3, dbits=0x1234, known=0x5678, bits=0x9ABC)
    copy = LaneStream.from_words(stream.words())
    for symbol in (0, 5):
        assert np.array_equal(np.array(stream.cells(symbol)), np.array(copy.cells(symbol)))
        assert stream.aiding(symbol) == copy.aiding(symbol)


def test_amplitude_range():
    with pytest.raises(ValueError):
        LaneStream(last=0, amp_i=-32768)


# Lane model

def test_one_symbol_hand_worked():
    lane = LaneModel()
    lane.tile(LaneStream(last=0, noise=False, amp_i=127, amp_q=-127, sig_mask=0xFF, sig_match=9))
    result = lane.results[9]
    assert (result.beat, result.metric, result.state, result.value_i, result.value_q) == (9, 190, 0, 127, -127)
    assert lane.results[8].metric == 0


def test_known_bit_one_negates():
    lane = LaneModel()
    lane.tile(LaneStream(last=0, noise=False, amp_i=40, amp_q=10, sig_mask=0, sig_match=0,
                         known=1, bits=1))
    assert (lane.results[0].value_i, lane.results[0].value_q) == (-40, -10)


def test_record_changes_sign():
    # Signal negated on symbols 0 and 1, known bits 0: -A, -2A, -A, 0, +A
    lane = LaneModel()
    lane.tile(LaneStream(last=4, noise=False, amp_i=100, amp_q=-30, sig_mask=0, sig_match=0,
                         dbits=0b00011, known=0b11111, bits=0))
    assert (lane.results[0].value_i, lane.results[0].value_q) == (100, -30)
    assert lane.records[0, :, 0].tolist() == [100] * m.STATES


def test_full_tile_reaches_the_limits():
    lane = LaneModel()
    lane.tile(LaneStream(last=255, noise=False, amp_i=127, amp_q=-127, sig_mask=0, sig_match=0,
                         known=m.MASK32))
    result = lane.results[17]
    assert (result.value_i, result.value_q, result.metric) == (32512, -32512, 48768)


def test_best_state_from_unknown_symbols():
    # Symbol 0 known, then the signal negated on symbols 2 and 3: state 0b011
    lane = LaneModel()
    lane.tile(LaneStream(last=3, noise=False, amp_i=100, amp_q=0, sig_mask=0, sig_match=0,
                         dbits=0b1100, known=0b0001, bits=0))
    assert lane.results[0].state == 3
    assert lane.results[0].value_i == 400


def test_matches_plain_update():
    rng = random.Random(7)
    lane = LaneModel()
    records = [None] * m.BEATS
    expected = []
    for n in range(6):
        stream = LaneStream(last=rng.randrange(4), seed=rng.getrandbits(32),
                            noise_shift=rng.randrange(3), amp_i=rng.randrange(-200, 200),
                            amp_q=rng.randrange(-200, 200), sig_mask=0x03, sig_match=n % 4,
                            dbits=rng.getrandbits(32), known=rng.getrandbits(32),
                            bits=rng.getrandbits(32))
        lane.tile(stream)
        for symbol in range(stream.symbols):
            value_i, value_q = stream.cells(symbol)
            known, bit = stream.aiding(symbol)
            for beat in range(m.BEATS):
                result = plain_update(records, beat, int(value_i[beat]), int(value_q[beat]),
                                      known, bit, symbol == 0)
                if symbol == stream.last:
                    expected.append((beat,) + result)
    got = [(r.beat, r.metric, r.state, r.value_i, r.value_q) for r in lane.results]
    assert got == expected


def test_close_and_reset_end_the_tile():
    lane = LaneModel()
    stream = LaneStream(last=2)
    lane.start(stream)
    lane.beats(0, 0, 300)
    with pytest.raises(ValueError):
        lane.beats(1, 45, 1)
    lane.close()
    with pytest.raises(ValueError):
        lane.close()
    lane.start(stream)
    lane.beats(0, 0, 3 * m.BEATS - 10)
    assert len(lane.results) == m.BEATS - 10
    lane.reset()
    lane.tile(LaneStream(last=0))
    assert len(lane.results) == 2 * m.BEATS - 10


def test_tile_must_end_before_the_next():
    lane = LaneModel()
    lane.start(LaneStream(last=1))
    lane.beats(0, 0, 10)
    with pytest.raises(ValueError):
        lane.start(LaneStream(last=0))
    with pytest.raises(ValueError):
        lane.beats(0, 10, 2 * m.BEATS)


# Generated cases

def test_result_words():
    case = g.LaneCase("words", m.STATES)
    stream = case.stream(last=0, noise=False, amp_i=-1, amp_q=2, sig_mask=0xFF, sig_match=255)
    case.tile(stream)
    word = case.model.results[255].word()
    assert word == (255 << 56 | 0 << 48 | 2 << 32 | 2 << 16 | 0xFFFF)


def test_failed_tile_results_stop_at_the_error():
    case = g.LaneCase("close", m.STATES)
    stream = case.stream(last=1)
    case.failed_tile(stream, 1, 37, pauses={(1, 10): 3})
    assert [r.beat for r in case.model.results] == list(range(37))
    assert case.words[-2] >> 24 == g.OP_CLOSE and case.words[-1] == 1 << 8 | 37


@pytest.mark.parametrize("name", [name for name, _ in g.RUNS])
def test_cases_are_current(name):
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "lane")
    case = g.build(name)
    with open(os.path.join(folder, name + "_result.hex")) as handle:
        stored = [line.strip() for line in handle if not line.startswith("//")]
    assert stored == ["%016x" % r.word() for r in case.model.results]
    with open(os.path.join(folder, name + ".hex")) as handle:
        stored = [int(line, 16) for line in handle if not line.startswith("//")]
    assert stored[2:] == case.words
