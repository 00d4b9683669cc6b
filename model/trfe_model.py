"""Cycle-accurate reference model of the timing front end at its ports."""

import os
import re
from collections import defaultdict

import numpy as np

LANES = 6
NCO_FRAC = 13
BEAT_TIME = LANES << NCO_FRAC
PERIOD_MIN = 12288
PERIOD_MAX = 22118
ACC_BITS = 18
ASYM_THRESHOLD_RESET = 81
INTEG_BITS = 24
PHASES = 32
READERS = "AB"

# register map
CTRL = 0x000
ID = 0x004
PERIOD_A = 0x008
PERIOD_B = 0x00C
LOOP_GAIN = 0x010
TARGET_A = 0x014
TARGET_B = 0x018
LMS_CFG = 0x01C
INTEG_A = 0x020
INTEG_B = 0x024
BANK_LANE = 0x028
ASYM_THRESH = 0x030
TAP_A = 0x040
TAP_B = 0x080
BANK = 0x800

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "trfe_pkg.sv")


def package_eq_taps(path=PACKAGE):
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+EQ_TAPS\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError("EQ_TAPS not found in " + path)
    return int(match.group(1))


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_samples(samples):
    word = 0
    for s, value in enumerate(samples):
        word |= (int(value) & 0x3F) << (6 * s)
    return word


def clamp_period(value):
    return max(PERIOD_MIN, min(PERIOD_MAX, value))


def slice_level(z, t1, t2):
    th1 = t1 >> 1
    th2 = (t1 + t2) >> 1
    if z >= th2:
        return 2, t2
    if z >= th1:
        return 1, t1
    if z > -th1:
        return 0, 0
    if z > -th2:
        return -1, -t1
    return -2, -t2


def asymmetry_term(x, error_sign, threshold):
    """Sign-sign term of the final revision's asymmetry gain; +1 raises a.

    error_sign is the slicer's bit (1 when z is below its ideal value) and x
    the raw sample before the correction.
    """
    level = np.sign(np.square(x) - threshold)
    return np.where(error_sign, level, -level)


def bank_halves(coefficients):
    c = [value & 0x3FF for value in coefficients]
    return c[0] | c[1] << 10, c[2] | c[3] << 10


class Registers:
    def __init__(self, taps):
        self.run = [0, 0]
        self.lms_en = [0, 0]
        self.period = [0x4000, 0x4000]
        self.kp = 6
        self.ki = 12
        self.target = [(128, 256), (128, 256)]
        self.mu = 8
        self.main_tap = 5
        self.lms_period = 256
        self.bank_lane = 0
        self.asym_threshold = [ASYM_THRESHOLD_RESET, ASYM_THRESHOLD_RESET]
        self.taps = [[256 if i == 5 else 0 for i in range(taps)] for _ in range(2)]


class Round:
    def __init__(self, start, taps):
        self.start = start
        self.sums = [[0] * taps for _ in range(2)]
        self.taps = None


class Issue:
    """One issued beat on its way round the loop."""

    def __init__(self, beat):
        self.beat = beat
        self.instants = [[], []]
        self.slots = [[], []]
        self.err_valid = [[0] * LANES, [0] * LANES]
        self.err_sign = [[0] * LANES, [0] * LANES]
        self.ted = [0, 0]
        self.loop = [None, None]


