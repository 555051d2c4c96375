"""Reference model of the framer group: frame_sync, frame_buf, vc_queues and byte_port."""

from dataclasses import dataclass, field

MARKER = 0x1ACFFC1D
MARKER_INVERTED = MARKER ^ 0xFFFFFFFF
MAX_LENGTH_FIELD = 1019
QUEUE_WORDS = 256
CHANNELS = 4

SEARCH = "search"
FRAME = "frame"
CHECK = "check"
LOCK = "lock"


def crc16(data, crc=0xFFFF):
    """CRC-16-CCITT (0x1021), no reflection, no final inversion."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


class Randomizer:
    """Generator of h(x) = x^8 + x^7 + x^5 + x^3 + 1, all ones at start."""

    def __init__(self):
        self.state = 0xFF

    def next_bit(self):
        bit = (self.state >> 7) & 1
        feedback = ((self.state >> 7) ^ (self.state >> 4) ^ (self.state >> 2) ^ self.state) & 1
        self.state = ((self.state << 1) & 0xFF) | feedback
        return bit


def randomizer_bits(n):
    """First n bits of the randomizer sequence (0xFF, 0x48, 0x0E, 0xC0, ...)."""
    generator = Randomizer()
    return [generator.next_bit() for _ in range(n)]


def int_to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(int_to_bits(byte, 8))
    return bits


def bits_to_bytes(bits):
    data = []
    for i in range(0, len(bits) - 7, 8):
        value = 0
        for bit in bits[i:i + 8]:
            value = (value << 1) | bit
        data.append(value)
    return bytes(data)


def make_header(channel, length):
    return ((channel & 3) << 14) | ((length - 1) & 0x3FF)


def build_frame_bits(channel, data, corrupt_crc=False):
    """Channel bits of one frame: marker, then randomized header, data and CRC."""
    if not 1 <= len(data) <= MAX_LENGTH_FIELD + 1:
        raise ValueError("frame data must be 1 to 1020 bytes")
    header = make_header(channel, len(data))
    body = bytes([header >> 8, header & 0xFF]) + bytes(data)
    crc = crc16(body)
    if corrupt_crc:
        crc ^= 0x0001
    body += bytes([crc >> 8, crc & 0xFF])
    plain = bytes_to_bits(body)
    mask = randomizer_bits(len(plain))
    return int_to_bits(MARKER, 32) + [b ^ m for b, m in zip(plain, mask)]


def build_raw_frame_bits(header, data, crc=None):
    """Frame with a header given as is, for header-error cases."""
    body = bytes([header >> 8, header & 0xFF]) + bytes(data)
    if crc is None:
        crc = crc16(body)
    body += bytes([crc >> 8, crc & 0xFF])
    plain = bytes_to_bits(body)
    mask = randomizer_bits(len(plain))
    return int_to_bits(MARKER, 32) + [b ^ m for b, m in zip(plain, mask)]


def idle_fill_bits(n, generator=None):
    """Idle fill: the randomizer run on without restart."""
    generator = generator or Randomizer()
    return [generator.next_bit() for _ in range(n)]


def queue_words(length_field):
    """Queue words of a frame: one length word and the data packed four to a word."""
    return (length_field >> 2) + 2


@dataclass
class Result:
    frames: list = field(default_factory=list)
    frames_ok: int = 0
    crc_errors: int = 0
    drops: int = 0
    sync_locked: bool = False


class FrameSync:
    """Bit-serial frame synchronizer with the states of the RTL."""

    def __init__(self, marker_tol=2):
        self.marker_tol = marker_tol
        self.window = 0
        self.state = SEARCH
        self.field = None
        self.inverted = 0
        self.sync_locked = False
        self.released = []
        self.crc_errors = 0

    def start_frame(self):
        self.field = "header"
        self.count = 0
        self.header = 0
        self.data = []
        self.byte = 0
        self.crc = 0xFFFF
        self.randomizer = Randomizer()

    def go_search(self):
        self.state = SEARCH
        self.sync_locked = False

    def push(self, bit):
        self.window = ((self.window << 1) | bit) & 0xFFFFFFFF

        if self.state == SEARCH:
            if self.window in (MARKER, MARKER_INVERTED):
                self.inverted = int(self.window == MARKER_INVERTED)
                self.state = FRAME
                self.start_frame()
            return

        raw = bit ^ self.inverted

        if self.field == "marker":
            expected = (MARKER >> (31 - self.count)) & 1
            self.errors += raw != expected
            self.count += 1
            if self.count == 32:
                if self.errors <= self.marker_tol:
                    self.state = LOCK
                    self.start_frame()
                else:
                    self.go_search()
            return

        plain = raw ^ self.randomizer.next_bit()
        feedback = ((self.crc >> 15) & 1) ^ plain
        self.crc = ((self.crc << 1) & 0xFFFF) ^ (0x1021 if feedback else 0)
        self.count += 1

        if self.field == "header":
            self.header = (self.header << 1) | plain
            if self.count == 16:
                length_field = self.header & 0x3FF
                if (self.header >> 10) & 0xF or length_field > MAX_LENGTH_FIELD:
                    self.crc_errors += 1
                    self.go_search()
                    return
                self.sync_locked = True
                self.field = "data"
                self.count = 0
        elif self.field == "data":
            self.byte = (self.byte << 1) | plain
            if self.count == 8:
                self.data.append(self.byte)
                self.byte = 0
                self.count = 0
                if len(self.data) == (self.header & 0x3FF) + 1:
                    self.field = "crc"
        else:
            if self.count == 16:
                if self.crc == 0:
                    self.released.append((self.header >> 14, bytes(self.data)))
                else:
                    self.crc_errors += 1
                self.field = "marker"
                self.count = 0
                self.errors = 0
                if self.state == FRAME:
                    self.state = CHECK


class Queues:
    """Four whole-frame queues and the round-robin byte port."""

    def __init__(self):
        self.stored = [[] for _ in range(CHANNELS)]
        self.used = [0] * CHANNELS
        self.last_channel = CHANNELS - 1

    def offer(self, channel, data):
        words = queue_words(len(data) - 1)
        if self.used[channel] + words > QUEUE_WORDS:
            return False
        self.stored[channel].append(data)
        self.used[channel] += words
        return True

    def next_frame(self):
        for offset in range(1, CHANNELS + 1):
            channel = (self.last_channel + offset) % CHANNELS
            if self.stored[channel]:
                data = self.stored[channel].pop(0)
                self.used[channel] -= queue_words(len(data) - 1)
                self.last_channel = channel
                return channel, data
        return None

    def drain(self):
        delivered = []
        frame = self.next_frame()
        while frame is not None:
            delivered.append(frame)
            frame = self.next_frame()
        return delivered


def run(bits, marker_tol=2, ready=True):
    """Decoded bits in, delivered frames and counters out.

    With ready=True the host takes every byte at once, so each released frame
    leaves before the next one arrives. With ready=False bp_ready is held low
    until the last bit and then raised, so frames pile up in the queues and
    leave in round-robin order afterwards.
    """
    sync = FrameSync(marker_tol)
    queues = Queues()
    result = Result()

    for bit in bits:
        sync.push(bit)
        while sync.released:
            channel, data = sync.released.pop(0)
            if queues.offer(channel, data):
                result.frames_ok += 1
                if ready:
                    result.frames.extend(queues.drain())
            else:
                result.drops += 1

    result.frames.extend(queues.drain())
    result.crc_errors = sync.crc_errors
    result.sync_locked = sync.sync_locked
    return result
