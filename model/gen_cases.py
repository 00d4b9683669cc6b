"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import os
import sys
import time

import numpy as np

from channel import Reader, Settings, Target, fit_taps, interpolator_bank, nominal_period, shifted_bank
from trfe_model import (
    BANK, BANK_LANE, CTRL, ID, INTEG_A, INTEG_B, LANES, LMS_CFG, LOOP_GAIN, PERIOD_A, PERIOD_B,
    TAP_A, TAP_B, TARGET_A, TARGET_B, TrfeModel, bank_halves, pack_samples, package_eq_taps)

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TRAILING_BUBBLES = 64
SETTLE = 64

RUN_A = 1
RUN_B = 2
LMS_EN_A = 4
LMS_EN_B = 8


def record_word(check, rst_n, valid, adc_a, adc_b, det):
    det_a_valid, det_a_data, det_b_valid, det_b_data = det
    word = check << 162 | rst_n << 161 | valid << 160 | adc_a << 124 | adc_b << 88
    word |= det_a_valid << 84 | det_a_data << 44 | det_b_valid << 40 | det_b_data
    return word


class Stream:
    """Continuous sample streams of both readers, taken one beat at a time."""

    def __init__(self, reader_a, reader_b, beats):
        self.readers = (reader_a, reader_b)
        self.samples = []
        self.bits = []
        self.instants = []
        for reader in self.readers:
            samples, bits, instants = reader.generate(LANES * beats)
            self.samples.append(samples)
            self.bits.append(bits)
            self.instants.append(instants)
        self.beat = 0
        self.beats = beats

    def next(self):
        if self.beat >= self.beats:
            raise IndexError("sample stream exhausted")
        first = LANES * self.beat
        words = [pack_samples(samples[first:first + LANES]) for samples in self.samples]
        self.beat += 1
        return words


class Case:
    def __init__(self, name, eq_taps=None, trace=False, seed=0):
        self.name = name
        self.model = TrfeModel(eq_taps, trace=trace)
        self.taps = self.model.taps
        self.records = []
        self.seq = []
        self.rng = np.random.default_rng(seed)
        self.issues = []
        self.segments = []
        self.model.issue_hook = self.issues.append

    # bench commands
    def comment(self, text):
        self.seq.append("# " + text)

    def power_on(self, cycles=16):
        self.seq.append("power_on %x" % cycles)
        self.model.power_on()

    def write(self, addr, data):
        ok = self.model.apb_write(addr, data)
        self.seq.append("%s %03x %x" % ("write" if ok else "write_err", addr, data & 0xFFFFFFFF))
        return ok

    def read(self, addr, mask=0xFFFFFFFF):
        ok, value = self.model.apb_read(addr)
        if ok:
            self.seq.append("read %03x %x %x" % (addr, value & mask, mask))
        else:
            self.seq.append("read_err %03x" % addr)
        return value if ok else None

    def idle(self, cycles=SETTLE):
        self.seq.append("idle %x" % cycles)
        self.model.idle(cycles)
        assert self.model.det == (0, 0, 0, 0)

    def traffic(self, pattern, stream, resets=()):
        """Play one segment: pattern holds the adc_valid of each cycle, resets the cycles with rst_n low."""
        first = len(self.records)
        first_issue = len(self.issues)
        resets = set(resets)
        flags = list(pattern) + [0] * TRAILING_BUBBLES
        for k, valid in enumerate(flags):
            if valid:
                adc_a, adc_b = stream.next()
            else:
                adc_a, adc_b = (int(v) for v in self.rng.integers(0, 1 << 36, size=2))
            rst_n = 0 if k in resets else 1
            det = self.model.step(rst_n, valid, adc_a, adc_b, record=len(self.records))
            self.records.append(record_word(1, rst_n, valid, adc_a, adc_b, det))
        assert self.model.quiet, "segment ends with work in flight"
        self.segments.append(self.issues[first_issue:])
        self.seq.append("traffic %x %x" % (first, len(flags)))
        return first

    def figure_window(self, first, count):
        self.seq.append("figure_window %x %x" % (first, count))

    # configuration
    def load_bank(self, reader, bank):
        for phase, coefficients in enumerate(bank):
            low, high = bank_halves(coefficients)
            address = BANK + reader * 0x100 + phase * 8
            self.write(address, low)
            self.write(address + 4, high)

    def write_taps(self, reader, taps):
        base = TAP_A if reader == 0 else TAP_B
        for i, value in enumerate(taps):
            self.write(base + 4 * i, value & 0x3FF)

    def read_taps(self, reader):
        base = TAP_A if reader == 0 else TAP_B
        for i in range(self.taps):
            self.read(base + 4 * i, 0x3FF)

    def configure(self, settings, taps, ctrl, banks=None):
        """Registers, taps and both banks, then CTRL; settings and taps hold one entry per reader.

        With taps None the tap registers are left alone, so no sweep follows.
        """
        self.write(PERIOD_A, settings[0].period)
        self.write(PERIOD_B, settings[1].period)
        self.write(LOOP_GAIN, settings[0].loop_gain)
        self.write(TARGET_A, settings[0].target.register)
        self.write(TARGET_B, settings[1].target.register)
        self.write(LMS_CFG, settings[0].lms_cfg)
        if taps is not None:
            for reader in range(2):
                self.write_taps(reader, taps[reader])
        if banks is not None:
            for reader in range(2):
                self.load_bank(reader, banks[reader])
        self.write(CTRL, ctrl)
        self.idle()

    def read_state(self):
        self.read(INTEG_A)
        self.read(INTEG_B)
        self.read_taps(0)
        self.read_taps(1)

    def write_files(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "traffic.hex"), "w") as handle:
            for word in self.records:
                handle.write("%042x\n" % word)
        with open(os.path.join(path, "seq.txt"), "w") as handle:
            handle.write("\n".join(self.seq) + "\n")


