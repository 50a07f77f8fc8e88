"""Hand-worked checks of the reference model."""

import numpy as np
import pytest

import dwe_model as m


def run_cell(values, known=None, bits=None, shift=0, states=m.STATES):
    """Push raw (I, Q) values of one cell through the update, symbol by symbol."""
    acc = np.zeros((1, states, 2), dtype=np.int64)
    result = None
    for n, (value_i, value_q) in enumerate(values):
        y_i = m.scale_array([value_i], shift)
        y_q = m.scale_array([value_q], shift)
        is_known = bool(known[n]) if known is not None else False
        bit = int(bits[n]) if bits is not None else 0
        result = m.hypothesis_update(acc, y_i, y_q, is_known, bit, n == 0, states)
    metric, best, best_i, best_q = result
    return int(metric[0]), int(best[0]), int(best_i[0]), int(best_q[0]), acc[0]


def full_tile(engine, desc):
    beats = [m.Beat(desc, desc.tile, symbol, beat)
             for symbol in range(desc.last + 1) for beat in range(m.BEATS)]
    engine.offer(beats)


# Ingress scaling

@pytest.mark.parametrize("value, shift, expected", [
    (32767, 1, 127),
    (-32768, 1, -127),
    (8, 4, 1),
    (-8, 4, -1),
    (7, 4, 0),
    (-7, 4, 0),
    (24, 4, 2),
    (-24, 4, -2),
    (3, 1, 2),
    (-3, 1, -2),
    (1, 1, 1),
    (-1, 1, -1),
    (-2, 2, -1),
    (2, 2, 1),
    (32767, 15, 1),
    (-32768, 15, -1),
    (-16384, 15, -1),
    (16383, 15, 0),
    (5, 0, 5),
    (200, 0, 127),
    (-200, 0, -127),
    (-128, 0, -127),
])
def test_scale_hand_worked(value, shift, expected):
    assert m.scale(value, shift) == expected


def test_scale_array_matches_scalar():
    values = np.arange(-32768, 32768, 37)
    for shift in range(16):
        vector = m.scale_array(values, shift)
        for n in range(0, len(values), 50):
            assert int(vector[n]) == m.scale(int(values[n]), shift)


def test_plain_shift_would_bias():
    # +8 and -8 alternate: rounding gives +1 and -1, a plain shift 0 and -1
    assert m.scale(8, 4) + m.scale(-8, 4) == 0
    assert (8 >> 4) + (-8 >> 4) == -1


# Hypothesis update

def test_alternating_known_symbols_give_zero_metric():
    values = [(8, 8) if n % 2 == 0 else (-8, -8) for n in range(256)]
    metric, best, best_i, best_q, _ = run_cell(values, known=[1] * 256, bits=[0] * 256, shift=4)
    assert (metric, best, best_i, best_q) == (0, 0, 0, 0)


def test_saturated_known_symbols():
    values = [(32767, -32768)] * 256
    metric, best, best_i, best_q, _ = run_cell(values, known=[1] * 256, bits=[0] * 256, shift=1)
    assert (best_i, best_q) == (256 * 127, -256 * 127)
    assert metric == 32512 + (32512 >> 1)
    assert metric == 48768


def test_first_symbol_hand_worked():
    # y = (10, 4): even states take +y, odd states -y, all magnitudes 10 + 2
    metric, best, best_i, best_q, acc = run_cell([(10, 4)])
    assert (metric, best, best_i, best_q) == (12, 0, 10, 4)
    assert [tuple(acc[t]) for t in range(8)] == [(10, 4), (-10, -4)] * 4


def test_second_symbol_hand_worked():
    # Symbol 1, y = (-6, 0). State 1 (d = 1) from p0 = 0: (10, 4) - (-6, 0) = (16, 4),
    # magnitude 16 + 2 = 18. States 3, 5 and 7 tie at 18 and lose to the lower index.
    metric, best, best_i, best_q, acc = run_cell([(10, 4), (-6, 0)])
    assert (metric, best, best_i, best_q) == (18, 1, 16, 4)
    assert tuple(acc[0]) == (4, 4)
    assert tuple(acc[2]) == (-16, -4)


def test_compare_select_takes_p1_when_larger():
    # Bits 1, 0, 0, 0 give +80 and reach state 0 through p1 = 4; p0 = 0
    # carries bits 0, 0, 0 and only 40.
    values = [(-20, 0), (20, 0), (20, 0), (20, 0)]
    metric, best, best_i, best_q, acc = run_cell(values)
    assert (metric, best, best_i, best_q) == (80, 0, 80, 0)


