"""Channel from the transmitter to the ADC pins."""

import numpy as np

import transmit

SAMPLE_RATE = 40.0e6
FULL_SCALE = 2048
SIGNAL_PEAK = 0.40
OFF_NOISE = 0.01

# Resampler taps a side and noise band. The down-converter's channel filter is
# modelled as a lowpass that passes +-5 MHz, well above the 3.4 MHz edge of the
# signal. White noise over the whole 40 MHz clips 1.9% of the samples at 6 dB.
RESAMPLE_HALF = 16
NOISE_CUTOFF = 5.0e6
NOISE_TAPS = 127


def resample(signal, ppm):
    """Sample the waveform at n * (1 + ppm 1e-6), windowed-sinc interpolation.

    A positive ppm makes the transmitter's symbol clock fast against the ADC.
    """
    ratio = 1.0 + ppm * 1e-6
    if ppm == 0:
        return signal.copy(), ratio
    count = int((len(signal) - 2 * RESAMPLE_HALF - 2) / ratio)
    position = np.arange(count) * ratio
    base = np.floor(position).astype(np.int64)
    fraction = position - base
    out = np.zeros(count, dtype=complex)
    for k in range(-RESAMPLE_HALF + 1, RESAMPLE_HALF + 1):
        distance = k - fraction
        window = 0.42 + 0.5 * np.cos(np.pi * distance / RESAMPLE_HALF) + 0.08 * np.cos(2 * np.pi * distance / RESAMPLE_HALF)
        index = np.clip(base + k, 0, len(signal) - 1)
        out += signal[index] * np.sinc(distance) * window
    return out, ratio


def noise_filter():
    n = np.arange(NOISE_TAPS) - (NOISE_TAPS - 1) / 2
    cutoff = NOISE_CUTOFF / SAMPLE_RATE
    taps = 2 * cutoff * np.sinc(2 * cutoff * n) * np.blackman(NOISE_TAPS)
    return taps / np.sum(taps)


def band_noise(count, sigma, rng):
    """Complex noise whose in-band density is that of white noise of sigma a rail."""
    taps = noise_filter()
    extra = len(taps)
    white = rng.standard_normal(count + extra) + 1j * rng.standard_normal(count + extra)
    return sigma * np.convolve(white, taps, mode="valid")[:count]


def apply(baseband, esn0_db, freq_hz=0.0, phase_deg=0.0, ppm=0.0, off=(), phase_steps=(), seed=1,
          amplitude=None, freq_steps=(), spans=()):
    """ADC samples (I, Q as int arrays) for a transmitted waveform.

    off is a list of (first, last) ADC sample ranges with the carrier off, and
    phase_steps a list of (first sample, degrees) that replace phase_deg from
    that sample on. The received signal is the transmitted one times
    exp(j(2 pi f t + phi)). freq_steps, a list of (first sample, Hz), replaces
    freq_hz from that sample on, with the carrier phase running on.

    amplitude sets the symbol amplitude (the peak of one pulse) in ADC codes
    in place of the usual peak of 40% of full scale. Each of spans, a list of
    (first, last, amplitude, sigma), replaces the channel over its sample
    range with the waveform at that symbol amplitude (0 for no carrier) and
    white Gaussian noise of sigma codes rms a rail. With both at 0 the ADC
    reads 0 on both rails.
    """
    rng = np.random.default_rng(seed)
    signal, ratio = resample(baseband, ppm)
    count = len(signal)

    # level
    pulse_peak = np.max(transmit.rrc_taps())
    if amplitude is None:
        peak = max(np.max(np.abs(signal.real)), np.max(np.abs(signal.imag)))
        scale = SIGNAL_PEAK * (FULL_SCALE - 1) / peak
    else:
        scale = amplitude / pulse_peak
    signal = signal * scale

    # carrier
    n = np.arange(count)
    phase = np.full(count, np.deg2rad(phase_deg))
    for first, degrees in sorted(phase_steps):
        phase[first:] = np.deg2rad(degrees)
    if freq_steps:
        frequency = np.full(count, freq_hz)
        for first, hz in sorted(freq_steps):
            frequency[first:] = hz
        turns = np.concatenate([[0.0], np.cumsum(frequency[:-1])]) / SAMPLE_RATE
        signal = signal * np.exp(1j * (2 * np.pi * turns + phase))
    else:
        signal = signal * np.exp(1j * (2 * np.pi * freq_hz * n / SAMPLE_RATE + phase))

    # carrier off segments, and the spans that set their own level
    on = np.ones(count, dtype=bool)
    for first, last in off:
        on[first:last] = False
    for first, last, _, _ in spans:
        on[first:last] = False

    # noise at Es/N0 over the carrier-on samples
    power = np.mean(np.abs(signal[on]) ** 2) if on.any() else 0.0
    samples_per_symbol = 8.0 / ratio
    sigma = np.sqrt(power * samples_per_symbol / (2.0 * 10 ** (esn0_db / 10.0)))
    received = signal + band_noise(count, sigma, rng)
    floor = OFF_NOISE * FULL_SCALE * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    received = np.where(on, received, floor)
    for first, last, level, span_sigma in spans:
        last = min(last, count)
        white = span_sigma * (rng.standard_normal(last - first) + 1j * rng.standard_normal(last - first))
        received[first:last] = signal[first:last] * (level / pulse_peak / scale) + white

    # ADC
    i_code = np.clip(np.round(received.real), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    q_code = np.clip(np.round(received.imag), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    clipped = np.count_nonzero(np.abs(received.real) > FULL_SCALE - 1) + np.count_nonzero(np.abs(received.imag) > FULL_SCALE - 1)
    stats = {"ratio": ratio, "sigma": sigma, "clipped": clipped, "peak": int(max(np.max(np.abs(i_code)), np.max(np.abs(q_code))))}
    return i_code, q_code, stats