class Repeating:
    """Both readers' samples from short patterns repeated without end."""

    def __init__(self, pattern_a, pattern_b):
        self.patterns = (list(pattern_a), list(pattern_b))
        self.beat = 0

    def next(self):
        first = LANES * self.beat
        self.beat += 1
        return [pack_samples([pattern[(first + s) % len(pattern)] for s in range(LANES)])
                for pattern in self.patterns]


def main_tap(taps):
    return 5 if taps >= 12 else taps // 2


def channel_taps(samples_per_bit, taps, main=None, target=None):
    main = main_tap(taps) if main is None else main
    return fit_taps(dict(samples_per_bit=samples_per_bit, target=target), taps=taps, main_tap=main)


def detuned(taps, main):
    """Starting taps away from the fit, with the main tap and its neighbours' difference kept."""
    offsets = [9, -14, 18, -22, 26, -30, 34, -38]
    result = list(taps)
    for i in range(len(taps)):
        distance = abs(i - main)
        if distance == 0:
            continue
        shift = offsets[(distance - 1) % len(offsets)]
        result[i] = max(-512, min(511, taps[i] + shift))
    return result


def random_pattern(rng, length, bubble_probability):
    return [0 if rng.random() < bubble_probability else 1 for _ in range(length)]


# cases
def case_workload(taps, trace):
    case = Case("workload", taps, trace, seed=1)
    sps = 2.2
    settings = Settings(sps, kp=1, ki=7, mu=8, lms_period=64, main_tap=main_tap(taps))
    fit = channel_taps(sps, taps)
    bank = interpolator_bank()
    case.power_on()
    case.configure([settings, settings], [fit, fit], RUN_A | RUN_B | LMS_EN_A | LMS_EN_B, [bank, bank])
    beats = 4000
    stream = Stream(Reader(101, sps, phase=0.3, offset=3e-4, delay=main_tap(taps)),
                    Reader(102, sps, phase=-0.25, offset=-2e-4, delay=main_tap(taps)), beats)
    first = case.traffic([1] * beats, stream)
    case.figure_window(first + 500, beats - 500)
    case.read_state()
    return case


