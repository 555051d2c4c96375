#!/usr/bin/env python3
"""Whole-chain reference receiver for the stimulus cases."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import framer
import transmit

# Without demod.py or viterbi.py the floating-point demodulator and the plain
# decoder below stand in, and the first line of the output says so.
try:
    import demod
except ImportError:
    demod = None

try:
    import viterbi
except ImportError:
    viterbi = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
DRAIN_SYMBOLS = 512
MARKER_TOL = 2
NODE_LIMIT = 0x0B00


# Floating-point demodulator

def matched_taps(count=64, sps=8):
    taps = transmit.rrc_pulse((np.arange(count) - (count - 1) / 2.0) / sps)
    return taps / np.sqrt(np.sum(taps ** 2))


class FloatDemod:
    """Matched filter, Gardner timing on a cubic interpolator, OQPSK Costas loop.

    Both loops run once a symbol. The I rail is read half a symbol ahead of Q,
    so the pair handed on is aligned the way the specification's alignment
    rule gives it. The lock detector averages the fourth-power phase metric.
    """

    carrier_gain = (0.03, 0.0003)
    timing_gain = (0.004, 0.00002)
    level_step = 1.0 / 128
    lock_step = 1.0 / 256
    lock_on = 0.2
    lock_off = 0.12
    restart = 512

    def __init__(self):
        self.taps = matched_taps()

    def run(self, i_code, q_code):
        x = np.asarray(i_code, dtype=float) + 1j * np.asarray(q_code, dtype=float)
        y = np.convolve(x, self.taps)
        level = np.sqrt(np.mean(np.abs(y[:4000]) ** 2) / 2.0) or 1.0
        phase = 0.0
        freq = 0.0
        integral = 0.0
        lock_level = 0.0
        locked = False
        unlocked = 0
        tau = 64.0
        i_prev = 0.0
        q_prev = 0.0
        soft = []
        lock = []
        while tau + 8 < len(y) - 3:
            rotate = np.exp(-1j * phase)
            z_mid = self.interpolate(y, tau - 4) * rotate
            z_on = self.interpolate(y, tau) * rotate
            z_late = self.interpolate(y, tau + 4) * rotate
            i_on = z_on.real
            q_on = z_late.imag

            # timing
            error = (z_mid.real * (i_prev - i_on) + z_on.imag * (q_prev - q_on)) / (level * level)
            error = min(2.0, max(-2.0, error))
            integral += self.timing_gain[1] * error
            tau += 8.0 + 8.0 * (self.timing_gain[0] * error + integral)

            # carrier
            error = (np.sign(i_on) * q_on - np.sign(q_on) * i_on) / level
            error = min(2.0, max(-2.0, error))
            freq += self.carrier_gain[1] * error
            phase += freq + self.carrier_gain[0] * error

            # level and lock
            level += self.level_step * (0.5 * (abs(i_on) + abs(q_on)) - level)
            z = complex(i_on, q_on)
            metric = -(z ** 4).real / max(abs(z) ** 4, 1e-9)
            lock_level += self.lock_step * (metric - lock_level)
            if lock_level > self.lock_on:
                locked = True
                unlocked = 0
            elif lock_level < self.lock_off:
                locked = False
            if not locked:
                unlocked += 1

            # Restart both loop integrators as the search entry does, because
            # they wander off on noise while the carrier is away.
            if unlocked == self.restart:
                freq = 0.0
                integral = 0.0

            step = level / 3.5
            soft.append((self.quantize(i_on, step), self.quantize(q_on, step)))
            lock.append(locked)
            i_prev = i_on
            q_prev = q_on
        return soft, lock

    @staticmethod
    def quantize(value, step):
        return int(min(7, max(0, np.floor(4.0 - value / step))))

    @staticmethod
    def interpolate(y, t):
        n = int(np.floor(t))
        mu = t - n
        a, b, c, d = y[n - 1], y[n], y[n + 1], y[n + 2]
        return (b + mu * (0.5 * (c - a)
                + mu * (a - 2.5 * b + 2 * c - 0.5 * d
                + mu * 0.5 * (d - a + 3 * (b - c)))))


# Plain Viterbi decoder

class PlainDecoder:
    """Integer-metric Viterbi with the node rule and block traceback of the chip.

    Metrics are not normalized here, so the growth of state 0 is exact.
    """

    def __init__(self, node_limit=NODE_LIMIT, node_hold=False, first_window="judge"):
        self.node_limit = node_limit
        self.node_hold = node_hold
        self.first_window = first_window
        self.settling = first_window == "settle"
        states = np.arange(64)
        self.sources = np.stack([(states << 1) & 63, ((states << 1) & 63) | 1])
        bit = states >> 5
        register = (bit[None, :] << 6) | self.sources
        self.code1 = self.parity(register & 0o171)
        self.code2 = self.parity(register & 0o133)
        self.metrics = np.zeros(64, dtype=np.int64)
        self.node_setting = 0
        self.last_q = 0
        self.window_start = 0
        self.window_count = 0
        self.windows = []
        self.words = []

    @staticmethod
    def parity(values):
        values = values.copy()
        result = np.zeros_like(values)
        while values.any():
            result ^= values & 1
            values >>= 1
        return result

    def symbol(self, soft_i, soft_q):
        first = self.last_q if self.node_setting & 2 else soft_i
        second = soft_i if self.node_setting & 2 else soft_q
        if self.node_setting & 1:
            second = 7 - second
        self.last_q = soft_q

        # add, compare, select
        cost = np.where(self.code1, 7 - first, first) + np.where(self.code2, 7 - second, second)
        candidates = self.metrics[self.sources] + cost
        decision = candidates[1] < candidates[0]
        self.metrics = np.where(decision, candidates[1], candidates[0])
        self.words.append(decision)

        # node window
        self.window_count += 1
        if self.settling and self.window_count == 512:
            self.settling = False
            self.window_count = 0
            self.window_start = int(self.metrics[0])
        if self.window_count == 1024:
            growth = int(self.metrics[0] - self.window_start)
            first = not self.windows
            limit = self.node_limit
            if first and self.first_window in ("lower16", "lower32"):
                limit -= limit >> (4 if self.first_window == "lower16" else 5)
            judged = not (first and self.first_window == "skip")
            if growth > limit and judged and not self.node_hold:
                self.node_setting = (self.node_setting + 1) % 4
                self.metrics[:] = 0
            self.windows.append((growth, self.node_setting))
            self.window_count = 0
            self.window_start = int(self.metrics[0])
        return self.traceback()

    def traceback(self):
        # Every full bank of 64 steps releases the bank before it.
        if len(self.words) % 64 or len(self.words) < 128:
            return []
        state = 0
        bits = []
        for step in range(len(self.words) - 1, len(self.words) - 129, -1):
            if step < len(self.words) - 64:
                bits.append(state >> 5)
            state = ((state << 1) & 63) | int(self.words[step][state])
        self.words = self.words[-64:]
        return bits[::-1]


# Demodulator as the chip drives it
#
# The receiver states, the filter mode and the sweep after a return to search
# follow the chip's cycles, and these are fixed by the bench's clocks: adc_clk
# runs at exactly 3.5 clk periods, so the FIFO hands sample n to the
# demodulator in cycle ceil(3.5 n) plus a constant, and a symbol leaves the
# demodulator a fixed number of cycles after the last sample of its group.
# The numbers below were read off the RTL. They must follow any change of the
# chip's path from the FIFO to the receiver state or back to the filter and
# the NCO.

# The filter leaves search mode with the fourth group of four samples after
# the group whose symbol raised carrier_lock.
FULL_FILTER_GROUPS = 4

# soft_valid of a symbol comes 36 cycles, plus one for the first and two for
# the second interpolation of its filter output, after the FIFO handed over
# the last sample of its group.
SYMBOL_LATENCY = 36

# After the last symbol of the drain the filter returns to search mode with
# the third group after that symbol's group, and the NCO takes the new sweep
# frequency for the phase step of every sample handed over five or more cycles
# after that symbol's soft_valid.
ENTRY_SEARCH_GROUPS = 3
ENTRY_FREQUENCY_CYCLES = 5

# A search unit of 64 symbol times is 1,792 cycles. After a return to search
# the burst timer starts so that the first burst takes every sample handed
# over from ENTRY_FREQUENCY_CYCLES - 1 cycles after the last drain symbol.
# Every case of the bench relocks in the first burst after a return to
# search; the pause and the bursts after it were compared with the RTL on a
# run of relock_margin.py (seed 202), not on a case.
UNIT_CYCLES = 1792

# Sweep at a return to search from the drain. "next" moves to the next bin and
# restarts the carrier loop's integral at its offset, "stay" reloads the bin
# that last locked, and "stay-keep" stays in that bin and keeps the integral
# as the drain left it. The chip reset, the soft reset and the BIST hold
# always start the sweep at bin 0. cases.build makes its own Receiver, so a
# script that wants another rule there sets REACQUIRE.
REACQUIRE_RULES = ("next", "stay", "stay-keep")
REACQUIRE = "next"

# Limits on staying, 0 for none. A lock is short if the decoder took fewer
# than STAY_AFTER symbols in lock and drain since its last clear (1,024: the
# lock closed no node window). With STAY_LIMIT at 0 an entry after a short lock
# never stays. With STAY_LIMIT at n an entry after a short lock stays only if
# fewer than n entries in a row before it chose to stay after short locks, and
# with STAY_AFTER at 0 every lock counts as short. A remembered bin that is not
# below the SWEEP bin count is never stayed in.
STAY_LIMIT = 0
STAY_AFTER = 0

# Node rule for the first window after a decoder clear, one of
# viterbi.FIRST_WINDOW_RULES ("judge" is the chip's).
NODE_FIRST = "judge"
NODE_FIRST_RULES = ("judge", "skip", "lower16", "lower32", "settle")

# Carrier lock qualified by a settled gain and by the lock average's level or
# dwell (demod.Demod's qualified), False for the lock average alone.
LOCK_QUALIFIED = False


def handover_cycle(sample):
    """Cycle in which the FIFO hands over a sample, up to a constant."""
    return (7 * sample + 1) // 2


class ChipDemod(demod.Demod if demod is not None else object):
    """demod.Demod that also notes, for every symbol, its sample group, its
    cycle and the lock detector terms that the sweep at a return to search
    leaves in flight."""

    def reset(self):
        super().reset()
        self.symbol_groups = []
        self.symbol_cycles = []
        self.symbol_interpolations = []
        self.interpolation = 0
        self.cross_last = 0
        self.lock_terms = []
        self.stayed = False

    def filter_event(self, search):
        self.interpolation = 0
        super().filter_event(search)

    def interpolate(self, mu):
        self.interpolation += 1
        return super().interpolate(mu)

    def symbol(self, y_i, y_q):
        super().symbol(y_i, y_q)
        group = self.event_group
        self.symbol_groups.append(group)
        self.symbol_interpolations.append(self.interpolation)
        self.symbol_cycles.append(handover_cycle(4 * group + 3) + SYMBOL_LATENCY + self.interpolation)
        rail_i = y_i >> 3
        rail_q = y_q >> 3
        self.lock_terms.append((rail_i * rail_q, self.cross_last))
        self.cross_last = demod.sat((rail_i * rail_q) >> 5, 11)

    def entry_sweep(self, step, bins, rule="next"):
        """The sweep of a return to search, which comes while the last
        symbol is in the lock detector's pipeline. It clears the loop at once
        and reaches the NCO later (see load_sweep). The frequency word of the
        last symbol is replaced by the sweep's before it is due; the words of
        earlier symbols are loaded at their groups as before. The sweep makes
        the RTL skip one stage of the symbol in flight, so the lock average
        restarts from the square of the cross term of the symbol before, less
        the product of the rails of the last symbol, as one step of the
        average, and not from 0, or from 0 with a qualified lock while the
        gain is not settled. With the rule "stay-keep" the NCO gets the
        bin's offset plus the kept integral, which is what the carrier loop
        holds in base."""
        product, cross_before = self.lock_terms[-1]
        frequency = self.freq_active
        pending = self.freq_queue[:-1]
        integral = self.carrier_integral
        index = self.sweep_index
        self.sweep(step, bins, stay=rule != "next")
        self.stayed = rule != "next" and self.sweep_index == index
        if rule == "stay-keep" and self.stayed:
            self.carrier_integral = integral
        self.entry_frequency = demod.to_signed(self.sweep_value + self.carrier_integral, 32)
        self.freq_active = frequency
        self.freq_queue = pending
        level = max(-4096, min(4095, cross_before * cross_before - product))
        self.lock_average = level >> demod.LOCK_SHIFT
        if self.qualified and not self.settled:
            self.lock_average = 0

    def load_sweep(self):
        self.freq_active = self.entry_frequency


# Receiver state and frame layer

class Backend:
    """Decoder, framer, queues and counters behind the demodulator."""

    def __init__(self, marker_tol, node_limit, ready, plain=False, node_first="judge"):
        self.plain = plain or viterbi is None
        self.marker_tol = marker_tol
        self.node_limit = node_limit
        self.node_first = node_first
        self.decoded = 0
        self.ready = ready
        self.queues = framer.Queues()
        self.frames = []
        self.frames_ok = 0
        self.crc_errors = 0
        self.drops = 0
        self.windows = []
        self.decoder = None
        self.sync = None
        self.timing = []

    def start(self):
        if not self.plain:
            self.decoder = viterbi.Decoder(node_limit=self.node_limit, first_window=self.node_first)
        else:
            self.decoder = PlainDecoder(node_limit=self.node_limit, first_window=self.node_first)
        self.sync = framer.FrameSync(self.marker_tol)

    def clear(self):
        if self.sync is not None:
            self.crc_errors += self.sync.crc_errors
            self.windows += self.decoder.windows
        self.decoder = None
        self.sync = None
        self.decoded = 0

    def symbol(self, pair):
        self.decoded += 1
        for place, bit in enumerate(self.decoder.symbol(*pair)):
            locked = self.sync.sync_locked
            self.sync.push(bit)
            if self.sync.sync_locked and not locked:
                self.timing.append(("sync", place))
            while self.sync.released:
                self.timing.append(("frame", place))
                channel, data = self.sync.released.pop(0)
                if self.queues.offer(channel, data):
                    self.frames_ok += 1
                    if self.ready:
                        self.frames.extend(self.queues.drain())
                else:
                    self.drops += 1

    def result(self, states, symbols):
        self.clear()
        self.frames.extend(self.queues.drain())
        return {
            "frames": self.frames,
            "frames_ok": self.frames_ok,
            "crc_errors": self.crc_errors,
            "drops": self.drops,
            "windows": self.windows,
            "states": states,
            "symbols": symbols,
        }


class Receiver:
    """rx_ctrl around the units: search bursts, locked and drain.

    A symbol time is taken as 8 ADC samples, which is exact when adc_clk runs
    at 3.5 clk periods.
    """

    def __init__(self, marker_tol=MARKER_TOL, node_limit=NODE_LIMIT, ready=True,
                 search_on=0x20, search_off=0xA0, sweep=0x0510, use_float=False, plain=False,
                 reacquire=None, stay_limit=None, stay_after=None, node_first=None, lock_qualified=None):
        self.use_float = use_float or demod is None
        self.plain = plain or viterbi is None
        self.marker_tol = marker_tol
        self.node_limit = node_limit
        self.ready = ready
        self.search_on = search_on
        self.search_off = search_off
        self.sweep_step = sweep & 0xFF
        self.sweep_bins = max(1, (sweep >> 8) & 0xF)
        self.reacquire = reacquire or REACQUIRE
        if self.reacquire not in REACQUIRE_RULES:
            raise ValueError("unknown re-acquisition rule %s" % self.reacquire)
        self.stay_limit = STAY_LIMIT if stay_limit is None else stay_limit
        self.stay_after = STAY_AFTER if stay_after is None else stay_after
        self.node_first = node_first or NODE_FIRST
        self.lock_qualified = LOCK_QUALIFIED if lock_qualified is None else lock_qualified
        if self.node_first not in NODE_FIRST_RULES:
            raise ValueError("unknown first-window rule %s" % self.node_first)
        self.parts = {
            "demod": "FloatDemod (floating point, no search bursts)" if self.use_float else "demod.Demod",
            "decoder": "PlainDecoder (plain Viterbi)" if self.plain else "viterbi.Decoder",
            "framer": "framer.FrameSync and framer.Queues",
        }

    def run(self, i_code, q_code):
        if self.use_float:
            return self.run_float(i_code, q_code)
        unit = ChipDemod(qualified=self.lock_qualified)
        backend = Backend(self.marker_tol, self.node_limit, self.ready, self.plain, self.node_first)
        samples = list(zip(np.asarray(i_code).tolist(), np.asarray(q_code).tolist()))
        on_cycles = UNIT_CYCLES * self.search_on
        period_cycles = UNIT_CYCLES * (self.search_on + self.search_off)
        state = "search"
        states = [(0, state)]
        trace = []
        bursts = []
        entries = []
        # Bank timing of the framer's events: the event, the last sample of the filter group of
        # the symbol that filled the survivor bank, its interpolation (1 or 2) and the place of
        # the event's bit in the bank before
        timing = []
        group_ends = []
        # filter mode of each sample group, as (first group, search) changes
        modes = [(0, True)]
        accepted = 0
        done = 0
        drain = 0
        # Search from reset runs in bursts counted from sample 0, 64 symbol
        # times of 8 samples a unit. After a return to search the bursts are
        # counted in cycles from the entry (entry_cycle).
        entry_cycle = None
        frequency_cycle = None
        burst_seen = 0
        stays = 0
        for index, sample in enumerate(samples):
            cycle = handover_cycle(index)
            active = True
            sweep_now = False
            if state == "search" and entry_cycle is None:
                period = 64 * (self.search_on + self.search_off)
                position = (index // 8) % period
                active = position < 64 * self.search_on
                sweep_now = position == 0 and index % 8 == 0
            elif state == "search" and cycle >= entry_cycle:
                burst = (cycle - entry_cycle) // period_cycles
                active = (cycle - entry_cycle) % period_cycles < on_cycles
                sweep_now = burst != burst_seen
                burst_seen = burst
            if frequency_cycle is not None and cycle >= frequency_cycle:
                unit.load_sweep()
                frequency_cycle = None
            search = True
            for group, flag in modes:
                if group <= accepted // 4:
                    search = flag
            unit.run([sample], burst_active=[active], search_mode=[search], sweep_next=[sweep_now],
                     sweep_step=self.sweep_step, sweep_bins=self.sweep_bins)
            if sweep_now:
                bursts.append((index, unit.sweep_index))
            if active:
                accepted += 1
                if accepted % 4 == 0:
                    group_ends.append(index)

            # symbols of this sample, in the order they leave the demodulator
            while done < len(unit.soft):
                pair = unit.soft[done]
                locked = unit.lock_trace[done]
                if state != "search":
                    closed = len(backend.decoder.windows)
                    backend.symbol(pair)
                    if len(backend.decoder.windows) > closed:
                        trace.append((index + 1, backend.decoder.windows[-1][0]))
                    timing += [(kind, group_ends[unit.symbol_groups[done]], unit.symbol_interpolations[done], place)
                               for kind, place in backend.timing]
                    backend.timing = []
                if state == "search":
                    if locked:
                        state = "locked"
                        backend.start()
                        modes = [m for m in modes if m[0] <= unit.symbol_groups[done]]
                        modes.append((unit.symbol_groups[done] + FULL_FILTER_GROUPS, False))
                        states.append((index, state))
                elif state == "locked":
                    if not locked:
                        state = "drain"
                        drain = 0
                        states.append((index, state))
                else:
                    drain += 1
                    if drain == DRAIN_SYMBOLS:
                        # the entry clear of the decoder shows as a growth of 0
                        state = "search"
                        short = not self.stay_after or backend.decoded < self.stay_after
                        rule = self.reacquire
                        if self.stay_limit and short and stays >= self.stay_limit:
                            rule = "next"
                        if self.stay_after and not self.stay_limit and short:
                            rule = "next"
                        backend.clear()
                        trace.append((index + 1, 0))
                        states.append((index, state))
                        entry_cycle = unit.symbol_cycles[done] + ENTRY_FREQUENCY_CYCLES - 1
                        burst_seen = 0
                        frequency_cycle = unit.symbol_cycles[done] + ENTRY_FREQUENCY_CYCLES
                        modes.append((unit.symbol_groups[done] + ENTRY_SEARCH_GROUPS, True))
                        unit.entry_sweep(self.sweep_step, self.sweep_bins, rule)
                        stays = stays + 1 if rule != "next" and short else 0
                        entries.append((index, rule != self.reacquire, unit.stayed))
                        bursts.append((index, unit.sweep_index))
                    elif locked:
                        state = "locked"
                        states.append((index, state))
                done += 1
        result = backend.result(states, len(unit.soft))
        result["growth_trace"] = trace
        result["growth_end"] = len(samples)
        result["bursts"] = bursts
        result["entries"] = entries
        result["timing"] = timing
        return result

    def run_float(self, i_code, q_code):
        soft, lock = FloatDemod().run(i_code, q_code)
        backend = Backend(self.marker_tol, self.node_limit, self.ready, self.plain, self.node_first)
        state = "search"
        states = [(0, state)]
        drain = 0
        for index, (pair, locked) in enumerate(zip(soft, lock)):
            if state == "search" and locked:
                state = "locked"
                backend.start()
                states.append((8 * index, state))
            elif state == "locked" and not locked:
                state = "drain"
                drain = DRAIN_SYMBOLS
                states.append((8 * index, state))
            elif state == "drain":
                drain -= 1
                if locked:
                    state = "locked"
                    states.append((8 * index, state))
                elif drain == 0:
                    state = "search"
                    backend.clear()
                    states.append((8 * index, state))
            if state != "search":
                backend.symbol(pair)
        return backend.result(states, len(soft))


# Case files

def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(name, folder=CASE_DIR):
    directory = os.path.join(folder, name)
    words = np.array(read_hex(os.path.join(directory, "adc.hex")), dtype=np.int64)
    i_code = ((words >> 12) & 0xFFF) - (((words >> 12) & 0x800) << 1)
    q_code = (words & 0xFFF) - ((words & 0x800) << 1)
    frames = []
    for value in read_hex(os.path.join(directory, "expect.hex")):
        channel = value >> 10
        if value & 0x200:
            frames.append((channel, bytearray()))
        frames[-1][1].append(value & 0xFF)
    frames = [(channel, bytes(data)) for channel, data in frames]
    meta = read_hex(os.path.join(directory, "meta.hex"))
    return i_code, q_code, frames, meta


def compare(result, expected, meta, samples):
    """List of differences between the receiver's output and the case files."""
    problems = []
    if len(meta) != 16:
        problems.append("meta.hex has %d lines" % len(meta))
        return problems
    if meta[0] != samples:
        problems.append("meta line 0 says %d samples, adc.hex holds %d" % (meta[0], samples))
    bits = sum(32 + 16 + 8 * len(data) + 16 for _, data in expected[:-1])
    if meta[6] != bits:
        problems.append("meta line 6 says %d channel bits, expect.hex gives %d" % (meta[6], bits))
    if meta[1] != len(expected):
        problems.append("meta line 1 says %d frames, expect.hex holds %d" % (meta[1], len(expected)))
    for channel in range(4):
        sent = [data for c, data in expected if c == channel]
        got = [data for c, data in result["frames"] if c == channel]
        if sent != got:
            missing = sum(1 for data in sent if data not in got)
            extra = sum(1 for data in got if data not in sent)
            problems.append("channel %d: %d frames expected, %d delivered, %d missing, %d unexpected" % (
                channel, len(sent), len(got), missing, extra))
    for line, key in ((2, "frames_ok"), (3, "crc_errors"), (4, "drops")):
        if meta[line] != result[key]:
            problems.append("%s is %d, meta line %d says %d" % (key.upper(), result[key], line, meta[line]))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the reference receiver on stimulus cases.")
    parser.add_argument("names", nargs="*", help="cases (all folders in tests/cases by default)")
    parser.add_argument("--cases", default=CASE_DIR, help="folder that holds the case folders")
    parser.add_argument("--windows", action="store_true", help="print the node windows")
    parser.add_argument("--float", action="store_true", help="use the floating-point demodulator")
    parser.add_argument("--plain", action="store_true", help="use the plain Viterbi decoder")
    parser.add_argument("--node-limit", type=lambda text: int(text, 0), default=NODE_LIMIT, help="NODE_LIMIT")
    parser.add_argument("--search-off", type=int, default=0xA0, help="SEARCH_OFF in units of 64 symbol times")
    parser.add_argument("--reacquire", choices=REACQUIRE_RULES, default=REACQUIRE,
                        help="sweep at a return to search from the drain")
    parser.add_argument("--stay-limit", type=int, default=STAY_LIMIT, help="STAY_LIMIT, stays in a row after short locks")
    parser.add_argument("--stay-after", type=int, default=STAY_AFTER, help="STAY_AFTER, symbols that make a lock long")
    parser.add_argument("--node-first", choices=NODE_FIRST_RULES, default=NODE_FIRST,
                        help="node rule for the first window after a decoder clear")
    args = parser.parse_args()
    if args.float and args.reacquire != "next":
        parser.error("the floating-point demodulator has no sweep, so --reacquire needs the fixed-point one")
    names = args.names or sorted(n for n in os.listdir(args.cases) if os.path.isdir(os.path.join(args.cases, n)))
    receiver = Receiver(node_limit=args.node_limit, search_off=args.search_off, use_float=args.float, plain=args.plain,
                        reacquire=args.reacquire, stay_limit=args.stay_limit, stay_after=args.stay_after,
                        node_first=args.node_first)
    print("units: " + ", ".join(receiver.parts.values()))
    if args.reacquire != REACQUIRE or args.stay_limit != STAY_LIMIT or args.stay_after != STAY_AFTER:
        print("re-acquisition rule: %s, stay limit %d, stay after %d symbols" % (
            args.reacquire, args.stay_limit, args.stay_after))
    if args.node_first != NODE_FIRST:
        print("first node window: %s" % args.node_first)
    failed = 0
    for name in names:
        try:
            i_code, q_code, expected, meta = read_case(name, args.cases)
        except (OSError, ValueError) as error:
            print("%-9s FAIL cannot read case: %s" % (name, error))
            failed += 1
            continue
        result = receiver.run(i_code, q_code)
        problems = compare(result, expected, meta, len(i_code))
        print("%-9s %s  %3d/%3d frames  FRAMES_OK %d  CRC_ERRORS %d  DROPS %d  states %s" % (
            name, "FAIL" if problems else "pass", len(result["frames"]), len(expected),
            result["frames_ok"], result["crc_errors"], result["drops"],
            " ".join("%s@%d" % (s, i) for i, s in result["states"])))
        if args.windows:
            print("          node windows (growth, setting): %s" % result["windows"])
        for problem in problems:
            print("          " + problem)
        failed += bool(problems)
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
