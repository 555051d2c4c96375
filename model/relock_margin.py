#!/usr/bin/env python3
"""Node window growth after each relock at the weakest specified signal.

The specification places the weakest usable signal at an Es/N0 of 6 dB. This
script sends frames at 6 dB with a carrier offset of -3 kHz and a symbol clock
500 ppm slow, as the case noise does, and cuts the carrier CARRIER_GAP symbol
times at a time, so that the receiver drains, returns to search and relocks.
The model receiver follows the chip through every return to search. For each
lock it prints every node window as its growth and the node setting it
leaves. Over all relocks it then gives the range of the first window that
keeps its setting (the margin to NODE_LIMIT) and of the windows with a wrong
setting that step before it, among the first WINDOWS_LOOKED_AT windows.

Nothing here is written to tests/cases: the figures are a model run, and the
seeds on the command line select the noise and the data. The verification
document quotes the run with the default seeds 201 to 208.

With --by-setting, four decoders that each hold one node setting run beside
the chip's, and the one with the least growth in a window gives the right
setting for it. The script then prints the growth of the first window after
the reset, of the first window after a relock and of the later windows, apart
for right and wrong settings, with the mean cost of a soft decision on its
own (the lesser of s and 7 - s).
"""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import receiver
import viterbi

ESN0_DB = 6.0
FREQ_HZ = -3000.0
PPM = 500.0
GAPS = 3
WINDOWS_LOOKED_AT = 4

# A window whose two lowest settings grow within this of each other has no
# clear right setting, as when the carrier loop slips during the window.
CLEAR_MARGIN = 400


def weak_relock_case(seed, esn0_db=ESN0_DB):
    case = cases.Case("weak_relock", seed, esn0_db, FREQ_HZ, 0.0, ppm=PPM)
    case.fill(cases.LEAD_FILL)
    for gap in range(GAPS + 1):
        for index in range(3):
            case.frame((gap + index) % 4, 100)
        case.fill(cases.TAIL_FILL)
        if gap < GAPS:
            first = case.stream.length
            case.fill(cases.CARRIER_GAP)
            case.carrier_off(first, case.stream.length)
            # the lead fill gives the next lock room to settle before a frame
            case.fill(cases.LEAD_FILL)
    return case


def locks(result):
    """Node windows (growth, setting after it) of each lock, split at every
    return to search, where the model lists the growth of 0 that the entry
    clear leaves in NODE_GROWTH."""
    windows = iter(result["windows"])
    runs = [[]]
    for sample, growth in result["growth_trace"]:
        if growth == 0:
            runs.append([])
        else:
            runs[-1].append(next(windows))
    return [run for run in runs if run]


class Watched(viterbi.Decoder):
    """The chip's decoder with four decoders beside it, one a node setting."""

    log = []

    def __init__(self, **settings):
        super().__init__(**settings)
        self.beside = []
        for setting in range(4):
            decoder = receiver.PlainDecoder(node_hold=True)
            decoder.node_setting = setting
            self.beside.append(decoder)
        self.rows = []
        self.cost = 0
        Watched.log.append(self.rows)

    def symbol(self, soft_i, soft_q):
        setting = self.node_setting
        closed = len(self.windows)
        self.cost += min(soft_i, 7 - soft_i) + min(soft_q, 7 - soft_q)
        for decoder in self.beside:
            decoder.symbol(soft_i, soft_q)
        bits = super().symbol(soft_i, soft_q)
        if len(self.windows) > closed:
            beside = [decoder.windows[-1][0] for decoder in self.beside]
            self.rows.append((self.windows[-1][0], setting, beside, self.cost / (2.0 * viterbi.WINDOW_BITS)))
            self.cost = 0
        return bits


def run_seed(task):
    seed, esn0_db, settings, by_setting = task
    for name, value in settings.items():
        setattr(receiver, name, value)
    plain = viterbi.Decoder
    Watched.log = []
    if by_setting:
        viterbi.Decoder = Watched
    try:
        built = cases.build(weak_relock_case(seed, esn0_db))
    finally:
        viterbi.Decoder = plain
    model = built["model"]
    return {"seed": seed, "frames": len(model["frames"]), "expected": len(built["expected"]),
            "runs": locks(model), "watched": Watched.log}