class TrfeModel:
    def __init__(self, eq_taps=None, revision=0, trace=False):
        self.taps = package_eq_taps() if eq_taps is None else eq_taps
        if not 8 <= self.taps <= 14:
            raise ValueError("EQ_TAPS must be 8 to 14")
        self.revision = revision
        self.history_beats = -(-(self.taps - 1) // LANES)
        self.kept_beats = (self.taps + 4) // LANES

        # adaptation pairing of tap i in lane j
        lane = np.arange(LANES)[:, None]
        tap = np.arange(self.taps)[None, :]
        self.pair_position = (lane + tap) % LANES
        self.pair_delay = (lane + tap) // LANES
        self.pair_lane = np.broadcast_to(lane, self.pair_position.shape)

        # equalizer window into the ingress history
        self.eq_index = LANES * self.history_beats + lane - tap

        # raw beats are kept behind zero rows that stand for the beats before 0
        self.pad = max(self.history_beats, self.kept_beats) + 1
        self.shifts = 6 * np.arange(LANES)

        self.bank = [[[0, 0, 0, 0] for _ in range(PHASES)] for _ in range(2)]
        self.bank_hold = 0
        self.sync = [0, 0]
        self.cycle = 0
        self.record_of_cycle = {}
        self.tracing = trace
        self.trace_lines = []
        self.issue_hook = None
        self.round_hook = None
        self.reset_core()

    def reset_core(self):
        self.regs = Registers(self.taps)
        self.lane_taps = np.array(self.regs.taps, dtype=np.int64)
        self.raw = np.zeros((self.pad + 1024, 2, LANES), dtype=np.int64)
        self.beats = 0
        self.y = []
        self.events = defaultdict(lambda: defaultdict(list))
        self.issue_count = 0
        self.tau = [0, 0]
        self.period = [0, 0]
        self.prop = [0, 0]
        self.integ = [0, 0]
        self.last_slot = [(0, 0), (0, 0)]
        self.acc = np.zeros((2, LANES, self.taps), dtype=np.int64)
        self.sweep_active = False
        self.sweep_index = 0
        self.sweep_request = False
        self.det = (0, 0, 0, 0)

    def power_on(self):
        self.reset_core()
        self.bank = [[[0, 0, 0, 0] for _ in range(PHASES)] for _ in range(2)]
        self.bank_hold = 0
        self.sync = [1, 1]
        self.hold_stopped()

    @property
    def in_reset(self):
        return self.sync[1] == 0

    def trace(self, edge, text):
        self.trace_lines.append((edge, len(self.trace_lines), text))

    def write_trace(self, path):
        with open(path, "w") as handle:
            handle.write("# cycle record event\n")
            for edge, _, text in sorted(self.trace_lines):
                record = self.record_of_cycle.get(edge, "-")
                handle.write("%d %s %s\n" % (edge, record, text))

    # APB access, between traffic segments
    def tap_address(self, addr):
        for reader, base in enumerate((TAP_A, TAP_B)):
            if base <= addr < base + 4 * self.taps:
                return reader, (addr - base) >> 2
        return None

    def apb_write(self, addr, data):
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        regs = self.regs
        if self.in_reset:
            return False

        # The core runs many cycles between two transfers, so a stopped
        # reader has already followed the registers written before.
        self.hold_stopped()

        tap = self.tap_address(addr)
        if addr == CTRL:
            regs.run = [data & 1, (data >> 1) & 1]
            regs.lms_en = [(data >> 2) & 1, (data >> 3) & 1]
        elif addr in (PERIOD_A, PERIOD_B):
            regs.period[(addr - PERIOD_A) >> 2] = data & 0xFFFF
        elif addr == LOOP_GAIN:
            regs.kp = data & 0xF
            regs.ki = (data >> 8) & 0xF
        elif addr in (TARGET_A, TARGET_B):
            regs.target[(addr - TARGET_A) >> 2] = (to_signed(data, 10), to_signed(data >> 16, 10))
        elif addr == LMS_CFG:
            regs.mu = data & 0xF
            regs.main_tap = (data >> 4) & 0xF
            regs.lms_period = (data >> 8) & 0xFFFF
        elif addr == BANK_LANE:
            regs.bank_lane = data & 7
        elif addr == ASYM_THRESH and self.revision >= 1:
            regs.asym_threshold = [data & 0x7FF, (data >> 16) & 0x7FF]
        elif tap is not None:
            reader, index = tap
            regs.taps[reader][index] = to_signed(data, 10)
            self.sweep_request = True
            if self.tracing:
                self.trace(self.cycle, "apb_tap %s%d %d" % (READERS[reader], index, regs.taps[reader][index]))
        elif BANK <= addr < BANK + 0x200:
            reader = (addr >> 8) & 1
            if regs.run[reader]:
                return False
            if addr & 4:
                hold = self.bank_hold
                self.bank[reader][(addr >> 3) & 31] = [
                    to_signed(hold, 10), to_signed(hold >> 10, 10), to_signed(data, 10), to_signed(data >> 10, 10)]
            else:
                self.bank_hold = data & 0xFFFFF
        else:
            return False
        self.hold_stopped()
        return True

    def apb_read(self, addr):
        addr &= 0xFFC
        regs = self.regs
        if self.in_reset:
            return False, 0
        tap = self.tap_address(addr)
        if addr == CTRL:
            return True, regs.run[0] | regs.run[1] << 1 | regs.lms_en[0] << 2 | regs.lms_en[1] << 3
        if addr == ID:
            return True, 0x5452 << 16 | self.taps << 8 | self.revision
        if addr in (PERIOD_A, PERIOD_B):
            return True, regs.period[(addr - PERIOD_A) >> 2]
        if addr == LOOP_GAIN:
            return True, regs.kp | regs.ki << 8
        if addr in (TARGET_A, TARGET_B):
            t1, t2 = regs.target[(addr - TARGET_A) >> 2]
            return True, (t1 & 0x3FF) | (t2 & 0x3FF) << 16
        if addr == LMS_CFG:
            return True, regs.mu | regs.main_tap << 4 | regs.lms_period << 8
        if addr in (INTEG_A, INTEG_B):
            return True, self.integ[(addr - INTEG_A) >> 2] & 0xFFFFFFFF
        if addr == BANK_LANE:
            return True, regs.bank_lane
        if addr == ASYM_THRESH and self.revision >= 1:
            return True, regs.asym_threshold[0] | regs.asym_threshold[1] << 16
        if tap is not None:
            return True, regs.taps[tap[0]][tap[1]] & 0x3FF
        if BANK <= addr < BANK + 0x200:
            reader = (addr >> 8) & 1
            if regs.run[reader] or regs.bank_lane > 5:
                return False, 0
            halves = bank_halves(self.bank[reader][(addr >> 3) & 31])
            return True, halves[(addr >> 2) & 1]
        return False, 0

    # clock edges
    def step(self, rst_n, adc_valid, adc_a, adc_b, record=None):
        """Apply one clock edge and return the det_* outputs just after it."""
        if record is not None:
            self.record_of_cycle[self.cycle] = record
        reset = self.sync[1] == 0
        self.sync = [1 if rst_n else 0, self.sync[0]]
        if reset:
            self.reset_core()
            if self.tracing:
                self.trace(self.cycle, "reset")
        else:
            self.edge(adc_valid, adc_a, adc_b)
        self.cycle += 1
        return self.det

    def idle(self, cycles):
        for _ in range(cycles):
            self.step(1, 0, 0, 0)

    @property
    def quiet(self):
        return not self.events and not self.sweep_active and not self.sweep_request

    def edge(self, adc_valid, adc_a, adc_b):
        e = self.cycle
        now = self.events.pop(e, {})

        # equalizer, with the lane taps of the previous cycle
        for beat in now.get("eq", ()):
            self.equalize(beat, e)

        # lane tap registers
        for reader, tap, value in now.get("lane_tap", ()):
            self.lane_taps[reader, tap] = value
            if self.tracing:
                self.trace(e, "lane_tap %s%d %d" % (READERS[reader], tap, value))

        # capture
        if adc_valid:
            beat = self.beats
            self.beats += 1
            if self.pad + beat >= len(self.raw):
                self.raw = np.concatenate((self.raw, np.zeros_like(self.raw)))
            words = np.array([[adc_a], [adc_b]], dtype=np.int64)
            self.raw[self.pad + beat] = (((words >> self.shifts) & 0x3F) ^ 0x20) - 0x20
            if self.tracing:
                self.trace(e, "capture beat %d a %09x b %09x" % (beat, adc_a, adc_b))
            self.events[e + 2]["eq"].append(beat)
            if beat > 0:
                self.events[e + 2]["nco"].append(Issue(beat - 1))

        # NCO, with the period of the previous cycle
        for issue in now.get("nco", ()):
            self.nco_step(issue, e)

        # slicer, detector and outputs
        self.det = (0, 0, 0, 0)
        for issue in now.get("det", ()):
            self.detect(issue, e)

        # loop filter
        for issue in now.get("filter", ()):
            self.loop_filter(issue, e)
        self.hold_stopped()

        # accumulators
        terms = None
        for issue in now.get("terms", ()):
            terms = self.lms_terms(issue)
        reads = now.get("acc_read", ())
        if terms is not None or reads:
            self.accumulate(terms, reads, e)

        # tap copies, each with the master value of this cycle
        if not self.sweep_active and self.sweep_request:
            self.sweep_active = True
            self.sweep_index = 0
            self.sweep_request = False
        if self.sweep_active:
            reader, tap = divmod(self.sweep_index, self.taps)
            value = self.regs.taps[reader][tap]
            self.events[e + 2]["lane_tap"].append((reader, tap, value))
            if self.tracing:
                self.trace(e, "eqw %s%d %d" % (READERS[reader], tap, value))
            self.sweep_index += 1
            if self.sweep_index == 2 * self.taps:
                self.sweep_active = False

        # master taps
        for round_ in now.get("update", ()):
            self.update_taps(round_, e)

    def hold_stopped(self):
        for reader in range(2):
            if not self.regs.run[reader]:
                self.period[reader] = clamp_period(self.regs.period[reader])
                self.prop[reader] = 0
                self.integ[reader] = 0
                self.tau[reader] = 0
                self.last_slot[reader] = (0, 0)

    def equalize(self, beat, e):
        row = self.pad + beat
        history = self.raw[row - self.history_beats:row + 1].transpose(1, 0, 2).reshape(2, -1)
        products = (history[:, self.eq_index] * self.lane_taps[:, None, :]).sum(axis=2)
        y = np.minimum(np.maximum((products + 8) >> 4, -512), 511).tolist()
        self.y.append(y)
        if self.tracing:
            self.trace(e + 2, "y beat %d a %s b %s" % (beat, " ".join(map(str, y[0])), " ".join(map(str, y[1]))))

    def nco_step(self, issue, e):
        regs = self.regs

        # round counter
        if self.issue_count + 1 >= max(regs.lms_period, 32):
            self.issue_count = 0
            round_ = Round(e, self.taps)
            for tap in range(self.taps):
                self.events[e + 3 + tap]["acc_read"].append((tap, round_))
            self.events[e + self.taps + 5]["update"].append(round_)
            if self.tracing:
                self.trace(e, "round start")
        else:
            self.issue_count += 1

        for reader in range(2):
            if not regs.run[reader]:
                continue
            tau = self.tau[reader]
            period = self.period[reader]
            instants = []
            for j in range(4):
                t = tau + j * period
                if t >= BEAT_TIME:
                    break
                instants.append((t >> NCO_FRAC, (t >> 8) & 31, t))
            self.tau[reader] = tau + len(instants) * period - BEAT_TIME
            issue.instants[reader] = instants
            if self.tracing:
                text = " ".join("%d:%d" % (lane, phase) for lane, phase, _ in instants)
                self.trace(e, "nco %s beat %d tau %d P %d" % (READERS[reader], issue.beat, tau, period))
                self.trace(e + 1, "ph %s %s" % (READERS[reader], text))
        self.events[e + 10]["det"].append(issue)
        self.events[e + 11]["filter"].append(issue)
        self.events[e + 12]["terms"].append(issue)
        if self.issue_hook:
            self.issue_hook(issue)

    def window(self, reader, beat):
        stream = list(self.y[beat - 1][reader]) if beat > 0 else [0] * LANES
        stream += self.y[beat][reader]
        stream += self.y[beat + 1][reader]
        return stream

    def detect(self, issue, e):
        regs = self.regs
        outputs = [0, 0, 0, 0]
        for reader in range(2):
            instants = issue.instants[reader]
            if not instants:
                continue
            t1, t2 = regs.target[reader]
            stream = self.window(reader, issue.beat)
            bank = self.bank[reader]
            slots = []
            for lane, phase, _ in instants:
                c = bank[phase]
                n = LANES + lane
                total = c[0] * stream[n - 1] + c[1] * stream[n] + c[2] * stream[n + 1] + c[3] * stream[n + 2]
                z = saturate((total + 128) >> 8, 10)
                level, ideal = slice_level(z, t1, t2)
                sign = 1 if z < ideal else 0
                slots.append((lane, z, level, sign))
                issue.err_valid[reader][lane] = 1
                issue.err_sign[reader][lane] = sign

            # timing error against the last slot of the previous beat
            ted = 0
            z_prev, level_prev = self.last_slot[reader]
            for _, z, level, _ in slots:
                ted += z * level_prev - z_prev * level
                z_prev, level_prev = z, level
            self.last_slot[reader] = (z_prev, level_prev)
            issue.slots[reader] = slots
            issue.ted[reader] = ted

            valid = (1 << len(slots)) - 1
            data = 0
            for s, slot in enumerate(slots):
                data |= (slot[1] & 0x3FF) << (10 * s)
            outputs[2 * reader] = valid
            outputs[2 * reader + 1] = data
            if self.tracing:
                name = READERS[reader]
                self.trace(e - 4, "z %s %s" % (name, " ".join("%d:%d" % slot[:2] for slot in slots)))
                self.trace(e - 2, "slots %s %s" % (name, " ".join("%d" % slot[1] for slot in slots)))
                self.trace(e - 1, "slicer %s %s" % (name, " ".join("%d/%d" % slot[2:] for slot in slots)))
                self.trace(e, "det %s beat %d valid %x data %010x ted %d" % (name, issue.beat, valid, data, ted))
        self.det = tuple(outputs)

    def loop_filter(self, issue, e):
        regs = self.regs
        for reader in range(2):
            if not regs.run[reader] or not issue.instants[reader]:
                continue
            ted = issue.ted[reader]
            self.prop[reader] = ted >> regs.kp
            self.integ[reader] = saturate(self.integ[reader] + ((ted * 256) >> regs.ki), INTEG_BITS)
            self.period[reader] = clamp_period(regs.period[reader] + self.prop[reader] + (self.integ[reader] >> 8))
            issue.loop[reader] = (self.prop[reader], self.integ[reader], self.period[reader])
            if self.tracing:
                self.trace(e, "loop %s prop %d integ %d P %d" % (
                    READERS[reader], self.prop[reader], self.integ[reader], self.period[reader]))

    def lms_terms(self, issue):
        x = self.raw[self.pad + issue.beat - self.pair_delay, :, self.pair_lane]
        valid = np.array(issue.err_valid, dtype=np.int64)
        sign = 1 - 2 * np.array(issue.err_sign, dtype=np.int64)
        weight = (valid * sign)[:, self.pair_position]
        return weight * x.transpose(2, 0, 1)

    def accumulate(self, terms, reads, e):
        limit = (1 << (ACC_BITS - 1)) - 1
        if terms is None:
            terms = np.zeros_like(self.acc)
        total = np.minimum(np.maximum(self.acc + terms, -limit - 1), limit)

        # a read returns the value and restarts from this cycle's term
        for tap, round_ in reads:
            for reader in range(2):
                values = self.acc[reader, :, tap]
                round_.sums[reader][tap] = int(values.sum())
                if self.tracing:
                    name = READERS[reader]
                    self.trace(e, "acc_read %s%d %s" % (name, tap, " ".join(map(str, values.tolist()))))
                    self.trace(e + 2, "acc_sum %s%d %d" % (name, tap, round_.sums[reader][tap]))
            total[:, :, tap] = terms[:, :, tap]
        self.acc = total
        if self.tracing:
            for reader in range(2):
                self.trace(e, "acc %s %s" % (READERS[reader], " ".join(map(str, self.acc[reader].ravel().tolist()))))

    def update_taps(self, round_, e):
        regs = self.regs
        taps = self.taps
        main = regs.main_tap
        updated = False
        for reader in range(2):
            if not regs.lms_en[reader]:
                continue
            sums = round_.sums[reader]
            step = list(sums)

            # main tap held, neighbours moved together
            if main < taps and 0 < main < taps - 1:
                mean = (sums[main - 1] + sums[main + 1]) >> 1
                step[main - 1] = mean
                step[main + 1] = mean
            master = regs.taps[reader]
            for tap in range(taps):
                if tap != main:
                    master[tap] = saturate(master[tap] - (step[tap] >> regs.mu), 10)
            updated = True
            if self.tracing:
                self.trace(e, "update %s %s" % (READERS[reader], " ".join(map(str, master))))
        round_.taps = [list(t) for t in regs.taps]
        if self.round_hook:
            self.round_hook(round_)
        if updated:
            self.sweep_request = True