def test_compare_select_tie_takes_p0():
    # Bits 0, 1, 0 give +60 in state 2; p0 = 1 and p1 = 5 both hold 40
    values = [(20, 0), (-20, 0), (20, 0)]
    metric, best, best_i, best_q, acc = run_cell(values)
    assert (metric, best, best_i, best_q) == (60, 2, 60, 0)


def test_known_bit_one_negates():
    values = [(10, -10)] * 3
    metric, best, best_i, best_q, _ = run_cell(values, known=[1, 1, 1], bits=[1, 1, 1])
    assert (metric, best_i, best_q) == (45, -30, 30)


def test_four_states():
    metric, best, best_i, best_q, acc = run_cell([(10, 4), (-6, 0)], states=4)
    assert (metric, best) == (18, 1)
    assert acc.shape == (4, 2)


# List, summary and noise floor

def test_list_order_and_ties():
    candidates = [(5, 9, 1), (5, 3, 2), (7, 100, 0), (0, 0, 0)]
    ranked = m.top_list(candidates)
    assert [entry[1] for entry in ranked] == [100, 3, 9, 0]
    assert m.list_entry(7, 100, 3) == 7 | 100 << 16 | 3 << 26 | 1 << 31


def test_all_zero_tile():
    engine = m.Engine()
    desc = m.Descriptor(tile=0x61, last=1, noise=False, pattern=True)
    engine.reg_write(m.REG_TILE, desc.tile_reg)
    full_tile(engine, desc)
    beats = engine.egress
    assert len(beats) == 265
    assert all(beat == (m.KIND_MAP, 0, 0) for beat in beats[:256])
    entries = []
    for kind, last, data in beats[256:264]:
        assert (kind, last) == (m.KIND_LIST, 0)
        entries += [(data >> (32 * n)) & m.MASK32 for n in range(4)]
    assert entries == [1 << 31 | cell << 16 for cell in range(32)]
    assert beats[264] == (m.KIND_SUMMARY, 1, 0x61 | 1 << 8)


def test_noise_floor_rounds_down():
    engine = m.Engine()
    # Cells 0 mod 4 carry +3 on every symbol: metric 3 there, 0 elsewhere
    desc = m.Descriptor(tile=1, last=0, noise=False, pattern=True,
                        pattern_a=3, pattern_b=3, sig_mask=3, sig_match=0)
    engine.reg_write(m.REG_TILE, desc.tile_reg)
    full_tile(engine, desc)
    summary = engine.egress[-1][2]
    assert summary >> 48 == (256 * 3) >> 10 == 0


# Tag check

def tile_desc(ident, last):
    return m.Descriptor(tile=ident, last=last, shift=6, seed=ident, noise_shift=3)


def test_mismatch_in_final_symbol():
    engine = m.Engine()
    a = tile_desc(0x10, 1)
    b = tile_desc(0x20, 0)
    engine.reg_write(m.REG_TILE, a.tile_reg)
    engine.reg_write(m.REG_TILE, b.tile_reg)
    beats = [m.Beat(a, 0x10, s, n) for s in range(2) for n in range(256) if (s, n) != (1, 100)]
    beats += [m.Beat(b, 0x20, 0, n) for n in range(256)]
    engine.offer(beats)
    out = engine.egress
    assert [kind for kind, _, _ in out[:100]] == [m.KIND_MAP] * 100
    kind, last, summary = out[100]
    assert (kind, last) == (m.KIND_SUMMARY, 1)
    assert summary & 0xFF == 0x10
    assert (summary >> 24) & 0xF == 0b1001
    assert (summary >> 32) & 0xFFFF == 1 | 100 << 8
    assert len(out) == 101 + 265
    assert out[-1][2] & (1 << 24) == 0
    assert engine.errors == 2
    assert engine.count_completed == 1 and engine.count_failed == 1


def test_extra_symbols_fail_the_next_tile():
    engine = m.Engine()
    a = tile_desc(0x10, 0)
    b = tile_desc(0x20, 0)
    c = tile_desc(0x30, 0)
    engine.reg_write(m.REG_TILE, a.tile_reg)
    engine.reg_write(m.REG_TILE, b.tile_reg)
    beats = [m.Beat(a, 0x10, s, n) for s in range(2) for n in range(256)]
    beats += [m.Beat(b, 0x20, 0, n) for n in range(256)]
    beats += [m.Beat(c, 0x30, 0, n) for n in range(256)]
    engine.offer(beats)
    assert len(engine.egress) == 266
    summary = engine.egress[-1][2]
    assert summary & 0xFF == 0x20
    assert (summary >> 24) & 0xF == 0b0111
    assert engine.reg_read(m.REG_STATUS) == 0x08
    engine.reg_write(m.REG_TILE, c.tile_reg)
    assert len(engine.egress) == 266 + 265
    assert engine.egress[-1][2] & 0x1FF_FFFF == 0x30


