#!/usr/bin/env python3
"""Carrier lock after silence, beyond the pull-in and after a low-floor gap.

Runs the model receiver under a rule of cases.RULES (G, release 1.2's, by
default) on stimuli built here, and prints one summary line a study:

  silent-noise    both rails at 0 for 4,000 symbol times, then noise of
                  155 codes rms a rail (SEARCH_OFF 0): trials with a lock
  silent-carrier  the same silence, then a carrier at amplitude 600 and
                  20 dB, 90 to 120 kHz from the only bin (SWEEP 0x0140)
  beyond-pull-in  a carrier at amplitude 600 and 20 dB from reset, 40, 80
                  or 140 kHz from the only bin, 30,000 symbol times
  untracked       the lock average in search with the lock held off, on
                  carriers 36 to 292 kHz from the only bin at 20 and 40 dB:
                  its highest value and longest run at 800 or above, and
                  its margin over the mid average where the level or dwell
                  rule holds
  lock-time       a carrier within 5 kHz of the only bin from reset for
                  4,500 symbol times (two bursts of 2,048 with no pause),
                  at 20, 6.9 and 6 dB and without noise: the first lock
                  (median, 99th percentile, slowest, and the locks that
                  come after the first burst), the lock average from 1,500
                  symbols on, and the fall of the lock after the carrier
                  goes off
  relock-window   a lock at 20 dB, 2,000 to 3,000 symbol times of the
                  carrier at amplitude 60 with 4.9 codes rms of noise, 1,500
                  with the noise alone (SEARCH_OFF 8), then the carrier back
                  at a new phase: the lock, its gain and the first node window
                  of the right and the wrong settings

Amplitude is the symbol amplitude on each rail, and Es/N0 is per symbol.
Nothing is written to tests/cases.
"""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import demod
import receiver
import relock_margin
import transmit
import viterbi

SAMPLE_RATE = 40.0e6
SPS = transmit.SAMPLES_PER_SYMBOL
PULSE_PEAK = transmit.rrc_taps()[len(transmit.rrc_taps()) // 2]
SILENT = 4000
LOCK_TONE = 4500       # lock-time: symbol times of carrier, past the second burst
FIRST_BURST = 0x20 * cases.UNIT_SYMBOLS  # symbol times of the first burst at the default SEARCH_ON
FRAME_BYTES = 65


def coded_rails(rng, symbols, frames=False):
    """Unit-amplitude OQPSK baseband of coded random bits, or of 65-byte
    frames on channel 0 with random fill between them, and the frames."""
    stream = transmit.Stream()
    sent = []
    if frames:
        stream.add_fill(200)
        while stream.length < symbols - 400:
            record = stream.add_frame(0, rng.integers(0, 256, FRAME_BYTES, dtype=np.uint8).tobytes())
            sent.append(record)
            stream.add_fill(int(rng.integers(20, 60)))
    stream.add_fill(symbols + 64 - stream.length)
    g1, g2 = transmit.Encoder().encode(stream.bits())
    delay = transmit.pulse_delay()
    return transmit.modulate(g1, g2)[delay:delay + symbols * SPS] / PULSE_PEAK, sent


def sigma_for(rails, amplitude, esn0_db):
    power = np.mean(np.abs(rails * amplitude) ** 2)
    return np.sqrt(power * SPS / (2.0 * 10 ** (esn0_db / 10.0)))


def carrier(rng, symbols, amplitude, hz, esn0_db=None, start=0, phase=None):
    rails, _ = coded_rails(rng, symbols)
    n = np.arange(symbols * SPS) + start
    phase = rng.uniform(0, 2 * np.pi) if phase is None else phase
    signal = rails * amplitude * np.exp(1j * (2 * np.pi * hz * n / SAMPLE_RATE + phase))
    if esn0_db is not None:
        sigma = sigma_for(rails, amplitude, esn0_db)
        signal = signal + sigma * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))
    return signal


def adc(signal):
    i_code = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    q_code = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return i_code, q_code


class Recorder(receiver.ChipDemod):
    """The model's demodulator, kept after the run."""

    def reset(self):
        super().reset()
        Recorder.latest = self