def case_bubbles(taps, trace):
    case = Case("bubbles", taps, trace, seed=2)
    sps = 2.0
    settings = Settings(sps, kp=1, ki=7, mu=8, lms_period=32, main_tap=main_tap(taps))
    fit = channel_taps(sps, taps)
    bank = interpolator_bank()
    case.power_on()
    case.configure([settings, settings], [fit, fit], RUN_A | RUN_B | LMS_EN_A | LMS_EN_B, [bank, bank])
    stream = Stream(Reader(201, sps, phase=0.2, offset=2e-4, delay=main_tap(taps)),
                    Reader(202, sps, phase=-0.2, offset=-3e-4, delay=main_tap(taps)), 2000)

    # lock, then a single bubble after every beat position modulo six
    pattern = [1] * 150
    for run in range(1, 13):
        pattern += [1] * run + [0]
    for _ in range(12):
        pattern += [1] * 7 + [0]

    # runs of bubbles, short and longer than the loop
    for gap in (2, 3, 4, 5, 6, 7, 11, 12, 13, 14, 15, 20, 40):
        pattern += [1] * 9 + [0] * gap
    pattern += [1] * 40
    pattern += random_pattern(case.rng, 400, 0.3)
    pattern += [1] * 30
    case.traffic(pattern, stream)

    # the burst ends, the bus reads, and the next burst issues the pending beat
    case.read(INTEG_A)
    pattern = [0] * 3 + [1] + [0] * 20 + [1] * 60 + random_pattern(case.rng, 200, 0.5) + [1] * 20
    case.traffic(pattern, stream)
    case.traffic([1] * 5 + [0, 1] * 20, stream)
    case.read_state()

    # Adaptation with irregular adc_valid. The history read must follow the
    # issues while the error signs return a fixed 13 cycles after theirs, so
    # a beat every second cycle, gaps longer than that return, and random
    # gaps each move the pairing in cycles. MU 2 lets a single wrong term in
    # any accumulator move a tap, and at 2.2 samples a bit every position
    # returns errors.
    case.comment("adaptation with a beat every second cycle, long gaps and random gaps")
    case.write(CTRL, 0)
    rate = 2.2
    coarse = Settings(rate, kp=1, ki=7, mu=2, lms_period=32, main_tap=main_tap(taps))
    fit = channel_taps(rate, taps)
    case.configure([coarse, coarse], [fit, fit], RUN_A | RUN_B | LMS_EN_A | LMS_EN_B)
    stream = Stream(Reader(203, rate, phase=0.1, offset=2e-4, delay=main_tap(taps)),
                    Reader(204, rate, phase=-0.2, offset=-1e-4, delay=main_tap(taps)), 900)
    pattern = [1] * 40 + [1, 0] * 160
    for gap in (9, 13, 14, 15, 20, 31, 47, 60):
        for burst in (1, 2, 3, 7):
            pattern += [1] * burst + [0] * gap
    for _ in range(40):
        pattern += [1] * int(case.rng.integers(1, 5)) + [0] * int(case.rng.integers(1, 18))
    case.traffic(pattern, stream)
    case.read_taps(0)
    case.read_taps(1)
    return case


def case_extremes(taps, trace):
    case = Case("extremes", taps, trace, seed=3)
    main = main_tap(taps)
    bank = interpolator_bank()
    slow = Settings(1.8, kp=1, ki=7, mu=8, lms_period=64, main_tap=main)
    fast = Settings(2.4, kp=1, ki=7, mu=8, lms_period=64, main_tap=main)
    fit_slow = channel_taps(1.8, taps)
    fit_fast = channel_taps(2.4, taps)
    case.power_on()

    # 1.8 and 2.4 samples a bit, reader B with a frequency step
    case.comment("1.8 and 2.4 samples a bit, frequency step on reader B")
    case.configure([slow, fast], [fit_slow, fit_fast], RUN_A | RUN_B | LMS_EN_A | LMS_EN_B, [bank, bank])
    stream = Stream(Reader(301, 1.8, phase=0.2, offset=4e-4, delay=main),
                    Reader(302, 2.4, phase=0.3, offset=-2e-4, steps=[(400, 2.5e-3)], delay=main), 900)
    case.traffic([1] * 900, stream)
    case.read(INTEG_A)
    case.read(INTEG_B)

    # a frequency step drives the period against both limits
    case.comment("frequency steps that drive the period to its limits")
    case.write(CTRL, 0)
    near_low = Settings(1.505, kp=1, ki=6, mu=8, lms_period=64, main_tap=main)
    near_high = Settings(2.69, kp=1, ki=6, mu=8, lms_period=64, main_tap=main)
    case.configure([near_low, near_high], [fit_slow, fit_fast], RUN_A | RUN_B)
    stream = Stream(Reader(303, 1.505, phase=0.2, steps=[(300, -0.012)], delay=main),
                    Reader(304, 2.69, phase=-0.2, steps=[(200, 0.012)], delay=main), 500)
    case.traffic([1] * 500, stream)
    case.read(INTEG_A)
    case.read(INTEG_B)

    # nominal periods outside the limits
    case.comment("nominal periods beyond the limits")
    case.write(CTRL, 0)
    low = Settings(1.0, kp=1, ki=7, mu=8, lms_period=64, main_tap=main)
    high = Settings(7.99, kp=1, ki=7, mu=8, lms_period=64, main_tap=main)
    case.configure([low, high], [fit_slow, fit_fast], RUN_A | RUN_B)
    stream = Stream(Reader(305, 1.5, phase=0.0, delay=main),
                    Reader(306, 2.7, phase=0.0, delay=main), 300)
    case.traffic([1] * 300, stream)
    case.read(INTEG_A)
    case.read(INTEG_B)

    # Reader A sees a slow rising ramp that falls at once, and reader B the
    # same ramp reversed in time. With a plain main tap every cycle pulls the
    # detector the same way, so with KI 0 the integrator winds up to its
    # upper limit on reader A and to its lower one on reader B.
    case.comment("integrator at both limits")
    case.write(CTRL, 0)
    wild = Settings(2.0, kp=15, ki=0, mu=8, lms_period=64, main_tap=main)
    plain = [256 if i == main else 0 for i in range(taps)]
    case.configure([wild, wild], [plain, plain], RUN_A | RUN_B)
    ramp = [0, 7, 12, 17, 21, 26, 31]
    case.traffic([1] * 300, Repeating(ramp, ramp[::-1]))
    case.read(INTEG_A)
    case.read(INTEG_B)
    return case


