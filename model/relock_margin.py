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
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import receiver

ESN0_DB = 6.0
FREQ_HZ = -3000.0
PPM = 500.0
GAPS = 3
WINDOWS_LOOKED_AT = 4


def weak_relock_case(seed):
    case = cases.Case("weak_relock", seed, ESN0_DB, FREQ_HZ, 0.0, ppm=PPM)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seeds", nargs="*", type=int, default=list(range(201, 209)), help="case seeds")
    args = parser.parse_args()
    limit = receiver.NODE_LIMIT
    print("Es/N0 %.1f dB, %+.0f Hz, %+.0f ppm, NODE_LIMIT %d, carrier gaps of %d symbol times" % (
        ESN0_DB, FREQ_HZ, PPM, limit, cases.CARRIER_GAP))
    print("windows as growth/setting after the window; | is a return to search")
    kept = []
    stepped = []
    relocks = 0
    for seed in args.seeds:
        built = cases.build(weak_relock_case(seed))
        model = built["model"]
        runs = locks(model)
        print("seed %d: %d of %d frames" % (seed, len(model["frames"]), len(built["expected"])))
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
                if growth > limit:
                    stepped.append(growth)
                else:
                    kept.append((growth, index + 1))
                    break
    print("%d relocks" % relocks)
    if kept:
        worst = max(kept)
        print("first window that keeps its setting after a relock: growth %d to %d, the highest %d in window %d, "
              "%d below NODE_LIMIT %d" % (min(kept)[0], worst[0], worst[0], worst[1], limit - worst[0], limit))
    if stepped:
        print("windows that step the setting before it: %d, growth %d to %d" % (len(stepped), min(stepped), max(stepped)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
