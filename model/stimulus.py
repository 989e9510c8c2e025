"""Deterministic sample streams for the model runs and the testbench cases."""

from oshun_model import BINS, COS, SIN, pack_sample, rnd

MASK64 = (1 << 64) - 1


class Random64:
    """xorshift64* generator. Integer-only, so every Python version gives the same stream."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & MASK64 or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & MASK64
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & MASK64

    def below(self, limit):
        return (self.next() >> 16) % limit


def gaps_64msps(rng):
    """Gaps of 2 and 3 cycles, exactly 133 cycles per 64 samples (64 MS/s from 133 MHz).

    Every frame of 64 gaps holds five 3-cycle gaps. In three frames of four they fall at
    random places, in the fourth they come back to back, so runs of 2-cycle gaps reach
    about 120.
    """
    while True:
        if rng.below(4) == 0:
            first = rng.below(60)
            threes = set(range(first, first + 5))
        else:
            threes = set()
            while len(threes) < 5:
                threes.add(rng.below(64))
        for position in range(64):
            yield 3 if position in threes else 2


def gaps_choice(rng, choices):
    while True:
        yield choices[rng.below(len(choices))]


def gaps_fixed(gap):
    while True:
        yield gap


class LineSignal:
    """Sum of complex lines on the 256-bin grid plus integer noise, clipped to 12 bits.

    A line is (bin, amplitude in LSB, phase in 1/256 turns). Noise on each component is the
    sum of `noise_terms` uniform integers in [-noise_range, noise_range].
    """

    def __init__(self, lines, noise_terms, noise_range, seed):
        self.lines = lines
        self.noise_terms = noise_terms
        self.noise_range = noise_range
        self.rng = Random64(seed)

    def noise(self):
        total = 0
        span = 2 * self.noise_range + 1
        for _ in range(self.noise_terms):
            total += self.rng.below(span) - self.noise_range
        return total

    def sample(self, index):
        sum_re = 0
        sum_im = 0
        for bin_index, amplitude, phase in self.lines:
            p = (bin_index * index + phase) % BINS
            sum_re += amplitude * COS[p]
            sum_im += amplitude * SIN[p]
        re = rnd(sum_re, 11) + self.noise()
        im = rnd(sum_im, 11) + self.noise()
        re = min(max(re, -2048), 2047)
        im = min(max(im, -2048), 2047)
        return pack_sample(re, im)
