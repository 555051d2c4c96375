"""Fixed-point reference model of the demodulator, bit-exact with the RTL."""

import math

import numpy as np

# Matched filter
FILTER_TAPS = 64
SEARCH_FIRST = 25
SEARCH_TAPS = 14
COEF_BITS = 12


def rrc_pulse(t, beta=0.35):
    """Root-raised-cosine pulse at time t in symbols, not normalized."""
    if abs(t) < 1e-12:
        return 1.0 - beta + 4.0 * beta / math.pi
    if abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-9:
        return beta / math.sqrt(2.0) * ((1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                                         + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
    num = math.sin(math.pi * t * (1.0 - beta)) + 4.0 * beta * t * math.cos(math.pi * t * (1.0 + beta))
    return num / (math.pi * t * (1.0 - (4.0 * beta * t) ** 2))


def filter_coefficients():
    """64 taps at 8 samples a symbol, peak scaled to 2047 and rounded."""
    taps = [rrc_pulse((k - 31.5) / 8.0) for k in range(FILTER_TAPS)]
    peak = max(taps)
    return [int(round(tap / peak * (2 ** (COEF_BITS - 1) - 1))) for tap in taps]


COEFFICIENTS = filter_coefficients()

# NCO sine table: a quarter wave, sampled half an index off zero
SINE_TABLE = [int(round(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024))) for k in range(256)]

# Gain stage
GAIN_SHIFT_BASE = 22
GAIN_RESET = (8 << 12) | 0x800
AGC_TARGET = 640
AGC_SHIFT = 4

# Timing loop (interval unit 1.0 = 65536)
INTERVAL_ONE = 1 << 16
TIMING_KP_SHIFT = 7
TIMING_KI_SHIFT = 6
TIMING_LIMIT = 1 << 14
TIMING_INTEGRAL_BITS = 16

# Carrier loop
CARRIER_KP_SHIFT = 12
CARRIER_KI_SHIFT = 6

# Lock detector
LOCK_SHIFT = 7
LOCK_CLIP_BITS = 13
LOCK_ON = 800
LOCK_OFF = 512

# Qualified lock. The AGC averages its level error TARGET - (|I| + |Q|) over
# about 2^SETTLE_SHIFT symbols, and while that average lies outside
# SETTLE_BOUND the lock average restarts from 0. A dwell count rises by one
# for each symbol with the lock average at LOCK_ON or above, falls by
# DWELL_LEAK for each symbol at LOCK_OFF or above and restarts below LOCK_OFF.
# The lock rises when the average reaches LOCK_HIGH or the count reaches
# LOCK_DWELL, and the lock average exceeds the mid average (the same statistic
# on the mid-symbol pair) by TRACK_ON. It falls when the lock average drops
# below LOCK_OFF or that margin below TRACK_OFF. The mid average is updated
# after the decision, and the margin of both updated averages is compared then
# and kept as two flags for the next symbol's decision.
SETTLE_SHIFT = 5
SETTLE_BOUND = 480
LOCK_HIGH = 1200
LOCK_DWELL = 128
DWELL_LEAK = 2
TRACK_ON = 640
TRACK_OFF = 0

# A frequency word from the symbol of group g reaches the NCO at the end of group g + 3
FREQ_DELAY_GROUPS = 3


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sine(address):
    quadrant = (address >> 8) & 3
    index = address & 255
    magnitude = SINE_TABLE[index] if quadrant in (0, 2) else SINE_TABLE[255 - index]
    return magnitude if quadrant < 2 else -magnitude


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lock_statistic(sample_i, sample_q):
    """Minus the real part of (I + jQ)^4 on the rails' top nine bits."""
    rail_i = sample_i >> 3
    rail_q = sample_q >> 3
    diff_sq = sat((rail_i * rail_i - rail_q * rail_q) >> 6, 11)
    cross = sat((rail_i * rail_q) >> 5, 11)
    return sat(cross * cross - diff_sq * diff_sq, LOCK_CLIP_BITS)


def sweep_offset(index, step):
    """Bin sequence 0, +step, -step, +2 step, -2 step, ..."""
    if index == 0:
        return 0
    magnitude = ((index + 1) >> 1) * step
    value = magnitude if index & 1 else -magnitude
    return to_signed(value << 16, 32)


def soft_decision(value):
    """3-bit soft value: 0 is a confident 0 (positive), 7 a confident 1."""
    return max(0, min(7, 3 - (value >> 7)))


class Demod:
    """Works on the accepted samples in order and has no clock.

    Loop values reach the unit that uses them after the same number of
    filter outputs or sample groups as in the RTL. After a run, soft holds
    the soft pairs, lock_trace carrier_lock after each symbol, and trace holds
    (I, Q, step, carrier integral, gain, lock average) for each symbol.
    qualified selects the lock rule of release 1.2 (Qualified lock above).
    """

    def __init__(self, mf_mults=6, qualified=False):
        # mf_mults sets only the cycle count of the filter, not its arithmetic
        self.mf_mults = mf_mults
        self.qualified = qualified
        self.reset()

    def reset(self):
        # NCO and mixer
        self.phase = 0
        self.freq_active = 0
        self.sweep_index = 0
        self.sweep_started = False
        self.sweep_value = 0

        # filter
        self.staged_i = []
        self.staged_q = []
        self.line_i = [0] * FILTER_TAPS
        self.line_q = [0] * FILTER_TAPS
        self.group = 0
        self.freq_queue = []

        # gain stage and AGC
        self.gain = GAIN_RESET
        self.gain_used = GAIN_RESET
        self.event_group = 0

        # interpolator and timing loop
        self.window_i = [0] * 5
        self.window_q = [0] * 4
        self.offset = INTERVAL_ONE
        self.step = INTERVAL_ONE
        self.timing_integral = 0
        self.on_time_next = False
        self.mid_i = 0
        self.mid_q = 0
        self.last_i = 0
        self.last_q = 0

        # carrier loop and lock
        self.carrier_integral = 0
        self.lock_average = 0
        self.carrier_lock = False
        self.level_average = AGC_TARGET
        self.settled = False
        self.lock_dwell = 0
        self.mid_average = 0
        self.track_rise = False
        self.track_fall = False

        # outputs
        self.soft = []
        self.lock_trace = []
        self.mid_trace = []
        self.trace = []

    # NCO and mixer
    def mix(self, sample_i, sample_q):
        address = (self.phase >> 22) & 1023
        sin_value = sine(address)
        cos_value = sine((address + 256) & 1023)
        self.phase = (self.phase + self.freq_active) & 0xFFFFFFFF
        mixed_i = sat((sample_i * cos_value + sample_q * sin_value + 1024) >> 11, 12)
        mixed_q = sat((sample_q * cos_value - sample_i * sin_value + 1024) >> 11, 12)
        return mixed_i, mixed_q

    # matched filter
    def filter_output(self, search):
        if search:
            taps = range(SEARCH_FIRST, SEARCH_FIRST + SEARCH_TAPS)
        else:
            taps = range(FILTER_TAPS)
        acc_i = sum(COEFFICIENTS[k] * self.line_i[k] for k in taps)
        acc_q = sum(COEFFICIENTS[k] * self.line_q[k] for k in taps)
        return acc_i, acc_q

    def apply_gain(self, acc, gain):
        exponent = gain >> 12
        mantissa = (gain >> 2) & 1023
        shifted = sat(acc >> (GAIN_SHIFT_BASE - exponent), 12)
        return sat((shifted * (1024 + mantissa) + 512) >> 10, 12)

    # Farrow interpolator
    @staticmethod
    def farrow(older, base, next_value, newest, mu):
        a3 = sat(newest - older + 3 * (base - next_value), 14)
        a2 = 2 * older - 5 * base + 4 * next_value - newest
        a1 = next_value - older
        t2 = sat(((a3 * mu) >> 10) + a2, 14)
        t1 = sat(((t2 * mu) >> 10) + a1, 14)
        return sat(base + ((t1 * mu + 1024) >> 11), 12)

    def interpolate(self, mu):
        w_i = self.window_i
        w_q = self.window_q
        y_i = self.farrow(w_i[4], w_i[3], w_i[2], w_i[1], mu)
        y_q = self.farrow(w_q[3], w_q[2], w_q[1], w_q[0], mu)
        return y_i, y_q

    # symbol processing
    def symbol(self, y_i, y_q):
        # Gardner detector and timing loop filter
        diff_i = (self.last_i - y_i) >> 1
        diff_q = (self.last_q - y_q) >> 1
        product_i = self.mid_i * diff_i
        product_q = self.mid_q * diff_q
        integral_step = (product_i >> TIMING_KI_SHIFT) + (product_q >> TIMING_KI_SHIFT)
        self.timing_integral = sat(self.timing_integral + integral_step, TIMING_INTEGRAL_BITS)
        proportional = (product_i >> TIMING_KP_SHIFT) + (product_q >> TIMING_KP_SHIFT)
        control = (self.timing_integral >> 8) + proportional
        control = max(-TIMING_LIMIT, min(TIMING_LIMIT, control))
        self.step = INTERVAL_ONE + control
        self.last_i = y_i
        self.last_q = y_q

        # Costas detector and carrier loop filter
        term_q = y_q if y_i >= 0 else -y_q
        term_i = y_i if y_q >= 0 else -y_i
        phase_error = term_q - term_i
        self.carrier_integral = to_signed(self.carrier_integral + (phase_error << CARRIER_KI_SHIFT), 32)
        freq = to_signed(self.sweep_value + self.carrier_integral + (phase_error << CARRIER_KP_SHIFT), 32)
        self.freq_queue.append((self.event_group + FREQ_DELAY_GROUPS, freq))

        # lock detector on the on-time and mid-symbol pairs
        level = lock_statistic(y_i, y_q)
        mid_level = lock_statistic(self.mid_i, self.mid_q)
        error_agc = AGC_TARGET - (abs(y_i) + abs(y_q))
        if not self.qualified:
            self.lock_average = sat(self.lock_average + ((level - self.lock_average) >> LOCK_SHIFT), 16)
            if self.lock_average >= LOCK_ON:
                self.carrier_lock = True
            elif self.lock_average < LOCK_OFF:
                self.carrier_lock = False
            # kept for the studies only, as the qualified rule would read it
            self.mid_trace.append(self.mid_average)
            self.mid_average = sat(self.mid_average + ((mid_level - self.mid_average) >> LOCK_SHIFT), 16)
        else:
            # the average stays within the level error's range, so nothing saturates
            self.level_average += (error_agc - self.level_average) >> SETTLE_SHIFT
            self.settled = -SETTLE_BOUND < self.level_average < SETTLE_BOUND
            if self.settled:
                self.lock_average = sat(self.lock_average + ((level - self.lock_average) >> LOCK_SHIFT), 16)
            else:
                self.lock_average = 0
                self.mid_average = 0
            if self.lock_average >= LOCK_ON:
                self.lock_dwell = min(self.lock_dwell + 1, LOCK_DWELL)
            elif self.lock_average >= LOCK_OFF:
                self.lock_dwell = max(self.lock_dwell - DWELL_LEAK, 0)
            else:
                self.lock_dwell = 0
            self.mid_trace.append(self.mid_average)
            if not self.carrier_lock:
                self.carrier_lock = (self.lock_average >= LOCK_HIGH or self.lock_dwell == LOCK_DWELL) \
                    and self.track_rise
            elif self.lock_average < LOCK_OFF or self.track_fall:
                self.carrier_lock = False
            if self.settled:
                self.mid_average = sat(self.mid_average + ((mid_level - self.mid_average) >> LOCK_SHIFT), 16)
            margin = self.lock_average - self.mid_average
            self.track_rise = margin >= TRACK_ON
            self.track_fall = margin < TRACK_OFF

        # AGC
        self.gain = max(0, min(0xFFFF, self.gain + (error_agc >> AGC_SHIFT)))

        self.soft.append((soft_decision(y_i), soft_decision(y_q)))
        self.lock_trace.append(self.carrier_lock)
        self.trace.append((y_i, y_q, self.step, self.carrier_integral, self.gain, self.lock_average))

    def filter_event(self, search):
        acc_i, acc_q = self.filter_output(search)
        x_i = self.apply_gain(acc_i, self.gain_used)
        x_q = self.apply_gain(acc_q, self.gain_used)
        self.gain_used = self.gain
        self.window_i = [x_i] + self.window_i[:4]
        self.window_q = [x_q] + self.window_q[:3]

        # interpolation rule
        step = self.step
        first = self.offset - INTERVAL_ONE
        if first >= INTERVAL_ONE:
            self.offset = first
            return
        mus = [first >> 6]
        second = first + step
        if second < INTERVAL_ONE:
            mus.append(second >> 6)
            self.offset = second + step
        else:
            self.offset = second
        for mu in mus:
            y_i, y_q = self.interpolate(mu)
            if self.on_time_next:
                self.symbol(y_i, y_q)
            else:
                self.mid_i = y_i
                self.mid_q = y_q
            self.on_time_next = not self.on_time_next

    def sweep(self, step, bins, stay=False):
        # A stay in a bin beyond a lowered SWEEP count moves on as a plain sweep does
        bins = max(1, bins)
        if self.sweep_started and not (stay and self.sweep_index < bins):
            self.sweep_index = self.sweep_index + 1 if self.sweep_index + 1 < bins else 0
        self.sweep_started = True
        self.sweep_value = sweep_offset(self.sweep_index, step)
        self.carrier_integral = 0
        self.lock_average = 0
        self.carrier_lock = False
        self.lock_dwell = 0
        self.mid_average = 0
        self.track_rise = False
        self.track_fall = False
        self.freq_active = self.sweep_value
        self.freq_queue = []

    def accept(self, sample_i, sample_q, search):
        mixed_i, mixed_q = self.mix(sample_i, sample_q)
        self.staged_i.append(mixed_i)
        self.staged_q.append(mixed_q)
        if len(self.staged_i) < 4:
            return
        self.line_i = self.staged_i[::-1] + self.line_i[:FILTER_TAPS - 4]
        self.line_q = self.staged_q[::-1] + self.line_q[:FILTER_TAPS - 4]
        self.staged_i = []
        self.staged_q = []

        # the RTL computes a frequency word while the next two groups arrive
        # and loads it into the NCO at the end of the third
        while self.freq_queue and self.freq_queue[0][0] <= self.group:
            self.freq_active = self.freq_queue.pop(0)[1]
        self.event_group = self.group
        self.group += 1
        self.filter_event(search)

    def run(self, samples, burst_active=None, search_mode=None, sweep_next=None,
            sweep_step=16, sweep_bins=5):
        """Process complex samples (pairs or complex ints).

        burst_active, search_mode and sweep_next are per-sample flag lists
        (default 1, 0 and 0). sweep_next applies before its sample. Returns
        the list of (soft_i, soft_q) pairs and the carrier_lock value after
        each symbol.
        """
        count = len(samples)
        for n in range(count):
            sample = samples[n]
            if isinstance(sample, complex):
                sample_i, sample_q = int(sample.real), int(sample.imag)
            else:
                sample_i, sample_q = int(sample[0]), int(sample[1])
            if sweep_next is not None and sweep_next[n]:
                self.sweep(sweep_step, sweep_bins)
            if burst_active is not None and not burst_active[n]:
                continue
            search = bool(search_mode[n]) if search_mode is not None else False
            self.accept(sample_i, sample_q, search)
        return self.soft, self.lock_trace


def oqpsk_signal(symbols_i, symbols_q, amplitude=600.0, freq_offset=0.0, phase=0.0,
                 clock_ppm=0.0, timing=0.0, noise=0.0, seed=1):
    """Small OQPSK test modulator at 8 samples a symbol.

    symbols_* are bits (0 -> +amplitude). freq_offset is in cycles a symbol,
    clock_ppm the symbol clock error against the ADC (positive: slow
    symbols), timing a start offset in symbols and noise the standard
    deviation per rail in LSB. Returns a list of (I, Q) integer pairs.
    """
    rng = np.random.default_rng(seed)
    count = len(symbols_i)
    samples = int(count * 8 * (1 + clock_ppm * 1e-6)) - 80
    span = 8
    grid = np.arange(-span * 8 * 16, span * 8 * 16 + 1) / 128.0
    table = np.array([rrc_pulse(t) for t in grid]) / rrc_pulse(0.0)
    level_i = amplitude * (1 - 2 * np.asarray(symbols_i, float))
    level_q = amplitude * (1 - 2 * np.asarray(symbols_q, float))
    t = np.arange(samples) / 8.0 / (1 + clock_ppm * 1e-6) + timing
    rail_i = np.zeros(samples)
    rail_q = np.zeros(samples)
    for k in range(count):
        for rail, levels, delay in ((rail_i, level_i, 0.0), (rail_q, level_q, 0.5)):
            lo = np.searchsorted(t, k + delay - span)
            hi = np.searchsorted(t, k + delay + span)
            if hi <= lo:
                continue
            index = np.round((t[lo:hi] - k - delay) * 128).astype(int) + span * 8 * 16
            rail[lo:hi] += levels[k] * table[index]
    angle = 2 * np.pi * freq_offset * t + phase
    rotated = (rail_i + 1j * rail_q) * np.exp(1j * angle)
    rotated += noise * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    out_i = np.clip(np.round(rotated.real), -2048, 2047).astype(int)
    out_q = np.clip(np.round(rotated.imag), -2048, 2047).astype(int)
    return list(zip(out_i.tolist(), out_q.tolist()))


def sine_rom_source():
    lines = [
        "// Quarter-wave sine table, generated by model/demod.py --tables (do not edit)",
        "",
        "module demod_sine_rom (",
        "  input  logic [7:0]  index,",
        "  output logic [10:0] magnitude",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for k, value in enumerate(SINE_TABLE):
        lines.append(f"      8'd{k}: magnitude = 11'd{value};")
    lines += ["    endcase", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def coef_rom_source():
    lines = [
        "// Matched-filter coefficients, generated by model/demod.py --tables (do not edit)",
        "",
        "module demod_coef_rom #(",
        "  parameter int MULTS = 6,",
        "  parameter int INDEX = 0",
        ") (",
        "  input  logic        [13:0] step,",
        "  input  logic               search,",
        "  output logic signed [11:0] coefficient",
        ");",
        "",
        "  function automatic logic signed [11:0] tap_value(input int tap);",
        "    case (tap)",
    ]
    for k, value in enumerate(COEFFICIENTS):
        literal = f"12'sd{value}" if value >= 0 else f"-12'sd{-value}"
        lines.append(f"      {k}: return {literal};")
    lines += [
        "      default: return 12'sd0;",
        "    endcase",
        "  endfunction",
        "",
        "  // step is one-hot, so the selected entries can be ORed together",
        "  always_comb begin",
        "    coefficient = '0;",
        "    for (int c = 0; c < 14; c++) begin",
        "      if (step[c] && search && INDEX == 0) begin",
        f"        coefficient = coefficient | tap_value({SEARCH_FIRST} + c);",
        "      end else if (step[c]) begin",
        "        coefficient = coefficient | tap_value(c * MULTS + INDEX);",
        "      end",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    import argparse
    import pathlib

    parser = argparse.ArgumentParser(description="Write the demodulator's ROM tables as RTL.")
    parser.add_argument("--tables", metavar="RTL_DIR", required=True)
    options = parser.parse_args()
    target = pathlib.Path(options.tables)
    (target / "demod_sine_rom.sv").write_text(sine_rom_source())
    (target / "demod_coef_rom.sv").write_text(coef_rom_source())