# receiver settings as imported, restored before a rule's own are set
DEFAULTS = {name: getattr(receiver, name) for rule in cases.RULES.values() for name in rule}


def run(signal, rule, **settings):
    for name, value in list(DEFAULTS.items()) + list(cases.RULES[rule].items()):
        setattr(receiver, name, value)
    i_code, q_code = adc(signal)
    plain = receiver.ChipDemod
    receiver.ChipDemod = Recorder
    try:
        result = receiver.Receiver(**settings).run(i_code, q_code)
    finally:
        receiver.ChipDemod = plain
    return result, Recorder.latest


def symbol_at(unit, sample):
    cycle = receiver.handover_cycle(sample)
    return int(np.searchsorted(unit.symbol_cycles, cycle + 1, side="right")) - 1


def rises(result, unit, first_sample=0):
    """(symbol times after first_sample, gain, carrier integral >> 16) of each lock from search."""
    found = []
    previous = "search"
    for index, state in result["states"]:
        if state == "locked" and previous == "search" and index >= first_sample:
            values = unit.trace[max(0, symbol_at(unit, index))]
            found.append(((index - first_sample) / SPS, values[4], values[3] >> 16))
        previous = state
    return found


# Studies, one trial each

def silent_noise(seed, rule):
    rng = np.random.default_rng(seed)
    noise = 155.0 * (rng.standard_normal(3000 * SPS) + 1j * rng.standard_normal(3000 * SPS))
    signal = np.concatenate([np.zeros(SILENT * SPS, dtype=complex), noise])
    result, unit = run(signal, rule, search_off=0)
    return {"rises": rises(result, unit, SILENT * SPS)}


def silent_carrier(seed, rule):
    rng = np.random.default_rng(seed)
    hz = float(rng.uniform(90e3, 120e3)) * (1 if rng.integers(0, 2) else -1)
    tone = carrier(rng, 4000, 600.0, hz, 20.0, start=SILENT * SPS)
    signal = np.concatenate([np.zeros(SILENT * SPS, dtype=complex), tone])
    result, unit = run(signal, rule, search_off=0, sweep=0x0140)
    return {"hz": hz, "rises": rises(result, unit, SILENT * SPS)}


PULL_IN_OFFSETS = (40e3, 80e3, 140e3, -40e3, -80e3, -140e3)


def beyond_pull_in(seed, rule, offsets=PULL_IN_OFFSETS):
    rng = np.random.default_rng(seed)
    hz = offsets[seed % len(offsets)]
    result, unit = run(carrier(rng, 30000, 600.0, hz, 20.0), rule, search_off=0, sweep=0x0140)
    word = hz / SAMPLE_RATE * 2 ** 16
    found = rises(result, unit)
    return {"hz": hz, "rises": found, "pulled": sum(1 for _, _, integral in found if abs(integral - word) < 3)}


def untracked(task):
    seed, hz, esn0_db = task
    rng = np.random.default_rng(seed)
    held = demod.LOCK_ON, demod.LOCK_HIGH
    demod.LOCK_ON = demod.LOCK_HIGH = 1 << 20
    try:
        result, unit = run(carrier(rng, 16000, 600.0, hz, esn0_db), "A", search_off=0, sweep=0x0140)
    finally:
        demod.LOCK_ON, demod.LOCK_HIGH = held
    average = np.array([values[5] for values in unit.trace])
    longest = run_length = dwell = 0
    fires = False
    margin_at_rule = None
    # mid_trace holds the mid average before each symbol's update, that is
    # after the previous symbol's; the rule reads the margin of the previous
    # symbol's two averages
    for value, previous, mid in zip(average, np.concatenate([[0], average[:-1]]), unit.mid_trace):
        margin = int(previous) - int(mid)
        run_length = run_length + 1 if value >= held[0] else 0
        longest = max(longest, run_length)
        if value >= held[0]:
            dwell = min(dwell + 1, demod.LOCK_DWELL)
        elif value >= demod.LOCK_OFF:
            dwell = max(dwell - demod.DWELL_LEAK, 0)
        else:
            dwell = 0
        if value >= held[1] or dwell == demod.LOCK_DWELL:
            margin_at_rule = max(margin_at_rule or -(1 << 20), margin)
            fires = fires or margin >= demod.TRACK_ON
    word = hz / SAMPLE_RATE * 2 ** 16
    tracked = abs((unit.carrier_integral >> 16) - word) < 3
    return {"hz": hz, "esn0": esn0_db, "peak": int(average.max()), "longest": longest, "tracked": tracked,
            "fires": fires, "margin": margin_at_rule,
            "symbols": len(average), "median": int(np.median(average))}


