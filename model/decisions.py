"""Counts the slicer's wrong decisions of both readers in the model.

Each run starts from a core reset with the least-squares taps of its rate on
both readers, the interpolator bank on both, the given loop and adaptation
settings and CTRL = 0xF (both readers running and adapting). Reader A then
reads a channel at +OFFSET and reader B one at -OFFSET, with adc_valid high
in every cycle. From the SKIP-th decision of a reader on, every slot's
slicer level is compared with the target level of the written bit whose
instant lies nearest the NCO's instant, and a slot that matches the same bit
as the slot before, or skips one, counts as a slip. The table also gives the
largest distance of a counted instant from its bit's instant, in samples,
and the RMS slicer error of the counted slots, in LSB. With --no-lms the
readers run without adaptation (CTRL = 0x3). With --detune both readers
start from the detuned taps of the model's Adaptation test instead: 0.7 of
the fitted taps and 9 more or less in alternate taps, the main tap as
fitted and its neighbours' difference kept.

With --expect-clean the script exits 1 if any run made a wrong decision or
a slip; it exits 2 if a run gave no decision to count.
"""

import argparse
import multiprocessing
import sys

import numpy as np

from channel import Reader, Settings, fit_taps, interpolator_bank
from gen_cases import LMS_EN_A, LMS_EN_B, RUN_A, RUN_B, Case, Stream, main_tap
from trfe_model import LANES, NCO_FRAC, package_eq_taps


def run(job):
    seed, rate, args = job
    taps = package_eq_taps() if args.taps is None else args.taps
    main = main_tap(taps)
    settings = Settings(rate, kp=args.kp, ki=args.ki, mu=args.mu, lms_period=args.period, main_tap=main)
    start = fit_taps(dict(samples_per_bit=rate), taps, main)
    if args.detune:
        fit = start
        start = [round(0.7 * v) + (9 if i % 2 else -9) for i, v in enumerate(fit)]
        start[main] = fit[main]
        start[main + 1] = start[main - 1] + fit[main + 1] - fit[main - 1]
    case = Case("decisions", taps, seed=seed)
    case.power_on()
    bank = interpolator_bank()
    ctrl = RUN_A | RUN_B if args.no_lms else RUN_A | RUN_B | LMS_EN_A | LMS_EN_B
    case.configure([settings, settings], [start, start], ctrl, [bank, bank])
    readers = [Reader(1000 * seed + 10 * reader + int(round(10 * rate)), rate, noise=args.noise,
                      offset=sign * args.offset, delay=main)
               for reader, sign in ((0, 1), (1, -1))]
    stream = Stream(readers[0], readers[1], args.beats)
    case.traffic([1] * args.beats, stream)

    rows = []
    for reader in range(2):
        instants = stream.instants[reader]
        target = stream.readers[reader].target
        wanted = np.rint(target.levels(stream.bits[reader]) / target.t1).astype(int)
        count = wrong = slips = 0
        worst = 0.0
        squares = 0
        previous = None
        decisions = 0
        t1, t2 = target.t1, target.t2
        ideal = {2: t2, 1: t1, 0: 0, -1: -t1, -2: -t2}
        for issue in case.issues:
            for (lane, phase, t), (_, z, level, _) in zip(issue.instants[reader], issue.slots[reader]):
                decisions += 1
                time = LANES * issue.beat + t / (1 << NCO_FRAC)
                k = int(np.searchsorted(instants, time))
                if k > 0 and (k == len(instants) or time - instants[k - 1] < instants[k] - time):
                    k -= 1
                if decisions >= args.skip:
                    count += 1
                    worst = max(worst, abs(time - instants[k]))
                    squares += (z - ideal[level]) ** 2
                    if previous is not None and k != previous + 1:
                        slips += 1
                    if level != wanted[k]:
                        wrong += 1
                previous = k
        rows.append((seed, rate, "AB"[reader], count, wrong, slips, worst, (squares / max(count, 1)) ** 0.5))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kp", type=int, default=1)
    parser.add_argument("--ki", type=int, default=7)
    parser.add_argument("--mu", type=int, required=True)
    parser.add_argument("--period", type=int, required=True, help="LMS_PERIOD")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--rates", type=float, nargs="+", default=[1.8, 2.2, 2.4], help="samples a bit")
    parser.add_argument("--beats", type=int, default=60000)
    parser.add_argument("--skip", type=int, default=10000, help="first decision of a reader that counts")
    parser.add_argument("--offset", type=float, default=5e-4, help="frequency offset, +A and -B")
    parser.add_argument("--noise", type=float, default=0.0, help="noise in LSB (the channel's 0.8 by default is not used)")
    parser.add_argument("--taps", type=int, default=None, help="EQ_TAPS (the package value by default)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--detune", action="store_true", help="start from detuned taps")
    parser.add_argument("--no-lms", action="store_true", help="readers run without adaptation")
    parser.add_argument("--expect-clean", action="store_true")
    args = parser.parse_args()

    jobs = [(seed, rate, args) for seed in args.seeds for rate in args.rates]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(run, jobs)

    print("# KP %d KI %d MU %d LMS_PERIOD %d, adaptation %s, %s taps, %d beats, offset %+g / %+g, noise %g LSB,"
          " from decision %d" % (args.kp, args.ki, args.mu, args.period, "off" if args.no_lms else "on",
                                 "detuned" if args.detune else "fitted", args.beats, args.offset, -args.offset, args.noise, args.skip))
    print("%4s %5s %6s %9s %6s %6s %10s %8s" % (
        "seed", "rate", "reader", "decisions", "wrong", "slips", "max |err|", "rms e"))
    total_wrong = total_slips = 0
    empty = False
    for rows in results:
        for seed, rate, reader, count, wrong, slips, worst, error in rows:
            print("%4d %5.2f %6s %9d %6d %6d %10.3f %8.2f" % (seed, rate, reader, count, wrong, slips, worst, error))
            total_wrong += wrong
            total_slips += slips
            empty |= count == 0
    print("# total: %d wrong decisions, %d slips in %d runs" % (total_wrong, total_slips, 2 * len(results)))
    if empty:
        print("decisions: a run gave no decision to count", file=sys.stderr)
        return 2
    if args.expect_clean and (total_wrong or total_slips):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
