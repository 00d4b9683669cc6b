"""Unit tests of the reference model."""

import multiprocessing
import unittest

import numpy as np

from channel import Reader, Settings, fit_taps, interpolator_bank
from gen_cases import LMS_EN_A, LMS_EN_B, RUN_A, RUN_B, Case, Stream, main_tap, random_pattern
from trfe_model import (
    ASYM_THRESHOLD_RESET, LANES, NCO_FRAC, PERIOD_MAX, PERIOD_MIN, TrfeModel, asymmetry_term, package_eq_taps)


def start_case(taps, settings, start_taps, ctrl, seed):
    case = Case("test", taps, seed=seed)
    case.power_on()
    bank = interpolator_bank()
    case.configure([settings, settings], [start_taps, start_taps], ctrl, [bank, bank])
    return case


def phase_errors(issues, reader, instants):
    """NCO instants against the nearest true bit instant, in samples."""
    errors = []
    for issue in issues:
        for _, _, t in issue.instants[reader]:
            time = LANES * issue.beat + t / (1 << NCO_FRAC)
            k = int(np.searchsorted(instants, time))
            if k > 0 and (k == len(instants) or time - instants[k - 1] < instants[k] - time):
                k -= 1
            errors.append(time - instants[k])
    return np.array(errors)


def slicer_errors(issues, reader, t1=128, t2=256):
    ideal = {2: t2, 1: t1, 0: 0, -1: -t1, -2: -t2}
    return np.array([z - ideal[level] for issue in issues for _, z, level, _ in issue.slots[reader]])


def rms(values):
    return float(np.sqrt(np.mean(np.square(values))))


class Pairing(unittest.TestCase):
    """Accumulators against the gradient summed straight from the sample stream."""

    def check(self, taps, lms_period, pattern=None):
        settings = Settings(2.17, kp=1, ki=7, mu=8, lms_period=lms_period, main_tap=main_tap(taps))
        rng = np.random.default_rng(taps)
        start = [int(v) for v in rng.integers(-60, 60, size=taps)]
        case = start_case(taps, settings, start, RUN_A | RUN_B, seed=taps)
        sums = [np.zeros(taps, dtype=np.int64), np.zeros(taps, dtype=np.int64)]

        def collect(round_):
            for reader in range(2):
                sums[reader] += np.array(round_.sums[reader])
        case.model.round_hook = collect

        stream = Stream(Reader(10 + taps, 2.17, phase=0.3), Reader(20 + taps, 2.17, phase=-0.4), 500)
        if pattern is None:
            pattern = random_pattern(case.rng, 600, 0.2)
        case.traffic(pattern, stream)
        for reader in range(2):
            lanes = {lane for issue in case.issues for lane, _, _ in issue.instants[reader]}
            self.assertEqual(lanes, set(range(LANES)))

        # direct sum: the error at the instant in interval n times x[n-i]
        direct = np.zeros((2, LANES, taps), dtype=np.int64)
        for issue in case.issues:
            for reader in range(2):
                x = stream.samples[reader]
                for lane, _, _, sign in issue.slots[reader]:
                    n = LANES * issue.beat + lane
                    for i in range(taps):
                        if n - i >= 0:
                            direct[reader, (n - i) % LANES, i] += -x[n - i] if sign else x[n - i]
        self.assertGreater(np.abs(direct).sum(), 0)
        for reader in range(2):
            if lms_period > len(case.issues):
                np.testing.assert_array_equal(case.model.acc[reader], direct[reader])
            else:
                self.assertGreater(np.abs(sums[reader]).sum(), 0)
                total = sums[reader] + case.model.acc[reader].sum(axis=0)
                np.testing.assert_array_equal(total, direct[reader].sum(axis=0))

    def test_pairing_8(self):
        self.check(8, 0xFFFF)

    def test_pairing_12(self):
        self.check(12, 0xFFFF)

    def test_pairing_14(self):
        self.check(14, 0xFFFF)

    def test_pairing_sparse(self):
        pattern = [1, 0] * 200
        for gap in (13, 14, 30, 60):
            pattern += ([1] + [0] * gap) * 4 + ([1] * 3 + [0] * gap) * 4
        self.check(12, 0xFFFF, pattern)

    def test_rounds_keep_every_term(self):
        for taps in (8, 12, 14):
            self.check(taps, 32)