def lock_time(task):
    seed, esn0_db, rule = task
    rng = np.random.default_rng(seed)
    hz = float(rng.uniform(-5e3, 5e3))
    tone = carrier(rng, LOCK_TONE, 600.0, hz, esn0_db)
    floor = 0.01 * 2048 * (rng.standard_normal(1000 * SPS) + 1j * rng.standard_normal(1000 * SPS))
    result, unit = run(np.concatenate([tone, floor]), rule, search_off=0, sweep=0x0140)
    found = rises(result, unit)
    falls = [index for index, state in result["states"] if state == "drain" and index >= LOCK_TONE * SPS]
    average = [values[5] for values in unit.trace[1500:symbol_at(unit, LOCK_TONE * SPS)]]
    return {"seed": seed, "hz": hz, "esn0": esn0_db, "lock": found[0][0] if found else None,
            "level": int(np.median(average)), "fall": (falls[0] - LOCK_TONE * SPS) / SPS if falls else None}


def relock_window(task):
    seed, esn0_db, floor, rule = task
    rng = np.random.default_rng(seed)
    first_on, weak, gap, after = 2500, int(rng.integers(2000, 3001)), 1500, 7000
    total = first_on + weak + gap + after
    rails, sent = coded_rails(rng, total, frames=True)
    n = np.arange(total * SPS)
    back = (first_on + weak + gap) * SPS
    hz = float(rng.uniform(-2e3, 2e3))
    phase = np.where(n < back, rng.uniform(0, 2 * np.pi), rng.uniform(0, 2 * np.pi))
    amplitude = np.full(total * SPS, 600.0)
    amplitude[first_on * SPS:(first_on + weak) * SPS] = 60.0
    amplitude[(first_on + weak) * SPS:back] = 0.0
    sigma = np.full(total * SPS, sigma_for(rails[:first_on * SPS], 600.0, 20.0))
    sigma[first_on * SPS:back] = floor
    sigma[back:] = sigma_for(rails[:first_on * SPS], 600.0, esn0_db)
    signal = rails * amplitude * np.exp(1j * (2 * np.pi * hz * n / SAMPLE_RATE + phase))
    signal = signal + sigma * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))

    plain = viterbi.Decoder
    relock_margin.Watched.log = []
    viterbi.Decoder = relock_margin.Watched
    try:
        result, unit = run(signal, rule, search_off=8)
    finally:
        viterbi.Decoder = plain
    found = rises(result, unit, back)
    if not found:
        return {"lock": None}
    lock, gain, _ = found[0]
    windows = []
    for growth, setting, beside, _ in relock_margin.Watched.log[-1]:
        ranked = sorted(beside)
        right = beside.index(ranked[0]) if ranked[1] - ranked[0] >= relock_margin.CLEAR_MARGIN else None
        windows.append((growth, setting, right, beside))
    due = back / SPS + lock + 3072 + 137
    expected = [r["data"] for r in sent if r["start"] >= due and r["end"] < total - 200]
    delivered = [data for _, data in result["frames"]]
    return {"lock": lock, "gain": gain, "windows": windows, "due": len(expected),
            "missed": sum(1 for data in expected if data not in delivered)}


# Summaries

