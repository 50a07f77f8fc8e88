"""Bit-accurate reference model of the Namangan-DWE egress stream."""

import numpy as np

STATES = 8
CELLS = 1024
BEATS = 256
LIST_SIZE = 32
MASK32 = 0xFFFFFFFF

# Register addresses
REG_ID = 0x00
REG_STATUS = 0x01
REG_TILE = 0x02
REG_ERRORS = 0x03
REG_COUNT = 0x04
REG_AID_ADDR = 0x08
REG_AID_LO = 0x09
REG_AID_HI = 0x0A
ID_VALUE = 0x44574531

TILE_FIELDS_MASK = 0x1F1FFFFF

# Stage table: west acceptance of a final-pass beat to east acceptance of its map beat
LATENCY_CYCLES = 15

# Egress kinds
KIND_MAP = 0
KIND_LIST = 1
KIND_SUMMARY = 2


def scale(x, shift):
    """Ingress scaling of one signed 16-bit value: round half away from zero, saturate to +-127."""
    if shift == 0:
        r = x
    elif x >= 0:
        r = (x + (1 << (shift - 1))) >> shift
    else:
        r = (x + (1 << (shift - 1)) - 1) >> shift
    return min(127, max(-127, r))


def scale_array(x, shift):
    x = np.asarray(x, dtype=np.int64)
    if shift == 0:
        r = x
    else:
        half = 1 << (shift - 1)
        r = np.where(x >= 0, (x + half) >> shift, (x + half - 1) >> shift)
    return np.clip(r, -127, 127)


def wrap16(x):
    return ((np.asarray(x, dtype=np.int64) + 0x8000) & 0xFFFF) - 0x8000


def magnitude(ci, cq):
    ai = np.abs(np.asarray(ci, dtype=np.int64))
    aq = np.abs(np.asarray(cq, dtype=np.int64))
    return np.maximum(ai, aq) + (np.minimum(ai, aq) >> 1)


def sext16(x):
    x = np.asarray(x, dtype=np.int64) & 0xFFFF
    return np.where(x >= 0x8000, x - 0x10000, x)


# Cell data generator
#
# The testbench computes the same values, so that only the tile descriptors
# travel through the case files.

def xorshift32(h):
    h = np.asarray(h, dtype=np.uint32)
    h = h ^ (h << np.uint32(13))
    h = h ^ (h >> np.uint32(17))
    h = h ^ (h << np.uint32(5))
    return h


class Descriptor:
    """Tile setup and the parameters of its cell data."""

    FLAG_NOISE_OFF = 1 << 4
    FLAG_PATTERN = 1 << 5

    def __init__(self, tile, last, satellite=0, shift=0, aiding=False,
                 seed=1, noise_shift=8, noise=True, pattern=False,
                 amp_i=0, amp_q=0, dbits=0, pattern_a=0, pattern_b=0,
                 sig_mask=0x3FF, sig_match=0):
        self.tile = tile & 0xFF
        self.last = last & 0xFF
        self.satellite = satellite & 0x1F
        self.shift = shift & 0xF
        self.aiding = bool(aiding)
        self.seed = seed & MASK32
        self.noise_shift = noise_shift & 0xF
        self.noise = bool(noise)
        self.pattern = bool(pattern)
        self.amp_i = amp_i
        self.amp_q = amp_q
        self.dbits = dbits & MASK32
        self.pattern_a = pattern_a & MASK32
        self.pattern_b = pattern_b & MASK32
        self.sig_mask = sig_mask & 0x3FF
        self.sig_match = sig_match & 0x3FF

    @property
    def tile_reg(self):
        return (self.tile
                | self.last << 8
                | self.satellite << 16
                | self.shift << 24
                | int(self.aiding) << 28)

    def flags(self):
        value = self.noise_shift
        if not self.noise:
            value |= self.FLAG_NOISE_OFF
        if self.pattern:
            value |= self.FLAG_PATTERN
        return value

    def words(self):
        """Eight 32-bit words, in the order of the DESC operation."""
        return [
            self.tile_reg,
            self.seed,
            self.sig_mask << 16 | self.sig_match,
            self.flags(),
            self.dbits,
            (self.amp_q & 0xFFFF) << 16 | (self.amp_i & 0xFFFF),
            self.pattern_a,
            self.pattern_b,
        ]

    def symbol_cells(self, symbol, cells=None):
        """Raw 16-bit I and Q of the cells of one symbol, as signed integers."""
        if cells is None:
            cells = np.arange(CELLS)
        cells = np.asarray(cells, dtype=np.int64)
        if self.noise:
            index = ((symbol & 0xFF) << 10) | cells
            mixed = (index * 0x9E3779B1) & MASK32
            h = (np.uint32(self.seed) ^ mixed.astype(np.uint32)).astype(np.uint32)
            h = np.where(h == 0, np.uint32(0x6D2B79F5), h).astype(np.uint32)
            h = xorshift32(xorshift32(h)).astype(np.int64)
            noise_i = sext16(h) >> self.noise_shift
            noise_q = sext16(h >> 16) >> self.noise_shift
        else:
            noise_i = np.zeros(len(cells), dtype=np.int64)
            noise_q = np.zeros(len(cells), dtype=np.int64)

        if self.pattern:
            word = self.pattern_b if symbol & 1 else self.pattern_a
            sig_i = int(sext16(word))
            sig_q = int(sext16(word >> 16))
        else:
            negate = (self.dbits >> (symbol & 31)) & 1
            sig_i = int(sext16(self.amp_i))
            sig_q = int(sext16(self.amp_q))
            if negate:
                sig_i = -sig_i
                sig_q = -sig_q
        selected = (cells & self.sig_mask) == self.sig_match
        value_i = np.clip(noise_i + np.where(selected, sig_i, 0), -32768, 32767)
        value_q = np.clip(noise_q + np.where(selected, sig_q, 0), -32768, 32767)
        return value_i, value_q

    def cached_cells(self, symbol):
        cache = self.__dict__.setdefault("_cells", {})
        if symbol not in cache:
            cache[symbol] = self.symbol_cells(symbol)
        return cache[symbol]

    def beat_data(self, symbol, beat):
        value_i, value_q = self.symbol_cells(symbol, np.arange(4 * beat, 4 * beat + 4))
        data = 0
        for j in range(4):
            data |= ((int(value_q[j]) & 0xFFFF) << 16 | (int(value_i[j]) & 0xFFFF)) << (32 * j)
        return data


