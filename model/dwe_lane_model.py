"""Reference model of one dwe_lane at its cell and result ports."""

import numpy as np

import dwe_model as m

LIMIT = 127


class LaneStream:
    """Scaled cell values, known flags and data bits of one lane's tile."""

    FLAG_NOISE_OFF = 1 << 12

    def __init__(self, last, seed=1, noise_shift=0, noise=True, amp_i=0, amp_q=0,
                 sig_mask=0xFF, sig_match=0, dbits=0, known=0, bits=0):
        if not -32767 <= amp_i <= 32767 or not -32767 <= amp_q <= 32767:
            raise ValueError("signal amplitude out of range")
        self.last = last & 0xFF
        self.seed = seed & m.MASK32
        self.noise_shift = noise_shift & 0xF
        self.noise = bool(noise)
        self.amp_i = amp_i
        self.amp_q = amp_q
        self.sig_mask = sig_mask & 0xFF
        self.sig_match = sig_match & 0xFF
        self.dbits = dbits & m.MASK32
        self.known = known & m.MASK32
        self.bits = bits & m.MASK32

    @property
    def symbols(self):
        return self.last + 1

    def words(self):
        """Seven 32-bit words, in the order of the bench's DESC operation."""
        flags = self.noise_shift << 8
        if not self.noise:
            flags |= self.FLAG_NOISE_OFF
        return [
            self.last | flags,
            self.seed,
            (self.amp_q & 0xFFFF) << 16 | (self.amp_i & 0xFFFF),
            self.sig_match << 8 | self.sig_mask,
            self.dbits,
            self.known,
            self.bits,
        ]

    @classmethod
    def from_words(cls, words):
        return cls(last=words[0] & 0xFF, seed=words[1],
                   noise_shift=(words[0] >> 8) & 0xF,
                   noise=not words[0] & cls.FLAG_NOISE_OFF,
                   amp_i=int(m.sext16(words[2])), amp_q=int(m.sext16(words[2] >> 16)),
                   sig_mask=words[3] & 0xFF, sig_match=(words[3] >> 8) & 0xFF,
                   dbits=words[4], known=words[5], bits=words[6])

    def aiding(self, symbol):
        """(known, bit) of a symbol."""
        position = symbol & 31
        return bool((self.known >> position) & 1), int((self.bits >> position) & 1)

    def cells(self, symbol, beats=None):
        """Scaled I and Q of the given beats of a symbol, each within +-127."""
        if beats is None:
            beats = np.arange(m.BEATS)
        beats = np.asarray(beats, dtype=np.int64)
        if self.noise:
            index = ((symbol & 0xFF) << 8) | beats
            mixed = (index * 0x9E3779B1) & m.MASK32
            h = (np.uint32(self.seed) ^ mixed.astype(np.uint32)).astype(np.uint32)
            h = np.where(h == 0, np.uint32(0x6D2B79F5), h).astype(np.uint32)
            h = m.xorshift32(m.xorshift32(h)).astype(np.int64)
            noise_i = sext8(h) >> self.noise_shift
            noise_q = sext8(h >> 8) >> self.noise_shift
        else:
            noise_i = np.zeros(len(beats), dtype=np.int64)
            noise_q = np.zeros(len(beats), dtype=np.int64)
        sign = -1 if (self.dbits >> (symbol & 31)) & 1 else 1
        selected = (beats & self.sig_mask) == self.sig_match
        value_i = noise_i + np.where(selected, sign * self.amp_i, 0)
        value_q = noise_q + np.where(selected, sign * self.amp_q, 0)
        return np.clip(value_i, -LIMIT, LIMIT), np.clip(value_q, -LIMIT, LIMIT)


def sext8(x):
    x = np.asarray(x, dtype=np.int64) & 0xFF
    return np.where(x >= 0x80, x - 0x100, x)


class Result:
    """One final-pass result at the lane's output."""

    def __init__(self, beat, metric, state, value_i, value_q):
        self.beat = beat
        self.metric = metric
        self.state = state
        self.value_i = value_i
        self.value_q = value_q

    def word(self):
        """{beat, state, metric, Q, I} as 64 bits, state in an 8-bit field."""
        return (self.beat << 56 | self.state << 48 | (self.metric & 0xFFFF) << 32
                | (self.value_q & 0xFFFF) << 16 | (self.value_i & 0xFFFF))

    def __eq__(self, other):
        return self.word() == other.word()

    def __repr__(self):
        return "Result(beat=%d, metric=%d, state=%d, i=%d, q=%d)" % (
            self.beat, self.metric, self.state, self.value_i, self.value_q)


class LaneModel:
    """One lane's records and its result stream.

    Beats must come as the top's ingress sends them: a tile is symbols 0 to
    last, each beats 0 to 255 in order, and it may end early on a close
    marker or a reset, after which the next beat is beat 0 of symbol 0.
    Results are the final-pass beats in the order they were driven.
    """

    def __init__(self, states=m.STATES):
        self.states = states
        self.records = np.zeros((m.BEATS, states, 2), dtype=np.int64)
        self.results = []
        self.stream = None
        self.expected = (0, 0)
        self.closes = 0

    def start(self, stream):
        if self.stream is not None:
            raise ValueError("a new tile before the last one ended")
        self.stream = stream
        self.expected = (0, 0)

    def beats(self, symbol, first_beat, count):
        """Drive count beats of the running tile from (symbol, first_beat) on.

        A run may cross into the next symbol. The beats of one symbol are
        updated together, since the cells of a pass are independent.
        """
        stream = self.stream
        if stream is None:
            raise ValueError("no tile running")
        if (symbol, first_beat) != self.expected:
            raise ValueError("beat (%d, %d) out of order, expected %s"
                             % (symbol, first_beat, self.expected))
        while count > 0:
            take = min(count, m.BEATS - first_beat)
            beats = np.arange(first_beat, first_beat + take)
            value_i, value_q = stream.cells(symbol, beats)
            known, bit = stream.aiding(symbol)
            acc = self.records[beats]
            metric, best, best_i, best_q = m.hypothesis_update(
                acc, value_i, value_q, known, bit, symbol == 0, self.states)
            self.records[beats] = acc
            if symbol == stream.last:
                for n, beat in enumerate(beats):
                    self.results.append(Result(int(beat), int(metric[n]), int(best[n]),
                                               int(best_i[n]), int(best_q[n])))
            count -= take
            first_beat += take
            if first_beat == m.BEATS:
                if symbol == stream.last:
                    self.stream = None
                    self.expected = (0, 0)
                    if count:
                        raise ValueError("beats beyond the tile's last symbol")
                    return
                symbol += 1
                first_beat = 0
            self.expected = (symbol, first_beat)

    def close(self):
        """Close marker: no cell and no record access, the tile ends."""
        if self.stream is None:
            raise ValueError("close marker with no tile running")
        self.closes += 1
        self.stream = None
        self.expected = (0, 0)

    def reset(self):
        """Records survive a reset, but the next tile starts from symbol 0."""
        self.stream = None
        self.expected = (0, 0)

    def tile(self, stream):
        """A whole tile without a break."""
        self.start(stream)
        self.beats(0, 0, stream.symbols * m.BEATS)
