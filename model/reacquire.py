#!/usr/bin/env python3
"""Frames and relock times after carrier gaps under each re-acquisition rule.

Runs the stimulus of relock_margin.py (6 dB, -3 kHz, +500 ppm, three carrier
gaps) through the model receiver with the sweep rule at a return to search
from the drain set as named. --esn0 and --carrier change the level and the
carrier, which may move to another frequency in each gap. Nothing is written
to tests/cases.

A variant is a rule of REACQUIRE_RULES, optionally followed by settings, as
in "stay,after=1024,limit=1,node=lower32" (limit: STAY_LIMIT, after:
STAY_AFTER, node: NODE_FIRST, qualified: LOCK_QUALIFIED as 0 or 1).

The relock time of a carrier return runs from the sample at which the carrier
comes back to the sample at which carrier_lock rises for the lasting lock,
the last rise before the next gap (or the end of the case) that is not
followed by a return to search in that stretch. It includes relocks that took
several bursts or locks. A return after which the receiver is in search when
the next gap starts has no lasting lock, is printed with lock=none and is
left out of the times.
"""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import channel
import receiver
import relock_margin

SAMPLES_PER_SYMBOL = 8
# 28 clk cycles a symbol at 140 MHz
SYMBOLS_PER_MS = 5000
BURST_SAMPLES = SAMPLES_PER_SYMBOL * 64 * receiver.Receiver().search_on


def state_at(states, sample):
    current = states[0][1]
    for index, state in states:
        if index > sample:
            break
        current = state
    return current


def carrier_returns(built, model):
    """One entry a carrier gap: the receiver's state when the carrier comes
    back, its first lock after that, and the lock that lasts up to the next
    gap or the end of the case, with the bursts it took."""
    case = built["case"]
    sample = built["sample"]
    states = model["states"]
    bursts = model["bursts"]
    gaps = [(sample(first), sample(last)) for first, last in case.off]
    ends = [first for first, _ in gaps[1:]] + [model["growth_end"]]
    found = []
    for (_, back), end in zip(gaps, ends):
        inside = [(index, state) for index, state in states if back <= index < end]
        locks = [index for index, state in inside if state == "locked"]
        searches = [index for index, state in inside if state == "search"]
        entry = {"back": back, "state": state_at(states, back), "first": None, "lasting": None,
                 "bursts": None, "bin": None, "locks": 0, "events": []}
        for index, number in bursts:
            if back - BURST_SAMPLES < index < end:
                entry["events"].append((index, "burst in bin %d" % number))
        entry["events"] += inside
        entry["events"].sort()
        previous = "search"
        for index, state in inside:
            if state == "locked" and previous == "search":
                entry["locks"] += 1
            previous = state
        if locks:
            entry["first"] = locks[0]
        # The lock that lasts follows the last return to search before the
        # next gap, and there is none if the receiver ends that stretch in search.
        last_search = searches[-1] if searches else back
        after = [index for index in locks if index >= last_search]
        if after and state_at(states, end - 1) != "search":
            lasting = after[0]
            entry["lasting"] = lasting
            started = [(index, number) for index, number in bursts if back < index <= lasting]
            earlier = [(index, number) for index, number in bursts if index <= back]
            running = entry["state"] == "search" and earlier and back - earlier[-1][0] < BURST_SAMPLES
            entry["bursts"] = len(started) + (1 if running else 0)
            before = [number for index, number in bursts if index <= lasting]
            entry["bin"] = before[-1] if before else 0
        found.append(entry)
    return found


def delivered(built, model):
    """Frames sent with the carrier on, and how many of them came out, by
    group of frames between carrier gaps. A frame that was never sent counts
    as unexpected."""
    case = built["case"]
    sent = built["expected"]
    got = list(model["frames"])
    groups = [0] * (len(case.off) + 1)
    totals = [0] * (len(case.off) + 1)
    for record in sent:
        group = sum(1 for first, _ in case.off if first < record["start"])
        totals[group] += 1
        key = (record["channel"], record["data"])
        if key in got:
            got.remove(key)
            groups[group] += 1
    return groups, totals, len(got)


SETTINGS = {"limit": "STAY_LIMIT", "after": "STAY_AFTER", "node": "NODE_FIRST", "qualified": "LOCK_QUALIFIED"}


def parse_variant(text):
    parts = text.split(",")
    if parts[0] not in receiver.REACQUIRE_RULES:
        raise ValueError("unknown rule %s" % parts[0])
    values = {"REACQUIRE": parts[0], "STAY_LIMIT": 0, "STAY_AFTER": 0, "NODE_FIRST": "judge", "LOCK_QUALIFIED": False}
    for part in parts[1:]:
        key, _, value = part.partition("=")
        if key not in SETTINGS:
            raise ValueError("unknown setting %s in %s" % (key, text))
        if key == "node":
            if value not in receiver.NODE_FIRST_RULES:
                raise ValueError("unknown first-window rule %s" % value)
            values[SETTINGS[key]] = value
        else:
            values[SETTINGS[key]] = int(value)
    return values


def build(case, carriers):
    """cases.build with the carrier moved to the next frequency of carriers
    in the middle of every gap. channel.apply takes one frequency, so the
    waveform is made once a frequency and spliced where the carrier is off.
    The noise depends on the seed alone, so every splice joins the same noise."""
    case.freq_hz = carriers[0]
    if len(set(carriers)) == 1:
        return cases.build(case)
    plain = channel.apply

    def moving(baseband, esn0_db, freq_hz, phase_deg, ppm, off, phase_steps, seed):
        i_code, q_code, stats = plain(baseband, esn0_db, carriers[0], phase_deg, ppm, off, phase_steps, seed)
        for (first, last), hz in zip(off, carriers[1:]):
            i_moved, q_moved, _ = plain(baseband, esn0_db, hz, phase_deg, ppm, off, phase_steps, seed)
            middle = (first + last) // 2
            i_code[middle:] = i_moved[middle:]
            q_code[middle:] = q_moved[middle:]
        return i_code, q_code, stats

    cases.channel.apply = moving
    try:
        return cases.build(case)
    finally:
        cases.channel.apply = plain


