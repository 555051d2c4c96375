"""Bit-accurate reference of node_sync, viterbi_acs and viterbi_tb."""

STATES = 64
G1 = 0o171
G2 = 0o133
WINDOW_BITS = 1024
BANK_WORDS = 64
BANKS = 4
DEFAULT_NODE_LIMIT = 0x0B00

# Node rule for the first window after a clear. "judge" is the chip's rule.
# "skip" never steps on that window, "lower16" and "lower32" judge it against
# the limit less a sixteenth or a thirty-second, and "settle" sums nothing for
# the first SETTLE_SYMBOLS symbols and then starts a full window. After a
# carrier gap the AGC gain has risen on the noise floor, so the soft decisions
# saturate for the first few hundred symbols of a lock and the first window
# reads low for the right and the wrong settings alike.
FIRST_WINDOW_RULES = ("judge", "skip", "lower16", "lower32", "settle")
SETTLE_SYMBOLS = 512


def parity(value):
    return bin(value).count("1") & 1


def code_bits(state, bit):
    # The 7-bit register holds u(k) in bit 6 and u(k-6) in bit 0
    register = (bit << 6) | state
    return parity(register & G1), parity(register & G2)


def encode(bits, state=0):
    """Encode information bits into (G1, G2) pairs from the given state."""
    pairs = []
    for bit in bits:
        pairs.append(code_bits(state, bit))
        state = ((bit << 6) | state) >> 1
    return pairs


# Predecessors of every state with the code bits of their branch
TRELLIS = [
    [(source, *code_bits(source, target >> 5))
     for source in (((target << 1) & 0x3F), ((target << 1) & 0x3F) | 1)]
    for target in range(STATES)
]


def cost(soft, expected):
    return 7 - soft if expected else soft


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


class Decoder:
    """Soft symbols in, decoded bits out, in the order the RTL emits them."""

    def __init__(self, node_limit=DEFAULT_NODE_LIMIT, node_hold=False, first_window="judge"):
        if first_window not in FIRST_WINDOW_RULES:
            raise ValueError("unknown first-window rule %s" % first_window)
        self.node_limit = node_limit
        self.node_hold = node_hold
        self.first_window = first_window
        self.first = True
        self.settling = first_window == "settle"
        self.metrics = [0] * STATES
        self.node_setting = 0
        self.last_q = 0
        self.window_sum = 0
        self.window_count = 0
        self.node_growth = 0
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.write_bank = 0
        self.write_address = 0
        self.primed = False
        self.windows = []

    # Node synchronization

    def pair(self, soft_i, soft_q):
        first = self.last_q if self.node_setting & 2 else soft_i
        second = soft_i if self.node_setting & 2 else soft_q
        if self.node_setting & 1:
            second = 7 - second
        self.last_q = soft_q
        return first, second

    def close_window(self, step):
        if self.settling:
            self.window_count += 1
            if self.window_count == SETTLE_SYMBOLS:
                self.settling = False
                self.window_count = 0
            return
        self.window_sum += step
        self.window_count += 1
        if self.window_count < WINDOW_BITS:
            return
        # A window sums to between -98 and 14 x 1,024 + 98, so only the low end is limited
        self.node_growth = max(self.window_sum, 0)
        limit = self.node_limit
        judged = True
        if self.first and self.first_window == "lower16":
            limit -= limit >> 4
        if self.first and self.first_window == "lower32":
            limit -= limit >> 5
        if self.first and self.first_window == "skip":
            judged = False
        if self.window_sum > limit and judged and not self.node_hold:
            self.node_setting = (self.node_setting + 1) % 4
            self.metrics = [0] * STATES
        self.windows.append((self.node_growth, self.node_setting))
        self.window_sum = 0
        self.window_count = 0
        self.first = False

    # Add, compare, select

    def acs(self, soft_a, soft_b):
        old = self.metrics
        branch = [[cost(soft_a, g1) + cost(soft_b, g2) for g2 in (0, 1)] for g1 in (0, 1)]
        new = [0] * STATES
        word = 0
        for target, sources in enumerate(TRELLIS):
            candidates = [(old[source] + branch[g1][g2]) & 0xFF for source, g1, g2 in sources]
            # Modulo compare, ties keep the even predecessor
            decision = ((candidates[1] - candidates[0]) >> 7) & 1
            new[target] = candidates[decision]
            word |= decision << target
        step = signed8(new[0] - old[0])
        self.metrics = new
        return word, step

    # Survivor banks and traceback

    def traceback(self, newest):
        state = 0
        bits = []
        for step in range(2 * BANK_WORDS):
            bank = newest if step < BANK_WORDS else (newest - 1) % BANKS
            address = BANK_WORDS - 1 - step % BANK_WORDS
            if step >= BANK_WORDS:
                bits.append(state >> 5)
            decision = (self.banks[bank][address] >> state) & 1
            state = ((state << 1) & 0x3F) | decision
        return bits[::-1]

    def store(self, word):
        self.banks[self.write_bank][self.write_address] = word
        self.write_address += 1
        if self.write_address < BANK_WORDS:
            return []
        full = self.write_bank
        self.write_address = 0
        self.write_bank = (self.write_bank + 1) % BANKS
        if not self.primed:
            self.primed = True
            return []
        return self.traceback(full)

    def symbol(self, soft_i, soft_q):
        soft_a, soft_b = self.pair(soft_i, soft_q)
        word, step = self.acs(soft_a, soft_b)
        bits = self.store(word)
        self.close_window(step)
        return bits

    def run(self, symbols):
        """Decode (soft_i, soft_q) pairs and return the bits and the (growth, setting) of every window."""
        bits = []
        for soft_i, soft_q in symbols:
            bits.extend(self.symbol(soft_i, soft_q))
        return bits, list(self.windows)


def received_symbols(pairs, node_setting, noise=None):
    """Turn coded pairs into the 3-bit soft stream that needs the given node setting.

    noise, if given, is a function that maps a code bit to a soft value.
    """
    quantize = noise or (lambda bit: 7 * bit)
    serial = []
    for g1, g2 in pairs:
        if node_setting & 1:
            g2 ^= 1
        serial.extend((g1, g2))
    if node_setting >= 2:
        # Pairs are taken as (Q(k), I(k+1)), so the stream starts on a Q decision
        serial = [0] + serial + [0]
    soft = [quantize(bit) for bit in serial]
    return list(zip(soft[0::2], soft[1::2]))
