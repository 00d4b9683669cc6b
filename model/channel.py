"""Read channel, starting taps, interpolator bank and loop settings for the model."""

import itertools
import math

import numpy as np

from trfe_model import NCO_FRAC, PHASES

SAMPLE_MAX = 31
SAMPLE_MIN = -32


class Target:
    """Partial-response target with five levels, such as [1, 2, 1]."""

    def __init__(self, taps=(1, 2, 1), t1=128):
        self.taps = tuple(taps)
        sums = {sum(g * a for g, a in zip(self.taps, bits))
                for bits in itertools.product((-1, 1), repeat=len(self.taps))}
        positive = sorted(s for s in sums if s > 0)
        if 0 not in sums or len(positive) != 2 or positive[1] != 2 * positive[0]:
            raise ValueError("target must have the levels 0, t1 and 2*t1")
        self.scale = t1 / positive[0]
        self.t1 = t1
        self.t2 = 2 * t1

    @property
    def register(self):
        return (self.t1 & 0x3FF) | (self.t2 & 0x3FF) << 16

    def levels(self, bits):
        center = len(self.taps) // 2
        padded = np.concatenate([np.zeros(center), bits, np.zeros(center)])
        full = np.convolve(padded, self.taps[::-1], mode="valid")
        return self.scale * full


class Reader:
    """One head: random bits through a perpendicular transition response.

    Bit k is centred at sample time ``phase - delay + sum of the bit periods
    before k``, so with an equalizer delay of ``delay`` samples its instant in
    the equalized stream lies at ``phase`` plus whole bit periods. The period
    is ``samples_per_bit * (1 + offset)``, changes by ``change`` of itself from
    bit ``bit`` on for each pair in ``steps``, and grows by ``ramp`` of itself
    with every bit.
    """

    def __init__(self, seed, samples_per_bit=2.0, density=1.1, amplitude=20.0, noise=0.8,
                 phase=0.0, delay=5.0, offset=0.0, steps=(), ramp=0.0, pattern=None, target=None):
        self.rng = np.random.default_rng(seed)
        self.samples_per_bit = samples_per_bit
        self.density = density
        self.amplitude = amplitude
        self.noise = noise
        self.phase = phase
        self.delay = delay
        self.offset = offset
        self.steps = tuple(steps)
        self.ramp = ramp
        self.pattern = pattern
        self.target = target or Target()

    def transition(self, t):
        return np.tanh(math.log(3.0) * t / (self.density * self.samples_per_bit))

    def pulse(self, t):
        half = self.samples_per_bit / 2
        return self.amplitude * (self.transition(t + half) - self.transition(t - half)) / 2

    def generate(self, samples):
        """Return quantized samples, the bits and the bits' instants in the equalized stream."""
        period = self.samples_per_bit
        margin = 12
        count = int(samples / period) + 2 * margin
        while True:
            bit = np.arange(count) - margin
            periods = np.full(count, period * (1 + self.offset))
            for first, change in self.steps:
                periods[bit >= first] *= 1 + change
            periods *= 1 + self.ramp * np.maximum(bit, 0)
            if periods[margin:].sum() > samples + margin * period:
                break
            count *= 2
        instants = np.concatenate([[0.0], np.cumsum(periods[:-1])])
        instants += self.phase - instants[margin]
        centres = instants - self.delay
        if self.pattern is None:
            bits = self.rng.choice((-1.0, 1.0), size=count)
        else:
            bits = np.resize(np.array(self.pattern, dtype=float), count)

        signal = np.zeros(samples)
        span = int(math.ceil(8 * period)) + 1
        base = np.floor(centres).astype(np.int64)
        for d in range(-span, span + 1):
            index = base + d
            keep = (index >= 0) & (index < samples)
            np.add.at(signal, index[keep], bits[keep] * self.pulse(index[keep] - centres[keep]))
        signal += self.rng.normal(0.0, self.noise, samples)
        quantized = np.clip(np.round(signal), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
        return quantized, bits, instants


def lagrange(mu):
    return np.array([
        -mu * (mu - 1) * (mu - 2) / 6,
        (mu + 1) * (mu - 1) * (mu - 2) / 2,
        -(mu + 1) * mu * (mu - 2) / 2,
        (mu + 1) * mu * (mu - 1) / 6,
    ])


def interpolator_bank():
    """Cubic Lagrange over y[n-1..n+2] at the centre of each of the 32 phase bins."""
    bank = []
    for phase in range(PHASES):
        coefficients = np.round(256 * lagrange((phase + 0.5) / PHASES)).astype(int)
        bank.append([int(c) for c in coefficients])
    return bank


def shifted_bank(shift):
    """Bank whose instants sit ``shift`` samples later, for bank rewrite tests."""
    bank = []
    for phase in range(PHASES):
        mu = min(max((phase + 0.5) / PHASES + shift, -1.0), 2.0)
        bank.append([int(c) for c in np.round(256 * lagrange(mu)).astype(int)])
    return bank


def fit_taps(reader_args, taps=12, main_tap=5, samples=30000, ridge=2e-4, seed=1234):
    """Least-squares taps that make the interpolated bit-rate samples meet the target."""
    args = dict(reader_args)
    args.update(seed=seed, offset=0.0, steps=(), ramp=0.0, delay=float(main_tap), phase=0.0)
    reader = Reader(**args)
    x, bits, instants = reader.generate(samples)
    levels = reader.target.levels(bits)

    n = np.floor(instants).astype(np.int64)
    keep = (n - taps >= 1) & (n + 3 < samples)
    n = n[keep]
    coefficients = lagrange(instants[keep] - n)
    index = n[:, None, None] + np.arange(-1, 3)[None, :, None] - np.arange(taps)[None, None, :]
    matrix = np.einsum("jk,kji->ki", coefficients, x[index]) / 16
    wanted = levels[keep]
    gram = matrix.T @ matrix
    gram += ridge * np.trace(gram) * np.eye(taps)
    weights = np.linalg.solve(gram, matrix.T @ wanted)
    return [int(v) for v in np.clip(np.round(weights), -512, 511)]


def nominal_period(samples_per_bit):
    return int(round(samples_per_bit * (1 << NCO_FRAC)))


class Settings:
    """Register values under which the loop locks and the adaptation converges."""

    def __init__(self, samples_per_bit=2.0, kp=4, ki=11, mu=7, main_tap=5, lms_period=64, target=None):
        self.samples_per_bit = samples_per_bit
        self.period = nominal_period(samples_per_bit)
        self.kp = kp
        self.ki = ki
        self.mu = mu
        self.main_tap = main_tap
        self.lms_period = lms_period
        self.target = target or Target()

    @property
    def loop_gain(self):
        return self.kp | self.ki << 8

    @property
    def lms_cfg(self):
        return self.mu | self.main_tap << 4 | self.lms_period << 8