def summary_rises(name, runs):
    hit = [r for r in runs if r["rises"]]
    line = "%s: %d of %d trials with a lock" % (name, len(hit), len(runs))
    every = [rise for r in hit for rise in r["rises"]]
    if every:
        line += ", %d locks, %.0f to %.0f symbol times after the start, AGC_GAIN %04x to %04x" % (
            len(every), min(t for t, _, _ in every), max(t for t, _, _ in every),
            min(g for _, g, _ in every), max(g for _, g, _ in every))
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("study", choices=("silent-noise", "silent-carrier", "beyond-pull-in", "untracked",
                                          "lock-time", "relock-window"))
    parser.add_argument("--rule", choices=sorted(cases.RULES), default="G", help="receiver rule of cases.RULES")
    parser.add_argument("--trials", type=int, default=30, help="trials (relock-window: relocks a setting)")
    parser.add_argument("--seed", type=int, default=1000, help="first seed")
    parser.add_argument("--esn0", type=float, default=20.0, help="relock-window: Es/N0 after the gap")
    parser.add_argument("--floor", type=float, default=4.9, help="relock-window: noise in the gap, codes rms a rail")
    parser.add_argument("--offsets", help="untracked and beyond-pull-in: carrier offsets in kHz, each at both signs "
                                          "(36 to 292 by 8, and 40, 80, 140)")
    parser.add_argument("--draws", type=int, default=1, help="untracked: draws an offset, sign and level")
    parser.add_argument("--jobs", type=int, default=3, help="processes, at most 8")
    parser.add_argument("--verbose", action="store_true", help="a line a trial")
    args = parser.parse_args()
    jobs = max(1, min(8, args.jobs))
    seeds = range(args.seed, args.seed + args.trials)
    print("rule %s: %s" % (args.rule, cases.RULES[args.rule]))

    with ProcessPoolExecutor(jobs) as pool:
        if args.study in ("silent-noise", "silent-carrier", "beyond-pull-in"):
            study = {"silent-noise": silent_noise, "silent-carrier": silent_carrier,
                     "beyond-pull-in": beyond_pull_in}[args.study]
            if args.study == "beyond-pull-in" and args.offsets:
                offsets = [1e3 * float(text) for text in args.offsets.split(",")]
                offsets = tuple(offsets + [-hz for hz in offsets])
                runs = list(pool.map(study, seeds, [args.rule] * len(seeds), [offsets] * len(seeds)))
            else:
                runs = list(pool.map(study, seeds, [args.rule] * len(seeds)))
            if args.verbose:
                for seed, r in zip(seeds, runs):
                    print("  seed %d %+.0f Hz: %s" % (seed, r.get("hz", 0.0), " ".join(
                        "%.0f/%04x/%d" % rise for rise in r["rises"]) or "no lock"))
            line = summary_rises(args.study, runs)
            if args.study == "beyond-pull-in":
                line += "; %d of the locks with the loop integral within 1.8 kHz of the carrier" % sum(
                    r["pulled"] for r in runs)
            print(line)

        elif args.study == "untracked":
            offsets = np.arange(36e3, 300e3, 8e3)
            if args.offsets:
                offsets = [1e3 * float(text) for text in args.offsets.split(",")]
            tasks = []
            for esn0_db in (20.0, 40.0):
                for hz in offsets:
                    for sign in (1, -1):
                        for _ in range(args.draws):
                            tasks.append((args.seed + len(tasks), float(sign * hz), esn0_db))
            runs = [r for r in pool.map(untracked, tasks) if not r["tracked"]]
            if not runs:
                print("untracked: the loop pulled in every carrier")
                return 0
            if args.verbose:
                for r in runs:
                    print("  %+.0f Hz %.0f dB: median %d, highest %d, longest run at %d or above %d" % (
                        r["hz"], r["esn0"], r["median"], r["peak"], demod.LOCK_ON, r["longest"]))
            peak = max(runs, key=lambda r: r["peak"])
            longest = max(runs, key=lambda r: r["longest"])
            print("untracked: %d of %d carriers not pulled in, %d symbol times, lock average median %d to %d, "
                  "highest %d (%+.0f Hz, %.0f dB), longest run at %d or above %d symbols (%+.0f Hz, %.0f dB); "
                  "%d reach %d, %d would raise the lock" % (
                      len(runs), len(tasks), sum(r["symbols"] for r in runs), min(r["median"] for r in runs),
                      max(r["median"] for r in runs), peak["peak"], peak["hz"], peak["esn0"], demod.LOCK_ON,
                      longest["longest"], longest["hz"], longest["esn0"],
                      sum(1 for r in runs if r["peak"] >= demod.LOCK_HIGH), demod.LOCK_HIGH,
                      sum(1 for r in runs if r["fires"])))
            ruled = [r for r in runs if r["margin"] is not None]
            if ruled:
                print("  %d meet the level or dwell rule, the margin over the mid average there at most %d "
                      "(TRACK_ON %d)" % (len(ruled), max(r["margin"] for r in ruled), demod.TRACK_ON))

        elif args.study == "lock-time":
            # each level draws its own seeds: seed + k x max(100, trials) for level k
            tasks = [(seed + max(100, args.trials) * k, esn0_db, args.rule)
                     for k, esn0_db in enumerate((None, 20.0, 6.9, 6.0)) for seed in seeds]
            runs = list(pool.map(lock_time, tasks))
            for esn0_db in (None, 20.0, 6.9, 6.0):
                group = [r for r in runs if r["esn0"] == esn0_db]
                locks = sorted(r["lock"] for r in group if r["lock"] is not None)
                falls = sorted(r["fall"] for r in group if r["fall"] is not None)
                levels = sorted(r["level"] for r in group if r["lock"] is not None)
                name = "no noise" if esn0_db is None else "%.1f dB" % esn0_db
                line = "lock-time %s: %d of %d locked" % (name, len(locks), len(group))
                if locks:
                    late = [lock for lock in locks if lock >= FIRST_BURST]
                    slowest = max((r for r in group if r["lock"] is not None), key=lambda r: r["lock"])
                    line += (", first lock %.0f to %.0f symbol times (median %.0f, 99th percentile %.0f, slowest "
                             "seed %d at %+.0f Hz), %d after the first burst of %d"
                             % (locks[0], locks[-1], np.median(locks), np.percentile(locks, 99), slowest["seed"],
                                slowest["hz"], len(late), FIRST_BURST))
                    if late:
                        line += " (%.0f to %.0f)" % (late[0], late[-1])
                    line += ", lock average %d to %d" % (levels[0], levels[-1])
                if falls:
                    line += ", lock falls %.0f to %.0f symbol times after the carrier" % (falls[0], falls[-1])
                print(line)

        else:
            tasks = [(seed, args.esn0, args.floor, args.rule) for seed in seeds]
            runs = [r for r in pool.map(relock_window, tasks)]
            right = []
            wrong = []
            kept = 0
            for seed, r in zip(seeds, runs):
                if r["lock"] is None:
                    print("  seed %d: no lock after the return" % seed)
                    continue
                windows = r["windows"]
                if args.verbose:
                    print("  seed %d: lock %.0f after the return, AGC_GAIN %04x, windows %s, frames due %d missed %d" % (
                        seed, r["lock"], r["gain"], " ".join("%d/%d" % (g, s) for g, s, _, _ in windows[:5]),
                        r["due"], r["missed"]))
                if windows and windows[0][2] is not None:
                    beside = windows[0][3]
                    right.append(beside[windows[0][2]])
                    wrong += [value for setting, value in enumerate(beside) if setting != windows[0][2]]
                    if windows[0][2] != 0 and len(windows) > 1 and windows[1][1] == 0:
                        kept += 1
            locked = [r for r in runs if r["lock"] is not None]
            limit = receiver.NODE_LIMIT
            first_limit = limit - (limit >> 5)
            print("relock-window %.1f dB after a gap at %.1f codes rms: %d of %d relocked, %.0f to %.0f symbol times "
                  "after the return, AGC_GAIN %04x to %04x" % (
                      args.esn0, args.floor, len(locked), len(runs), min(r["lock"] for r in locked),
                      max(r["lock"] for r in locked), min(r["gain"] for r in locked), max(r["gain"] for r in locked)))
            print("  first window: right setting %d windows, highest growth %d (%d below %d, %d below %d); "
                  "wrong settings %d, lowest growth %d (%d above %d, %d above %d)" % (
                      len(right), max(right), first_limit - max(right), first_limit, limit - max(right), limit,
                      len(wrong), min(wrong), min(wrong) - first_limit, first_limit, min(wrong) - limit, limit))
            print("  first windows that kept a wrong setting 0: %d; frames from 3,209 symbol times after the lock %d, "
                  "missed %d" % (kept, sum(r["due"] for r in locked), sum(r["missed"] for r in locked)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