def case_lms(taps, trace):
    case = Case("lms", taps, trace, seed=4)
    sps = 2.0
    main = main_tap(taps)
    settings = Settings(sps, kp=1, ki=7, mu=8, lms_period=32, main_tap=main)
    fit = channel_taps(sps, taps)
    start_a = detuned(fit, main)
    start_b = detuned([round(0.8 * v) for v in fit], main)
    start_b[main] = fit[main]
    bank = interpolator_bank()
    case.power_on()
    case.comment("convergence from detuned taps, main tap held")
    case.configure([settings, settings], [start_a, start_b], RUN_A | RUN_B | LMS_EN_A | LMS_EN_B, [bank, bank])
    stream = Stream(Reader(401, sps, phase=0.15, offset=1e-4, delay=main),
                    Reader(402, sps, phase=-0.1, offset=-1e-4, delay=main), 3400)
    case.traffic([1] * 2400, stream)
    case.read_state()

    # main tap at either end, then none held, then a period below the minimum
    for main_setting, enables, period in ((0, LMS_EN_A | LMS_EN_B, 32), (taps - 1, LMS_EN_A, 32),
                                          (15, LMS_EN_B, 32), (main, LMS_EN_A | LMS_EN_B, 5)):
        case.comment("MAIN_TAP %d" % main_setting)
        changed = Settings(sps, kp=1, ki=7, mu=8, lms_period=period, main_tap=main_setting)
        case.write(LMS_CFG, changed.lms_cfg)
        case.write(CTRL, RUN_A | RUN_B | enables)
        case.traffic([1] * 250, stream)
        case.read_taps(0)
        case.read_taps(1)

    # With MU 2 a change of 4 in any one accumulator moves a tap, where MU 8
    # would round most such changes away. At 2.2 samples a bit the instants
    # move through every lane, so every position returns errors.
    case.comment("MU 2 at 2.2 samples a bit")
    case.write(CTRL, 0)
    coarse = Settings(2.2, kp=1, ki=7, mu=2, lms_period=32, main_tap=main)
    fit = channel_taps(2.2, taps)
    case.configure([coarse, coarse], [fit, fit], RUN_A | RUN_B | LMS_EN_A | LMS_EN_B)
    stream = Stream(Reader(403, 2.2, phase=0.2, offset=2e-4, delay=main),
                    Reader(404, 2.2, phase=-0.3, offset=-1e-4, delay=main), 1800)
    case.traffic([1] * 400, stream)
    case.read_taps(0)
    case.read_taps(1)

    # With both readers stopped the first round restarts every accumulator
    # from zero, and from then on a round must leave each tap as written,
    # wherever the main tap is. The second pass writes the complements, so
    # every bit of every tap is seen both ways.
    case.comment("rounds with zero sums, the main tap at every position")
    case.write(CTRL, LMS_EN_A | LMS_EN_B)
    case.traffic([1] * 40, stream)
    for flip in (0, 0x3FF):
        for reader in range(2):
            case.write_taps(reader, [(0x155 + 0x4B * i + 0x1A6 * reader) ^ flip for i in range(taps)])
        for main_setting in range(16):
            held = Settings(2.2, mu=2, lms_period=32, main_tap=main_setting)
            case.write(LMS_CFG, held.lms_cfg)
            case.traffic([1] * 40, stream)
            tap = min(main_setting, taps - 1)
            case.read(TAP_A + 4 * tap, 0x3FF)
            case.read(TAP_B + 4 * tap, 0x3FF)
        case.read_taps(0)
        case.read_taps(1)

    # Constant samples at exactly 2.0 samples a bit put an instant in
    # positions 0, 2 and 4 of every beat, each with the same error sign. The
    # readers start only once the history holds nothing else, so that every
    # z is equal, the detector gives 0 and the period stays exact.
    # With no round for 4,300 issues, the accumulators that pair with those
    # positions pass the 18-bit limit, upward on reader A (z above its ideal
    # value 256) and downward on reader B (z near -200). The next round, with
    # MU 10, moves the taps by 383 and -384 where unlimited sums would give
    # 390 and -404. A round with MU 0 then clamps every step and every tap.
    case.comment("accumulators at both limits, then rounds with MU 10 and 0")
    case.write(CTRL, 0)
    steady = Settings(2.0, kp=15, ki=15, mu=0, lms_period=0xFFFF, main_tap=15)
    plain_a = [256 if i == main else 0 for i in range(taps)]
    plain_b = [100 if i == main else 0 for i in range(taps)]
    case.configure([steady, steady], [plain_a, plain_b], 0)
    constant = Repeating([31], [-32])
    case.traffic([1] * 4, constant)
    case.write(CTRL, RUN_A | RUN_B)
    case.traffic([1] * 4300, constant)
    case.write(LMS_CFG, Settings(2.0, mu=10, lms_period=32, main_tap=15).lms_cfg)
    case.write(CTRL, RUN_A | RUN_B | LMS_EN_A | LMS_EN_B)
    case.traffic([1] * 20, constant)
    case.read_taps(0)
    case.read_taps(1)
    case.write(LMS_CFG, Settings(2.0, mu=0, lms_period=32, main_tap=15).lms_cfg)
    case.traffic([1] * 40, constant)
    case.read_taps(0)
    case.read_taps(1)
    return case