class Elaboration(unittest.TestCase):
    """Sizes and the equalizer window at the extreme tap counts."""

    def test_sizes_and_equalizer(self):
        for taps, history, kept in ((8, 2, 2), (12, 2, 2), (14, 3, 3)):
            model = TrfeModel(taps)
            model.power_on()
            self.assertEqual((model.history_beats, model.kept_beats), (history, kept))
            self.assertEqual(model.apb_read(0x004), (True, 0x54520000 | taps << 8))

            settings = Settings(2.0, kp=1, ki=7, mu=8, lms_period=64, main_tap=main_tap(taps))
            rng = np.random.default_rng(taps)
            weights = [int(v) for v in rng.integers(-512, 512, size=taps)]
            case = start_case(taps, settings, weights, RUN_A | RUN_B, seed=taps)
            stream = Stream(Reader(30 + taps, 2.0), Reader(40 + taps, 2.0), 300)
            case.traffic(random_pattern(case.rng, 300, 0.3), stream)

            for reader in range(2):
                x = np.concatenate((np.zeros(taps, dtype=np.int64), stream.samples[reader]))
                for beat, y in enumerate(case.model.y):
                    for lane in range(LANES):
                        n = LANES * beat + lane + taps
                        total = sum(weights[i] * int(x[n - i]) for i in range(taps))
                        self.assertEqual(y[reader][lane], max(-512, min(511, (total + 8) >> 4)))


class Loop(unittest.TestCase):
    """The loop locks from a phase and frequency offset and stays locked."""

    def test_lock(self):
        for sps in (1.8, 2.2, 2.4):
            taps = package_eq_taps()
            settings = Settings(sps, kp=1, ki=7, main_tap=main_tap(taps))
            case = start_case(taps, settings, fit_taps(dict(samples_per_bit=sps), taps, main_tap(taps)),
                              RUN_A | RUN_B, seed=5)
            stream = Stream(Reader(51, sps, phase=0.4, offset=5e-4, delay=main_tap(taps)),
                            Reader(52, sps, phase=-0.3, offset=-5e-4, delay=main_tap(taps)), 1500)
            case.traffic([1] * 1500, stream)
            for reader in range(2):
                errors = phase_errors(case.issues, reader, stream.instants[reader])
                outside = np.nonzero(np.abs(errors) > 0.2)[0]
                locked = outside[-1] + 1 if len(outside) else 0
                self.assertLess(locked, 600, "reader %d at %.1f samples a bit" % (reader, sps))
                self.assertLess(rms(slicer_errors(case.issues[-300:], reader)), 16)

    def test_period_limits(self):
        taps = package_eq_taps()
        main = main_tap(taps)
        settings = [Settings(1.505, kp=0, ki=0, main_tap=main), Settings(2.69, kp=0, ki=0, main_tap=main)]
        weights = [fit_taps(dict(samples_per_bit=sps), taps, main) for sps in (1.8, 2.4)]
        case = Case("test", taps, seed=8)
        case.power_on()
        case.configure(settings, weights, RUN_A | RUN_B, [interpolator_bank()] * 2)
        stream = Stream(Reader(71, 1.505, steps=[(300, -0.012)], delay=main),
                        Reader(72, 2.69, steps=[(200, 0.012)], delay=main), 600)
        case.traffic([1] * 600, stream)

        periods = [set(), set()]
        for issue in case.issues:
            for reader in range(2):
                lanes = [lane for lane, _, _ in issue.instants[reader]]
                self.assertLessEqual(len(lanes), 4)
                self.assertEqual(len(lanes), len(set(lanes)))
                if issue.loop[reader]:
                    periods[reader].add(issue.loop[reader][2])
        for reader in range(2):
            self.assertGreaterEqual(min(periods[reader]), PERIOD_MIN)
            self.assertLessEqual(max(periods[reader]), PERIOD_MAX)
        self.assertIn(PERIOD_MIN, periods[0])
        self.assertIn(PERIOD_MAX, periods[1])


class Adaptation(unittest.TestCase):
    """The taps converge from a detuned start with the main tap held."""

    def test_converges(self):
        taps = package_eq_taps()
        main = main_tap(taps)
        fit = fit_taps(dict(samples_per_bit=2.0), taps, main)
        start = [round(0.7 * v) + (9 if i % 2 else -9) for i, v in enumerate(fit)]
        start[main] = fit[main]
        start[main + 1] = start[main - 1] + fit[main + 1] - fit[main - 1]
        settings = Settings(2.0, kp=1, ki=7, mu=8, lms_period=32, main_tap=main)
        case = start_case(taps, settings, start, RUN_A | RUN_B | LMS_EN_A | LMS_EN_B, seed=6)
        stream = Stream(Reader(61, 2.0, phase=0.1, delay=main), Reader(62, 2.0, phase=-0.1, delay=main), 2500)
        case.traffic([1] * 2500, stream)
        for reader in range(2):
            errors = slicer_errors(case.issues, reader)
            first, last = rms(errors[:300]), rms(errors[-2000:])
            self.assertLess(last, 0.7 * first)
            self.assertLess(last, 14)
            self.assertEqual(case.model.regs.taps[reader][main], fit[main])
            moved = np.abs(np.array(case.model.regs.taps[reader]) - np.array(start)).sum()
            self.assertGreater(moved, 2 * taps)