# Hypothesis update

def hypothesis_update(acc, value_i, value_q, known, bit, first, states=STATES):
    """One symbol for a set of cells.

    acc has shape (cells, states, 2) and holds signed 16-bit accumulators. It
    is replaced in place. Returns (metric, best state, best I, best Q).
    """
    if first:
        acc[:] = 0
    count = acc.shape[0]
    new_acc = np.zeros_like(acc)
    new_mag = np.zeros((count, states), dtype=np.int64)
    half = states // 2
    for t in range(states):
        d = t & 1
        e = bit if known else d
        sign = -1 if e else 1
        p0 = t >> 1
        p1 = (t >> 1) | half
        c0_i = wrap16(acc[:, p0, 0] + sign * value_i)
        c0_q = wrap16(acc[:, p0, 1] + sign * value_q)
        c1_i = wrap16(acc[:, p1, 0] + sign * value_i)
        c1_q = wrap16(acc[:, p1, 1] + sign * value_q)
        m0 = magnitude(c0_i, c0_q)
        m1 = magnitude(c1_i, c1_q)
        take1 = m1 > m0
        new_acc[:, t, 0] = np.where(take1, c1_i, c0_i)
        new_acc[:, t, 1] = np.where(take1, c1_q, c0_q)
        new_mag[:, t] = np.where(take1, m1, m0)
    acc[:] = new_acc
    best = np.argmax(new_mag, axis=1)
    rows = np.arange(count)
    metric = new_mag[rows, best]
    return metric, best, new_acc[rows, best, 0], new_acc[rows, best, 1]


# Egress beat encoding

def map_beat(best_i, best_q):
    data = 0
    for j in range(4):
        data |= ((int(best_q[j]) & 0xFFFF) << 16 | (int(best_i[j]) & 0xFFFF)) << (32 * j)
    return data


def list_entry(metric, cell, state):
    return (metric & 0xFFFF) | (cell & 0x3FF) << 16 | (state & 0x7) << 26 | 1 << 31


def top_list(candidates):
    """candidates: (metric, cell, state) tuples. Returns the 32 best, in rank order."""
    return sorted(candidates, key=lambda entry: (-entry[0], entry[1]))[:LIST_SIZE]