def case_reset_core(taps, trace):
    case = Case("reset_core", taps, trace, seed=5)
    sps = 2.0
    main = main_tap(taps)
    settings = Settings(sps, kp=1, ki=7, mu=8, lms_period=32, main_tap=main)
    fit = channel_taps(sps, taps)
    bank = interpolator_bank()
    ctrl = RUN_A | RUN_B | LMS_EN_A | LMS_EN_B
    case.power_on()
    case.configure([settings, settings], [fit, fit], ctrl, [bank, bank])
    stream = Stream(Reader(501, sps, phase=0.1, delay=main), Reader(502, sps, phase=-0.1, delay=main), 3000)

    # reset in mid-traffic with samples arriving
    case.comment("core reset with adc_valid high")
    case.traffic([1] * 600, stream, resets=range(400, 406))
    for addr in (CTRL, PERIOD_A, LOOP_GAIN, LMS_CFG, INTEG_A, INTEG_B):
        case.read(addr)
    case.read_taps(0)

    # registers again, banks kept through the reset
    case.configure([settings, settings], [fit, fit], ctrl)
    case.traffic([1] * 400, stream)
    case.read_state()

    # reset during bubbles, five cycles after the last beat
    case.comment("core reset with adc_valid low")
    pattern = [1] * 300 + [0] * 30
    case.traffic(pattern, stream, resets=range(305, 309))
    case.read(CTRL)
    case.configure([settings, settings], [fit, fit], ctrl)
    case.traffic([1] * 300, stream)
    case.read_state()

    # A reset one issue before a round, once the terms have landed, leaves
    # the accumulators full. The registers are written again but not the
    # taps, so the next traffic runs on the reset taps. Its first round, with
    # MU 2 and no tap held, shows any term left over from before the reset.
    # The first beats after a reset also pair with beats that were never
    # written. At 2.2 and then 1.8 samples a bit, the instants of those beats
    # fall in every position.
    for seed, rate in ((503, 2.2), (505, 1.8)):
        case.comment("core reset with the accumulators full, then %.1f samples a bit on the reset taps" % rate)
        beats = 32 - case.model.issue_count
        if beats < 8:
            beats += 32
        case.traffic([1] * beats + [0] * 30, stream, resets=range(beats + 20, beats + 24))
        coarse = Settings(rate, kp=1, ki=7, mu=2, lms_period=32, main_tap=15)
        case.configure([coarse, coarse], None, ctrl)
        stream = Stream(Reader(seed, rate, phase=0.1, delay=main), Reader(seed + 1, rate, phase=-0.2, delay=main), 200)
        case.traffic([1] * 40, stream)
        case.read_state()
    return case


