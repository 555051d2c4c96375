"""Uplink transmitter: frames, idle fill, convolutional code and OQPSK shaping."""

import numpy as np

MARKER = 0x1ACFFC1D
MARKER_BITS = 32
SAMPLES_PER_SYMBOL = 8
ROLLOFF = 0.35

# Pulse span in symbols. The transmitter is longer than the receiver's
# 64-tap filter so that its own truncation adds no ISI to the test signals.
PULSE_SPAN = 16


def int_bits(value, width):
    return np.array([(value >> (width - 1 - i)) & 1 for i in range(width)], dtype=np.uint8)


def bytes_bits(data):
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8))


# CRC and randomizer

def crc16(data):
    crc = 0xFFFF
    for byte in bytes(data):
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


class Randomizer:
    """h(x) = x^8 + x^7 + x^5 + x^3 + 1, started from all ones."""

    def __init__(self):
        self.history = [1] * 8

    def bits(self, count):
        out = np.empty(count, dtype=np.uint8)
        a = self.history
        for n in range(count):
            out[n] = a[0]
            a.append(a[0] ^ a[3] ^ a[5] ^ a[7])
            a.pop(0)
        return out


def randomizer_bits(count):
    return Randomizer().bits(count)


def header_word(channel, length, reserved=0):
    return ((channel & 3) << 14) | ((reserved & 0xF) << 10) | ((length - 1) & 0x3FF)


def build_frame_bits(channel, data, corrupt_crc=False, header=None, flip_bit=None):
    """Marker plus randomized header, data and CRC.

    A frame with a corrupt CRC carries the CRC of the original data and has one
    data bit flipped (bit flip_bit of the data, counted from the first bit).
    """
    data = bytes(data)
    if header is None:
        header = header_word(channel, len(data))
    body = bytes([header >> 8, header & 0xFF]) + data
    crc = crc16(body)
    body_bits = np.concatenate([bytes_bits(body), int_bits(crc, 16)])
    if corrupt_crc:
        if flip_bit is None:
            flip_bit = 8 * len(data) // 2
        body_bits[16 + flip_bit] ^= 1
    scrambled = body_bits ^ randomizer_bits(len(body_bits))
    return np.concatenate([int_bits(MARKER, MARKER_BITS), scrambled])


# Convolutional code, K = 7, G1 = 171, G2 = 133 (octal)

G1_TAPS = (0, 1, 2, 3, 6)
G2_TAPS = (0, 2, 3, 5, 6)


class Encoder:

    def __init__(self):
        self.past = np.zeros(6, dtype=np.uint8)

    def encode(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        padded = np.concatenate([self.past[::-1], bits])
        current = len(self.past)
        g1 = np.zeros(len(bits), dtype=np.uint8)
        g2 = np.zeros(len(bits), dtype=np.uint8)
        for tap in G1_TAPS:
            g1 ^= padded[current - tap:current - tap + len(bits)]
        for tap in G2_TAPS:
            g2 ^= padded[current - tap:current - tap + len(bits)]
        self.past = padded[-6:][::-1].copy()
        return g1, g2


# Pulse shaping

def rrc_pulse(t, beta=ROLLOFF):
    """Root-raised-cosine pulse at time t in symbols."""
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1.0 / (4.0 * beta)) < 1e-9
    rest = ~(centre | edge)
    out[centre] = 1.0 - beta + 4.0 * beta / np.pi
    out[edge] = (beta / np.sqrt(2.0)) * (
        (1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * beta))
        + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * beta)))
    x = t[rest]
    numerator = np.sin(np.pi * x * (1.0 - beta)) + 4.0 * beta * x * np.cos(np.pi * x * (1.0 + beta))
    denominator = np.pi * x * (1.0 - (4.0 * beta * x) ** 2)
    out[rest] = numerator / denominator
    return out