def list_beats(candidates):
    entries = [list_entry(*entry) for entry in top_list(candidates)]
    entries += [0] * (LIST_SIZE - len(entries))
    beats = []
    for k in range(LIST_SIZE // 4):
        data = 0
        for m in range(4):
            data |= entries[4 * k + m] << (32 * m)
        beats.append(data)
    return beats


def summary_beat(tile, last, satellite, failed=False, errors=(False, False, False),
                 error_symbol=0, error_beat=0, noise_floor=0):
    tile_error, symbol_error, beat_error = errors
    return (tile & 0xFF
            | (last & 0xFF) << 8
            | (satellite & 0x1F) << 16
            | int(failed) << 24
            | int(tile_error) << 25
            | int(symbol_error) << 26
            | int(beat_error) << 27
            | (error_symbol & 0xFF) << 32
            | (error_beat & 0xFF) << 40
            | (noise_floor & 0xFFFF) << 48)


class Beat:
    """One ingress beat: its tag and the descriptor that gives its data."""

    def __init__(self, descriptor, tag_tile, symbol, beat):
        self.descriptor = descriptor
        self.tag = (tag_tile & 0xFF, symbol & 0xFF, beat & 0xFF)


class RunningTile:
    """A queued or running tile with its records and its final-pass results."""

    def __init__(self, descriptor, aid_table, states):
        self.descriptor = descriptor
        self.config = TileConfig.from_reg(descriptor.tile_reg)
        self.states = states
        self.known = np.zeros(BEATS, dtype=bool)
        self.bits = np.zeros(BEATS, dtype=np.int64)
        if self.config.aiding:
            for symbol in range(self.config.last + 1):
                word = aid_table[symbol]
                if word is None:
                    raise ValueError("aiding word %d read before it was written" % symbol)
                self.known[symbol] = (word >> (2 * self.config.satellite + 1)) & 1
                self.bits[symbol] = (word >> (2 * self.config.satellite)) & 1
        self.acc = np.zeros((CELLS, states, 2), dtype=np.int64)
        self.group = None
        self.candidates = []
        self.metric_sum = 0

    def add_beat(self, symbol, beat, value_i, value_q):
        """Queue one beat's scaled cells; beats of one symbol are updated together."""
        if self.group is not None and self.group[0] != symbol:
            raise ValueError("symbol %d started before symbol %d was flushed" % (symbol, self.group[0]))
        if self.group is None:
            self.group = (symbol, [], [], [])
        self.group[1].append(beat)
        self.group[2].extend(value_i)
        self.group[3].extend(value_q)

    def flush(self):
        """Update the queued beats and return the final-pass map beats."""
        if self.group is None:
            return []
        symbol, beats, value_i, value_q = self.group
        self.group = None
        cells = np.concatenate([np.arange(4 * b, 4 * b + 4) for b in beats])
        acc = self.acc[cells]
        metric, best, best_i, best_q = hypothesis_update(
            acc, np.array(value_i), np.array(value_q),
            bool(self.known[symbol]), int(self.bits[symbol]), symbol == 0, self.states)
        self.acc[cells] = acc
        if symbol != self.config.last:
            return []
        out = []
        for n, b in enumerate(beats):
            window = slice(4 * n, 4 * n + 4)
            out.append(map_beat(best_i[window], best_q[window]))
            for j in range(4):
                self.candidates.append((int(metric[4 * n + j]), 4 * b + j, int(best[4 * n + j])))
                self.metric_sum += int(metric[4 * n + j])
        return out


class TileConfig:
    def __init__(self, tile, last, satellite, shift, aiding):
        self.tile = tile
        self.last = last
        self.satellite = satellite
        self.shift = shift
        self.aiding = aiding

    @classmethod
    def from_reg(cls, value):
        return cls(value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0x1F,
                   (value >> 24) & 0xF, bool((value >> 28) & 1))


class Engine:
    """Functional model of the engine as seen at its ports and registers.

    Ingress beats are consumed as far as the tile queue allows, so the model
    shows the state after every offered beat has been taken. Egress beats are
    (kind, last, data) in the order the east port sends them.
    """

    def __init__(self, states=STATES):
        self.states = states
        self.aid_table = [None] * BEATS
        self.egress = []
        self.count_completed = 0
        self.count_failed = 0
        self.updates = 0
        self.clock = 0
        self.output_free = 0
        self.final_start = 0
        self.reset()

    def reset(self):
        self.queue = []
        self.pending = []
        self.dropping = False
        self.expected = (0, 0)
        self.errors = 0
        self.count_completed = 0
        self.count_failed = 0
        self.aid_addr = 0
        self.aid_lo = 0
        self.tile_reg = 0

    # Register port

    def reg_write(self, addr, value):
        value &= MASK32
        if addr == REG_TILE:
            if len(self.queue) >= 2:
                self.errors |= 1
            else:
                self.tile_reg = value & TILE_FIELDS_MASK
                self.queue.append(RunningTile(Descriptor.from_reg(value), self.aid_table, self.states))
                if len(self.queue) == 1:
                    self.expected = (0, 0)
                self.run()
        elif addr == REG_ERRORS:
            self.errors &= ~value & 0x3
        elif addr == REG_AID_ADDR:
            self.aid_addr = value & 0xFF
        elif addr == REG_AID_LO:
            self.aid_lo = value
        elif addr == REG_AID_HI:
            for tile in self.queue:
                if tile.config.aiding and self.aid_addr <= tile.config.last:
                    raise ValueError("aiding word %d written while a tile that reads it is queued"
                                     % self.aid_addr)
            self.aid_table[self.aid_addr] = value << 32 | self.aid_lo
            self.aid_addr = (self.aid_addr + 1) & 0xFF

    def reg_read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_STATUS:
            value = 0
            if self.queue:
                value |= 1 | self.queue[0].config.tile << 8
            if len(self.queue) > 1:
                value |= 2 | self.queue[1].config.tile << 16
            if self.dropping:
                value |= 8
            return value
        if addr == REG_TILE:
            return self.tile_reg
        if addr == REG_ERRORS:
            return self.errors
        if addr == REG_COUNT:
            return (self.count_failed & 0xFFFF) << 16 | (self.count_completed & 0xFFFF)
        if addr == REG_AID_ADDR:
            return self.aid_addr
        if addr == REG_AID_LO:
            return self.aid_word(self.aid_addr) & MASK32
        if addr == REG_AID_HI:
            value = self.aid_word(self.aid_addr) >> 32
            self.aid_addr = (self.aid_addr + 1) & 0xFF
            return value
        return 0

    def aid_word(self, addr):
        word = self.aid_table[addr]
        if word is None:
            raise ValueError("aiding word %d read before it was written" % addr)
        return word

    # Ingress

    def offer(self, beats):
        self.pending.extend(beats)
        self.run()

    def run(self):
        while self.pending:
            beat = self.pending[0]
            if not self.queue:
                return
            tile = self.queue[0]
            if self.dropping:
                if beat.tag == (tile.config.tile, 0, 0):
                    self.dropping = False
                    self.expected = (0, 0)
                else:
                    self.pending.pop(0)
                    self.clock += 1
                continue
            want = (tile.config.tile,) + self.expected
            if beat.tag != want:
                errors = tuple(beat.tag[n] != want[n] for n in range(3))
                self.close(tile, failed=True, errors=errors)
                self.errors |= 2
                self.dropping = True
                continue
            self.pending.pop(0)
            self.process(tile, beat)

    def process(self, tile, beat):
        _, symbol, b = beat.tag
        if symbol == tile.config.last and b == 0:
            self.clock = max(self.clock, self.output_free)
            self.final_start = self.clock
        self.clock += 1
        self.updates += 4
        value_i, value_q = beat.descriptor.cached_cells(symbol)
        window = slice(4 * b, 4 * b + 4)
        tile.add_beat(symbol, b,
                      scale_array(value_i[window], tile.config.shift),
                      scale_array(value_q[window], tile.config.shift))
        if b == BEATS - 1:
            self.emit_maps(tile)
            if symbol == tile.config.last:
                self.close(tile)
                self.expected = (0, 0)
                return
            self.expected = (symbol + 1, 0)
        else:
            self.expected = (symbol, b + 1)

    def emit_maps(self, tile):
        for data in tile.flush():
            self.egress.append((KIND_MAP, 0, data))

    def close(self, tile, failed=False, errors=(False, False, False)):
        self.emit_maps(tile)
        self.clock = max(self.clock, self.output_free)
        maps = len(tile.candidates) // 4
        tail = 1 if failed else 1 + LIST_SIZE // 4
        start = self.final_start if maps else self.clock
        self.output_free = max(start + maps, self.clock) + LATENCY_CYCLES + tail
        config = tile.config
        if failed:
            error_symbol, error_beat = self.expected
            self.count_failed += 1
        else:
            error_symbol, error_beat = 0, 0
            for data in list_beats(tile.candidates):
                self.egress.append((KIND_LIST, 0, data))
            self.count_completed += 1
        self.egress.append((KIND_SUMMARY, 1, summary_beat(
            config.tile, config.last, config.satellite, failed, errors,
            error_symbol, error_beat, tile.metric_sum >> 10)))
        self.queue.pop(0)

    def core_reset(self):
        # Final-pass beats already processed may have left before the reset, so
        # they stay in the stream as a prefix that the testbench may see.
        for tile in self.queue:
            self.emit_maps(tile)
        self.reset()

    # Figures

    def figures(self):
        """Update rate and latency with ig_valid and eg_ready always high.

        The rate counts one beat a cycle, held back only where the output rule
        makes a final pass wait for the previous summary. The sorter's drain
        before the list is not modelled, so the rate is an upper bound.
        """
        rate = self.updates / self.clock if self.clock else 0.0
        return {"update_rate": rate, "latency_cycles": LATENCY_CYCLES}


def descriptor_from_reg(value):
    config = TileConfig.from_reg(value)
    return Descriptor(config.tile, config.last, config.satellite, config.shift, config.aiding)


Descriptor.from_reg = staticmethod(descriptor_from_reg)