def case_bank(taps, trace):
    case = Case("bank", taps, trace, seed=6)
    sps = 2.0
    main = main_tap(taps)
    settings = Settings(sps, kp=1, ki=7, mu=8, lms_period=64, main_tap=main)
    fit = channel_taps(sps, taps)
    bank = interpolator_bank()
    other = shifted_bank(0.25)
    case.power_on()
    case.configure([settings, settings], [fit, fit], RUN_A | RUN_B, [bank, bank])
    stream = Stream(Reader(601, sps, phase=0.1, delay=main), Reader(602, sps, phase=-0.1, delay=main), 1400)
    case.traffic([1] * 300, stream)

    # both running: every bank access fails
    case.comment("bank access while running")
    for reader in range(2):
        low, high = bank_halves(other[3])
        case.write(BANK + reader * 0x100 + 3 * 8, low)
        case.write(BANK + reader * 0x100 + 3 * 8 + 4, high)
        case.read(BANK + reader * 0x100 + 3 * 8)
        case.read(BANK + reader * 0x100 + 31 * 8 + 4)
    case.traffic([1] * 200, stream)

    # reader A stopped, reader B running
    case.comment("reader A stopped")
    case.write(CTRL, RUN_B)
    for lane in range(8):
        case.write(BANK_LANE, lane)
        for phase in (0, 13, 31):
            case.read(BANK + phase * 8)
            case.read(BANK + phase * 8 + 4)
        case.read(BANK + 0x100 + 5 * 8)
    case.write(BANK_LANE, 0)
    case.load_bank(0, other)
    low, high = bank_halves(bank[9])
    case.write(BANK + 0x100 + 9 * 8, low)
    case.write(BANK + 0x100 + 9 * 8 + 4, high)
    case.write(BANK_LANE, 4)
    for phase in (1, 9, 30):
        case.read(BANK + phase * 8)
        case.read(BANK + phase * 8 + 4)
    case.write(CTRL, RUN_A | RUN_B)
    case.idle()
    case.traffic([1] * 300, stream)

    # the other way round
    case.comment("reader B stopped")
    case.write(CTRL, RUN_A)
    case.load_bank(1, other)
    case.write(BANK_LANE, 5)
    case.read(BANK + 0x100 + 17 * 8)
    case.read(BANK + 0x100 + 17 * 8 + 4)
    case.read(BANK + 17 * 8)
    case.write(CTRL, RUN_A | RUN_B)
    case.idle()
    case.traffic([1] * 300, stream)

    # Reader A adapts with MU 2, so that one lost or changed accumulator term
    # moves a tap, while the testbench rewrites and reads reader B's bank and
    # is refused by reader A's.
    case.comment("reader A adapting, reader B stopped with its bank in use")
    case.write(CTRL, 0)
    rate = 2.2
    coarse = Settings(rate, kp=1, ki=7, mu=2, lms_period=32, main_tap=main)
    case.configure([coarse, coarse], [channel_taps(rate, taps), fit], RUN_A | LMS_EN_A)
    stream = Stream(Reader(603, rate, phase=0.2, offset=2e-4, delay=main), Reader(604, rate, delay=main), 2400)
    case.traffic([1] * 2400, stream)
    case.read_taps(0)
    case.read_taps(1)
    case.read(BANK_LANE)
    return case