def run_seed(task):
    variant, seed, esn0, carriers = task
    for name, value in parse_variant(variant).items():
        setattr(receiver, name, value)
    case = relock_margin.weak_relock_case(seed)
    case.esn0_db = esn0
    built = build(case, carriers)
    model = built["model"]
    groups, totals, unexpected = delivered(built, model)
    return {
        "rule": variant,
        "seed": seed,
        "stays": sum(1 for _, _, stayed in model["entries"] if stayed),
        "capped": sum(1 for _, capped, _ in model["entries"] if capped),
        "groups": groups,
        "totals": totals,
        "unexpected": unexpected,
        "returns": carrier_returns(built, model),
    }


def symbols(samples):
    return samples / SAMPLES_PER_SYMBOL


def relock_line(number, entry):
    """One line a return, in the form the testbench prints it."""
    line = "RELOCK return=%d on=%d" % (number, entry["back"])
    if entry["lasting"] is None:
        return line + " lock=none time=none locks=%d" % entry["locks"]
    wait = symbols(entry["lasting"] - entry["back"])
    return line + " lock=%d time=%.0f ms=%.3f locks=%d bursts=%d bin=%d" % (
        entry["lasting"], wait, wait / SYMBOLS_PER_MS, entry["locks"], entry["bursts"], entry["bin"])


def summary(rule, runs):
    sent = sum(sum(run["totals"]) for run in runs)
    got = sum(sum(run["groups"]) for run in runs)
    unexpected = sum(run["unexpected"] for run in runs)
    returns = [entry for run in runs for entry in run["returns"]]
    waits = sorted(symbols(entry["lasting"] - entry["back"]) for entry in returns if entry["lasting"] is not None)
    missed = sum(1 for entry in returns if entry["lasting"] is None)
    several = sum(1 for entry in returns if entry["bursts"] is not None and entry["bursts"] > 1)
    stays = sum(run["stays"] for run in runs)
    capped = sum(run["capped"] for run in runs)
    line = "%-9s frames %3d of %3d  returns %2d  relocked %2d  none %d  more than one burst %d  stays %d  capped %d" % (
        rule, got, sent, len(returns), len(waits), missed, several, stays, capped)
    if waits:
        mean = sum(waits) / len(waits)
        median = (waits[(len(waits) - 1) // 2] + waits[len(waits) // 2]) / 2
        line += "  relock time min %.0f median %.0f mean %.0f max %.0f symbol times (mean %.3f ms, max %.3f ms)" % (
            waits[0], median, mean, waits[-1], mean / SYMBOLS_PER_MS, waits[-1] / SYMBOLS_PER_MS)
    if unexpected:
        line += "  UNEXPECTED FRAMES %d" % unexpected
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seeds", nargs="*", type=int, default=list(range(201, 209)), help="case seeds")
    parser.add_argument("--rule", action="append",
                        help="variant, as a rule and settings, repeat for several (every rule by default)")
    parser.add_argument("--esn0", type=float, default=relock_margin.ESN0_DB, help="Es/N0 in dB")
    parser.add_argument("--carrier", default="%.0f" % relock_margin.FREQ_HZ,
                        help="carrier offset in Hz, or one for each of the %d stretches between gaps" % (
                            relock_margin.GAPS + 1))
    parser.add_argument("--jobs", type=int, default=8, help="processes, at most 8")
    parser.add_argument("--events", action="store_true", help="list the bursts and state changes after each return")
    args = parser.parse_args()
    rules = args.rule or list(receiver.REACQUIRE_RULES)
    for rule in rules:
        try:
            parse_variant(rule)
        except ValueError as error:
            parser.error(str(error))
    carriers = [float(text) for text in args.carrier.split(",")]
    if len(carriers) == 1:
        carriers *= relock_margin.GAPS + 1
    if len(carriers) != relock_margin.GAPS + 1:
        parser.error("--carrier needs one offset or %d" % (relock_margin.GAPS + 1))
    tasks = [(rule, seed, args.esn0, carriers) for rule in rules for seed in args.seeds]
    with ProcessPoolExecutor(max_workers=max(1, min(8, args.jobs))) as pool:
        runs = list(pool.map(run_seed, tasks))

    print("Es/N0 %.1f dB, carrier %s Hz, %+.0f ppm, carrier gaps of %d symbol times, times from the carrier's return" % (
        args.esn0, " ".join("%+.0f" % hz for hz in carriers), relock_margin.PPM, cases.CARRIER_GAP))
    for run in runs:
        print("%s seed %d: %d of %d frames, by group %s%s" % (
            run["rule"], run["seed"], sum(run["groups"]), sum(run["totals"]),
            " ".join("%d/%d" % pair for pair in zip(run["groups"], run["totals"])),
            ", %d unexpected" % run["unexpected"] if run["unexpected"] else ""))
        for number, entry in enumerate(run["returns"]):
            print("  " + relock_line(number + 1, entry))
            if args.events:
                print("    " + ", ".join("%s %+.0f" % (what, symbols(index - entry["back"]))
                                         for index, what in entry["events"]))
    for rule in rules:
        print(summary(rule, [run for run in runs if run["rule"] == rule]))
    return 1 if any(run["unexpected"] for run in runs) else 0


if __name__ == "__main__":
    sys.exit(main())