def long_run(main_setting):
    """Loop and adaptation on for 30,000 beats; returns the NCO offsets and main-tap positions."""
    taps = package_eq_taps()
    main = main_tap(taps)
    sps = 2.2
    settings = Settings(sps, kp=1, ki=7, mu=8, lms_period=64, main_tap=main_setting)
    case = start_case(taps, settings, fit_taps(dict(samples_per_bit=sps), taps, main),
                      RUN_A | LMS_EN_A, seed=7)
    positions = []
    case.model.round_hook = lambda round_: positions.append(int(np.argmax(np.abs(round_.taps[0]))))
    beats = 30000
    stream = Stream(Reader(32, sps, offset=1e-3, delay=main), Reader(33, sps, delay=main), beats)
    case.traffic([1] * beats, stream)
    errors = phase_errors(case.issues, 0, stream.instants[0])
    window = len(errors) // 10
    offsets = [float(errors[k:k + window].mean()) for k in range(0, 10 * window, window)]
    spreads = [float(errors[k:k + window].std()) for k in range(0, 10 * window, window)]
    return offsets, spreads, positions


class MainTap(unittest.TestCase):
    """A long run stays put with the main tap held, and drifts without it."""

    def test_bounded_and_drift(self):
        main = main_tap(package_eq_taps())
        with multiprocessing.get_context("fork").Pool(2) as pool:
            held, free = pool.map(long_run, [main, 15])

        offsets, spreads, positions = held
        self.assertLess(max(spreads), 0.1)
        self.assertLess(max(abs(v) for v in offsets), 0.25)
        self.assertEqual(set(positions), {main})

        offsets, spreads, positions = free
        self.assertGreater(abs(offsets[-1]), 0.3)
        self.assertGreater(abs(offsets[-1]), 2 * max(abs(v) for v in held[0]))
        self.assertNotEqual(set(positions), {main})


class Asymmetry(unittest.TestCase):
    """Sign-sign adaptation of the final revision's gain a on x + a*x^2 - c.

    The loop is behavioural: the error is taken against the noiseless sample,
    and a is stepped once per 192 samples (one round of 32 beats) by the sum
    of the terms.
    """

    samples = 300000

    @classmethod
    def setUpClass(cls):
        ideal, _, _ = Reader(91, 2.2, noise=0.0).generate(cls.samples)
        cls.ideal = ideal.astype(float)
        cls.noise = np.random.default_rng(92).normal(0.0, 0.8, cls.samples)

    def adapt(self, asymmetry, offset, threshold, block=192, step=2e-6):
        ideal = self.ideal
        x = np.clip(np.round(ideal - asymmetry * ideal * ideal + offset + self.noise), -32, 31)
        a = 0.0
        history = []
        for first in range(0, self.samples, block):
            part = x[first:first + block]
            below = part + a * part * part < ideal[first:first + block]
            a += step * int(asymmetry_term(part, below, threshold).sum())
            history.append(a)
        return float(np.mean(history[len(history) // 2:]))

    def test_threshold_is_median(self):
        squares = np.square(self.ideal)
        self.assertEqual(np.median(squares), ASYM_THRESHOLD_RESET)
        self.assertGreater(squares.mean(), 1.4 * ASYM_THRESHOLD_RESET)

    def test_offset_leaves_gain(self):
        for offset in (1, -1):
            self.assertLess(abs(self.adapt(0.0, offset, ASYM_THRESHOLD_RESET)), 0.001)

    def test_asymmetry_converges(self):
        self.assertAlmostEqual(self.adapt(0.01, 0, ASYM_THRESHOLD_RESET), 0.01, delta=0.002)

    def test_other_thresholds_take_the_offset(self):
        # With no threshold every term has the error's sign, so a takes up
        # the offset as a*x^2. At the mean of x^2, above the median here,
        # most terms have one sign and a runs away.
        self.assertGreater(abs(self.adapt(0.0, 1, 0)), 0.005)
        self.assertGreater(abs(self.adapt(0.0, 1, float(np.mean(np.square(self.ideal))))), 0.05)


if __name__ == "__main__":
    unittest.main(verbosity=2)