def case_registers(taps, trace):
    case = Case("registers", taps, trace, seed=7)
    main = main_tap(taps)
    case.power_on()

    # reset values
    case.comment("reset values")
    for addr in (CTRL, ID, PERIOD_A, PERIOD_B, LOOP_GAIN, TARGET_A, TARGET_B, LMS_CFG, INTEG_A, INTEG_B, BANK_LANE):
        case.read(addr)
    case.read_taps(0)
    case.read_taps(1)

    # unused bits read as zero
    case.comment("every writable bit")
    for addr in (PERIOD_A, PERIOD_B, LOOP_GAIN, TARGET_A, TARGET_B, LMS_CFG, BANK_LANE, TAP_A, TAP_B + 4 * (taps - 1)):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
        case.write(addr, 0)
        case.read(addr)
    case.write(CTRL, 0xFFFFFFF0)
    case.read(CTRL)

    # errors
    case.comment("read-only and unmapped addresses")
    for addr in (ID, INTEG_A, INTEG_B, 0x02C, 0x03C, TAP_A + 4 * taps, 0x0C0, 0x100, 0x7FC, 0xA00, 0xFFC):
        case.write(addr, 0x12345678)
    for addr in (0x02C, 0x03C, TAP_B + 4 * taps, 0x0C0, 0x400, 0x7FC, 0xA00, 0xFFC):
        case.read(addr)
    case.read(ID)

    # A short run with written values away from the reset ones: the main tap
    # one sample earlier, and targets whose thresholds are not multiples of 16.
    sps = 2.2
    main = main - 1
    targets = (Target(t1=100), Target(t1=90))
    settings = [Settings(sps, kp=2, ki=8, mu=9, lms_period=40, main_tap=main, target=target) for target in targets]
    fits = [channel_taps(sps, taps, main, target) for target in targets]
    bank = interpolator_bank()
    case.configure(settings, fits, RUN_A | RUN_B | LMS_EN_A | LMS_EN_B, [bank, bank])
    for addr in (CTRL, PERIOD_A, LOOP_GAIN, TARGET_A, TARGET_B, LMS_CFG):
        case.read(addr)
    stream = Stream(Reader(701, sps, phase=0.1, delay=main), Reader(702, sps, phase=0.0, delay=main), 800)
    case.traffic([1] * 400, stream)
    case.read_state()

    # A tap written between segments reaches the lanes. The loop is then held
    # nearly open by the smallest gains against a nominal period 1% long, so
    # the instants drift through the bits and z takes the values between the
    # levels, where the thresholds decide.
    case.write(TAP_B + 4 * (main + 2), fits[1][main + 2] + 20)
    case.read(TAP_B + 4 * (main + 2))
    case.write(LOOP_GAIN, 0xF0F)
    case.write(PERIOD_A, nominal_period(sps * 1.01))
    case.write(PERIOD_B, nominal_period(sps * 0.99))
    case.idle()
    case.traffic([1] * 300, stream)
    case.read_state()
    return case


def case_reset_apb(taps, trace):
    case = Case("reset_apb", taps, trace, seed=8)
    sps = 2.0
    main = main_tap(taps)
    settings = Settings(sps, kp=1, ki=7, mu=8, lms_period=64, main_tap=main)
    fit = channel_taps(sps, taps)
    bank = interpolator_bank()
    case.power_on()
    case.configure([settings, settings], [fit, fit], RUN_A | RUN_B | LMS_EN_A | LMS_EN_B, [bank, bank])
    stream = Stream(Reader(801, sps, phase=0.2, delay=main), Reader(802, sps, phase=0.0, delay=main), 1000)
    case.traffic([1] * 400, stream)
    for addr in (CTRL, PERIOD_A, LMS_CFG):
        case.read(addr)
    case.traffic([1] * 300, stream)
    case.read_state()
    return case


CASES = {
    "workload": case_workload,
    "bubbles": case_bubbles,
    "extremes": case_extremes,
    "lms": case_lms,
    "reset_core": case_reset_core,
    "bank": case_bank,
    "registers": case_registers,
    "reset_apb": case_reset_apb,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (all by default)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--taps", type=int, default=None, help="EQ_TAPS (the package value by default)")
    parser.add_argument("--trace", action="store_true", help="write a per-cycle trace of each case")
    parser.add_argument("--trace-dir", default=os.path.join(ROOT, "build", "model"))
    args = parser.parse_args()
    taps = package_eq_taps() if args.taps is None else args.taps

    for name in args.cases:
        start = time.time()
        case = CASES[name](taps, args.trace)
        case.write_files(args.out)
        if args.trace:
            os.makedirs(args.trace_dir, exist_ok=True)
            case.model.write_trace(os.path.join(args.trace_dir, name + ".trace"))
        print("%-11s %6d records %4d commands %5.1f s" % (
            name, len(case.records), len(case.seq), time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