def test_held_beats_start_the_late_tile():
    engine = m.Engine()
    a = tile_desc(0x10, 0)
    b = tile_desc(0x20, 0)
    engine.reg_write(m.REG_TILE, a.tile_reg)
    beats = [m.Beat(a, 0x10, 0, n) for n in range(255)]
    beats += [m.Beat(b, 0x20, 0, n) for n in range(256)]
    engine.offer(beats)
    assert len(engine.egress) == 256
    assert (engine.egress[-1][2] >> 24) & 0xF == 0b1011
    assert (engine.egress[-1][2] >> 32) & 0xFFFF == 255 << 8
    engine.reg_write(m.REG_TILE, b.tile_reg)
    assert len(engine.egress) == 256 + 265


# Registers

def test_queue_full_and_rw1c():
    engine = m.Engine()
    for ident in (1, 2, 3):
        engine.reg_write(m.REG_TILE, ident)
    assert engine.reg_read(m.REG_ERRORS) == 1
    assert engine.reg_read(m.REG_TILE) == 2
    assert engine.reg_read(m.REG_STATUS) == 0x020103
    engine.reg_write(m.REG_ERRORS, 2)
    assert engine.reg_read(m.REG_ERRORS) == 1
    engine.reg_write(m.REG_ERRORS, 1)
    assert engine.reg_read(m.REG_ERRORS) == 0


def test_aiding_port_wraps():
    engine = m.Engine()
    engine.reg_write(m.REG_AID_ADDR, 0x1FF)
    assert engine.reg_read(m.REG_AID_ADDR) == 0xFF
    engine.reg_write(m.REG_AID_LO, 0x11111111)
    engine.reg_write(m.REG_AID_HI, 0x22222222)
    assert engine.reg_read(m.REG_AID_ADDR) == 0
    engine.reg_write(m.REG_AID_ADDR, 0xFF)
    assert engine.reg_read(m.REG_AID_LO) == 0x11111111
    assert engine.reg_read(m.REG_AID_HI) == 0x22222222
    assert engine.reg_read(m.REG_AID_ADDR) == 0


# Cell data generator

def test_generator_is_stable():
    desc = m.Descriptor(tile=1, last=0, seed=0x12345678, noise_shift=0)
    value_i, value_q = desc.symbol_cells(0, [0, 1])
    h = np.uint32(0x12345678)
    h = m.xorshift32(m.xorshift32(h))
    assert int(value_i[0]) == int(m.sext16(int(h)))
    assert int(value_q[0]) == int(m.sext16(int(h) >> 16))
    data = desc.beat_data(0, 0)
    assert data & 0xFFFF == int(value_i[0]) & 0xFFFF
    assert (data >> 48) & 0xFFFF == int(value_q[1]) & 0xFFFF


def test_signal_follows_data_bits():
    desc = m.Descriptor(tile=1, last=0, noise=False, amp_i=100, amp_q=-50, dbits=0b10,
                        sig_mask=0x3FF, sig_match=7)
    value_i, value_q = desc.symbol_cells(0)
    assert (int(value_i[7]), int(value_q[7])) == (100, -50)
    assert int(np.abs(value_i).sum()) == 100
    value_i, value_q = desc.symbol_cells(1)
    assert (int(value_i[7]), int(value_q[7])) == (-100, 50)


def test_figures_back_to_back():
    engine = m.Engine()
    tiles = [tile_desc(0x40 + n, 3) for n in range(4)]
    engine.reg_write(m.REG_TILE, tiles[0].tile_reg)
    engine.reg_write(m.REG_TILE, tiles[1].tile_reg)
    for n, desc in enumerate(tiles):
        if n >= 2:
            engine.reg_write(m.REG_TILE, desc.tile_reg)
        full_tile(engine, desc)
    assert engine.figures() == {"update_rate": 4.0, "latency_cycles": 15}


def test_figures_one_symbol_tiles_wait_for_the_summary():
    engine = m.Engine()
    a = tile_desc(0x40, 0)
    b = tile_desc(0x41, 0)
    engine.reg_write(m.REG_TILE, a.tile_reg)
    engine.reg_write(m.REG_TILE, b.tile_reg)
    full_tile(engine, a)
    full_tile(engine, b)
    # b's final pass starts after a's summary, 256 + 15 + 8 + 1 cycles in
    assert engine.figures()["update_rate"] == pytest.approx(4 * 512 / (280 + 256))