def by_setting(results, esn0_db):
    """Growth of every window but the last of each lock, by its place after
    the decoder clear and by right or wrong setting."""
    groups = {}
    unclear = []
    for result in results:
        for lock, rows in enumerate(result["watched"]):
            for index, (growth, setting, beside, cost) in enumerate(rows[:-1]):
                ranked = sorted(beside)
                if ranked[1] - ranked[0] < CLEAR_MARGIN:
                    unclear.append((result["seed"], lock, index + 1, growth, beside))
                    continue
                right = beside.index(ranked[0])
                place = "later" if index else ("reset" if lock == 0 else "relock")
                groups.setdefault((place, "right" if setting == right else "wrong"), []).append((growth, cost))
    print("Es/N0 %.1f dB, growth by window and setting (windows with no clear right setting left out):" % esn0_db)
    names = {"reset": "first window after the reset", "relock": "first window after a relock", "later": "later window"}
    for place in ("reset", "relock", "later"):
        for kind in ("right", "wrong"):
            values = sorted(groups.get((place, kind), []))
            if not values:
                print("  %-28s %-5s setting: none" % (names[place], kind))
                continue
            growths = [growth for growth, _ in values]
            cost = sum(cost for _, cost in values) / len(values)
            print("  %-28s %-5s setting: %3d windows, growth %d to %d, median %d, cost %.2f a decision" % (
                names[place], kind, len(values), growths[0], growths[-1], growths[(len(values) - 1) // 2], cost))
    for seed, lock, number, growth, beside in unclear:
        print("  no clear setting: seed %d, lock %d, window %d, growth %d, settings 0 to 3 %s" % (
            seed, lock, number, growth, " ".join("%d" % value for value in beside)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seeds", nargs="*", type=int, default=list(range(201, 209)), help="case seeds")
    parser.add_argument("--rule", choices=receiver.REACQUIRE_RULES, default=receiver.REACQUIRE,
                        help="sweep at a return to search from the drain")
    parser.add_argument("--stay-limit", type=int, default=receiver.STAY_LIMIT, help="STAY_LIMIT")
    parser.add_argument("--stay-after", type=int, default=receiver.STAY_AFTER, help="STAY_AFTER")
    parser.add_argument("--node-first", choices=receiver.NODE_FIRST_RULES, default=receiver.NODE_FIRST,
                        help="node rule for the first window after a decoder clear")
    parser.add_argument("--qualified", action="store_true",
                        help="carrier lock qualified by a settled gain and the lock average's level or dwell")
    parser.add_argument("--esn0", type=float, default=ESN0_DB, help="Es/N0 in dB")
    parser.add_argument("--by-setting", action="store_true", help="growth by window and by right or wrong setting")
    parser.add_argument("--jobs", type=int, default=8, help="processes, at most 8")
    args = parser.parse_args()
    limit = receiver.NODE_LIMIT
    print("Es/N0 %.1f dB, %+.0f Hz, %+.0f ppm, NODE_LIMIT %d, carrier gaps of %d symbol times" % (
        args.esn0, FREQ_HZ, PPM, limit, cases.CARRIER_GAP))
    settings = {"REACQUIRE": args.rule, "STAY_LIMIT": args.stay_limit, "STAY_AFTER": args.stay_after,
                "NODE_FIRST": args.node_first, "LOCK_QUALIFIED": args.qualified}
    if args.rule != receiver.REACQUIRE or args.stay_limit != receiver.STAY_LIMIT or args.stay_after != receiver.STAY_AFTER:
        print("re-acquisition rule: %s, stay limit %d, stay after %d symbols" % (args.rule, args.stay_limit, args.stay_after))
    if args.node_first != receiver.NODE_FIRST:
        print("first node window: %s" % args.node_first)
    if args.qualified:
        print("carrier lock qualified")
    tasks = [(seed, args.esn0, settings, args.by_setting) for seed in args.seeds]
    with ProcessPoolExecutor(max_workers=max(1, min(8, args.jobs))) as pool:
        results = list(pool.map(run_seed, tasks))
    print("windows as growth/setting after the window; | is a return to search")
    first_limit = limit
    if args.node_first in ("lower16", "lower32"):
        first_limit = limit - (limit >> (4 if args.node_first == "lower16" else 5))
    kept = []
    stepped = []
    relocks = 0
    for result in results:
        runs = result["runs"]
        print("seed %d: %d of %d frames" % (result["seed"], result["frames"], result["expected"]))
        for number, windows in enumerate(runs):
            print("  %s: %s" % ("first lock" if number == 0 else "relock %d" % number,
                                " ".join("%d/%d" % window for window in windows)))
            if number == 0:
                continue
            relocks += 1
            # The first windows after a relock, up to the first that keeps its
            # setting; the last window of a lock holds the loss of the carrier.
            for index, (growth, setting) in enumerate(windows[:WINDOWS_LOOKED_AT]):
                if index == len(windows) - 1 and number < len(runs) - 1:
                    break
                previous = windows[index - 1][1] if index else 0
                if setting != previous:
                    stepped.append(growth)
                else:
                    kept.append((growth, index + 1, first_limit if index == 0 else limit))
                    break
    print("%d relocks" % relocks)
    if kept:
        worst = max(kept)
        line = "first window that keeps its setting after a relock: growth %d to %d, the highest %d in window %d, " % (
            min(kept)[0], worst[0], worst[0], worst[1])
        if first_limit == limit:
            print(line + "%d below NODE_LIMIT %d" % (limit - worst[0], limit))
        else:
            closest = min(kept, key=lambda entry: entry[2] - entry[0])
            print(line + "the closest %d below its limit %d in window %d" % (
                closest[2] - closest[0], closest[2], closest[1]))
    if stepped:
        print("windows that step the setting before it: %d, growth %d to %d" % (len(stepped), min(stepped), max(stepped)))
    if args.by_setting:
        by_setting(results, args.esn0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