def rrc_taps(span=PULSE_SPAN, sps=SAMPLES_PER_SYMBOL, beta=ROLLOFF):
    t = np.arange(-span * sps // 2, span * sps // 2 + 1) / sps
    taps = rrc_pulse(t, beta)
    return taps / np.sqrt(np.sum(taps ** 2))


def modulate(g1, g2, sps=SAMPLES_PER_SYMBOL):
    """Complex baseband at sps samples a symbol, the Q rail half a symbol late.

    The I pulse of symbol k peaks at sample k * sps + pulse_delay().
    """
    count = len(g1)
    taps = rrc_taps(sps=sps)
    length = count * sps + len(taps) + sps
    i_rail = np.zeros(length)
    q_rail = np.zeros(length)
    i_rail[0:count * sps:sps] = 1.0 - 2.0 * np.asarray(g1, dtype=float)
    q_rail[sps // 2:count * sps + sps // 2:sps] = 1.0 - 2.0 * np.asarray(g2, dtype=float)
    i_out = np.convolve(i_rail, taps)[:length]
    q_out = np.convolve(q_rail, taps)[:length]
    return i_out + 1j * q_out


def pulse_delay(sps=SAMPLES_PER_SYMBOL):
    return PULSE_SPAN * sps // 2


# Bit stream of frames and fill

class Stream:
    """Channel bits of one transmission, in order, with a record of each frame.

    Idle fill is one randomizer sequence that runs on across every gap and is
    never restarted; the randomizer of each frame restarts at its header.
    """

    def __init__(self):
        self.fill = Randomizer()
        self.parts = []
        self.length = 0
        self.frames = []

    def add_fill(self, symbols):
        if symbols > 0:
            self.parts.append(self.fill.bits(symbols))
            self.length += symbols
        return self.length

    def add_frame(self, channel, data, kind="good", header=None, flip_bit=None):
        corrupt = kind == "bad_crc"
        bits = build_frame_bits(channel, data, corrupt_crc=corrupt, header=header, flip_bit=flip_bit)
        record = {
            "start": self.length,
            "end": self.length + len(bits),
            "channel": channel,
            "data": bytes(data),
            "kind": kind,
            "header": header_word(channel, len(data)) if header is None else header,
        }
        self.parts.append(bits)
        self.length += len(bits)
        self.frames.append(record)
        return record

    def bits(self):
        return np.concatenate(self.parts)


def marker_positions(bits, tolerance=0):
    """Start positions of the marker or its inverse within tolerance bit errors."""
    bits = np.asarray(bits, dtype=np.uint8)
    windows = np.lib.stride_tricks.sliding_window_view(bits, MARKER_BITS)
    pattern = int_bits(MARKER, MARKER_BITS)
    errors = np.count_nonzero(windows != pattern, axis=1)
    upright = np.flatnonzero(errors <= tolerance)
    inverted = np.flatnonzero(MARKER_BITS - errors <= tolerance)
    return upright, inverted


def check_stream(stream, tolerance=2):
    """Raise if a marker could be found anywhere but at a frame start.

    Search needs an exact match, so an exact marker or inverse anywhere else is
    an error. Check and lock accept up to tolerance errors right after a CRC,
    so the bits there must be further from both patterns.
    """
    bits = stream.bits()
    starts = {frame["start"] for frame in stream.frames}
    upright, inverted = marker_positions(bits)
    stray = sorted(set(upright.tolist()) - starts) + sorted(inverted.tolist())
    if stray:
        raise ValueError("marker pattern outside a frame start at bits %s" % stray[:8])
    pattern = int_bits(MARKER, MARKER_BITS)
    for frame in stream.frames:
        after = frame["end"]
        if after in starts or after + MARKER_BITS > len(bits):
            continue
        window = bits[after:after + MARKER_BITS]
        distance = int(np.count_nonzero(window != pattern))
        if distance <= tolerance or MARKER_BITS - distance <= tolerance:
            raise ValueError("bits after the frame ending at %d are within %d of the marker" % (after, tolerance))
    return True
