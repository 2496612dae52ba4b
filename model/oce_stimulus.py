"""Detector traffic for the testbench, generated from a seed exactly as tb/oce_tb.sv generates it."""

MASK32 = 0xFFFFFFFF


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def level(code):
    return 2 * code - 3


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


class Traffic:
    """One tributary's detector: symbol source, channel, noise, tags and decision delay.

    Each edge draws one word for the beat's valid; a beat then draws one word
    per sample (symbol code in bits 1:0, noise from bits 11:8). Decisions are
    the transmitted symbols, presented `delay` edges after their sample beat.
    From mute_from to mute_until the beats are drawn but not presented, and
    neither is a decision whose sample beat or own edge falls there.
    """

    def __init__(self, seed, delay, tag_start, taps, sparse_bits=0,
                 constant_until=0, constant_code=0, step_edge=None, step_taps=None,
                 wrong_from=None, wrong_until=None, mute_from=None, mute_until=None):
        assert seed & MASK32
        assert 1 <= delay <= 56
        self.state = seed & MASK32
        self.delay = delay
        self.tag = tag_start & 63
        self.taps = list(taps)
        self.sparse_bits = sparse_bits
        self.constant_until = constant_until
        self.constant_code = constant_code
        self.step_edge = step_edge if step_edge is not None else 1 << 31
        self.step_taps = list(step_taps) if step_taps else list(taps)
        self.wrong_from = wrong_from if wrong_from is not None else 1 << 31
        self.wrong_until = wrong_until if wrong_until is not None else 0
        self.mute_from = mute_from if mute_from is not None else 1 << 31
        self.mute_until = mute_until if mute_until is not None else 0
        self.history = [0] * 10

    def muted(self, edge):
        return self.mute_from <= edge < self.mute_until

    def next_word(self):
        self.state = xorshift32(self.state)
        return self.state

    def beats(self, edges):
        """Sample and decision beats by edge: lists of None or (tag, data)."""
        samples = [None] * edges
        decisions = [None] * edges
        for edge in range(edges):
            word = self.next_word()
            if self.sparse_bits and word & ((1 << self.sparse_bits) - 1):
                continue
            taps = self.step_taps if edge >= self.step_edge else self.taps
            data = []
            for _ in range(4):
                word = self.next_word()
                code = self.constant_code if edge < self.constant_until else word & 3
                self.history = [code] + self.history[:9]
                noise = ((word >> 8) & 3) + ((word >> 10) & 3) - 3
                total = sum(taps[k] * level(self.history[k]) for k in range(5))
                data.append(sat(((total + 128) >> 8) + noise, 8))
            symbols = list(reversed(self.history))
            if self.wrong_from <= edge < self.wrong_until:
                symbols[9] ^= 2
            if not self.muted(edge):
                samples[edge] = (self.tag, data)
                if edge + self.delay < edges and not self.muted(edge + self.delay):
                    decisions[edge + self.delay] = (self.tag, symbols)
            self.tag = (self.tag + 1) & 63
        return samples, decisions


def pack_samples(data):
    word = 0
    for i, value in enumerate(data):
        word |= (value & 0xFF) << (8 * i)
    return word
