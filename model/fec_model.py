# =============================================================================
# fec_model.py    Bit-exact reference model of the FEC receiver
# =============================================================================
"""Bit-exact reference model of the RS(160,156) receiver, standard library only."""

from collections import namedtuple

# =============================================================================
# Galois field GF(2^10)
# =============================================================================

SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
FIELD_ORDER = FIELD_SIZE - 1
FIELD_POLY = 0x409
ALPHA = 0x002
SYMBOL_MASK = FIELD_SIZE - 1

EXP = [0] * (2 * FIELD_ORDER)
LOG = [None] * FIELD_SIZE

_value = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= FIELD_POLY
for _power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[_power] = EXP[_power - FIELD_ORDER]
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + FIELD_ORDER]


def gf_inv(a):
    return gf_div(1, a)


def gf_pow(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % FIELD_ORDER]


def gf_alpha(exponent):
    return EXP[exponent % FIELD_ORDER]


def gf_log(a):
    if a == 0:
        raise ValueError("log of zero in GF(2^10)")
    return LOG[a]


def gf_trace(a):
    total = 0
    power = a
    for _ in range(SYMBOL_BITS):
        total ^= power
        power = gf_mul(power, power)
    return total


# Roots of y^2 + y = c, indexed by c. Only c with trace 0 has an entry, and
# the entry is the smaller of the two roots y and y + 1.
QUADRATIC_ROOT = [None] * FIELD_SIZE
for _y in range(FIELD_SIZE):
    _c = gf_mul(_y, _y) ^ _y
    if QUADRATIC_ROOT[_c] is None:
        QUADRATIC_ROOT[_c] = _y
del _y, _c

# =============================================================================
# RS(160,156) code
# =============================================================================

N = 160
K = 156
PARITY = N - K
ROOTS = tuple(gf_alpha(j) for j in range(PARITY))


def _generator():
    poly = [1]
    for root in ROOTS:
        product = [0] * (len(poly) + 1)
        for index, coefficient in enumerate(poly):
            product[index] ^= coefficient
            product[index + 1] ^= gf_mul(coefficient, root)
        poly = product
    return tuple(poly)


# Highest power first, g[0] = 1 for x^4.
GENERATOR = _generator()


def encode(data):
    """Return the 160 symbols c_0..c_159 of the codeword holding data."""
    if len(data) != K:
        raise ValueError("need %d data symbols, got %d" % (K, len(data)))
    remainder = [0] * PARITY
    for symbol in data:
        if not 0 <= symbol < FIELD_SIZE:
            raise ValueError("symbol out of range: %r" % (symbol,))
        feedback = symbol ^ remainder[0]
        for index in range(PARITY - 1):
            remainder[index] = remainder[index + 1] ^ gf_mul(feedback, GENERATOR[index + 1])
        remainder[PARITY - 1] = gf_mul(feedback, GENERATOR[PARITY])
    return list(data) + remainder


def syndromes(word):
    """S_j = c(alpha^j) for j = 0..3, with c(x) = sum c_i x^(159-i)."""
    if len(word) != N:
        raise ValueError("need %d symbols, got %d" % (N, len(word)))
    result = []
    for root in ROOTS:
        total = 0
        for symbol in word:
            total = gf_mul(total, root) ^ symbol
        result.append(total)
    return tuple(result)


def is_codeword(word):
    return not any(syndromes(word))


def position_locator(position):
    """Locator X = alpha^(159 - i) of position i."""
    return gf_alpha(N - 1 - position)


def locator_position(locator):
    """Position i of locator X = alpha^(159 - i), or None outside 0..159."""
    power = gf_log(locator)
    if power > N - 1:
        return None
    return N - 1 - power

# =============================================================================
# Closed-form decoder
# =============================================================================

OUTCOME_NONE = "none"
OUTCOME_ONE = "one"
OUTCOME_TWO = "two"
OUTCOME_UNCORRECTABLE = "uncorrectable"

# Reasons given with an uncorrectable outcome, one per decoder branch
REASON_SINGLE_ZERO = "single rule holds but S0 or S1 is zero"
REASON_SINGLE_RANGE = "single locator outside positions 0..159"
REASON_DEGENERATE = "D zero with N1 or N2 non-zero"
REASON_REPEATED_ROOT = "L1 zero, repeated root"
REASON_NO_ROOTS = "trace of L2/L1^2 is one, no roots"
REASON_ZERO_ROOT = "L2 zero, root at zero"
REASON_PAIR_RANGE = "locator root outside positions 0..159"
REASON_ZERO_VALUE = "error value zero"

Decode = namedtuple("Decode", "outcome errors reason terms")
Decode.__doc__ = """Decoder result.

outcome  one of OUTCOME_*
errors   tuple of (position, value), sorted by position
reason   REASON_* when uncorrectable, else None
terms    dict of the intermediate values D, N1, N2 and, where reached,
         L1, L2, c and the locators
"""


def decode(syndrome):
    """Classify a syndrome exactly as the closed-form decoder does."""
    s0, s1, s2, s3 = syndrome
    if not (s0 or s1 or s2 or s3):
        return Decode(OUTCOME_NONE, (), None, {})

    d = gf_mul(s0, s2) ^ gf_mul(s1, s1)
    n1 = gf_mul(s0, s3) ^ gf_mul(s1, s2)
    n2 = gf_mul(s1, s3) ^ gf_mul(s2, s2)
    terms = {"D": d, "N1": n1, "N2": n2}

    # One error
    if d == 0:
        if n1 or n2:
            return Decode(OUTCOME_UNCORRECTABLE, (), REASON_DEGENERATE, terms)
        if s0 == 0 or s1 == 0:
            return Decode(OUTCOME_UNCORRECTABLE, (), REASON_SINGLE_ZERO, terms)
        locator = gf_div(s1, s0)
        terms["X1"] = locator
        position = locator_position(locator)
        if position is None:
            return Decode(OUTCOME_UNCORRECTABLE, (), REASON_SINGLE_RANGE, terms)
        return Decode(OUTCOME_ONE, ((position, s0),), None, terms)

    # Two errors
    l1 = gf_div(n1, d)
    l2 = gf_div(n2, d)
    terms["L1"] = l1
    terms["L2"] = l2
    if l1 == 0:
        return Decode(OUTCOME_UNCORRECTABLE, (), REASON_REPEATED_ROOT, terms)
    constant = gf_div(l2, gf_mul(l1, l1))
    terms["c"] = constant
    if gf_trace(constant):
        return Decode(OUTCOME_UNCORRECTABLE, (), REASON_NO_ROOTS, terms)
    root = QUADRATIC_ROOT[constant]
    locator1 = gf_mul(l1, root)
    locator2 = gf_mul(l1, root ^ 1)
    terms["X1"] = locator1
    terms["X2"] = locator2
    if locator1 == 0 or locator2 == 0:
        return Decode(OUTCOME_UNCORRECTABLE, (), REASON_ZERO_ROOT, terms)
    position1 = locator_position(locator1)
    position2 = locator_position(locator2)
    if position1 is None or position2 is None:
        return Decode(OUTCOME_UNCORRECTABLE, (), REASON_PAIR_RANGE, terms)

    # S0 = Y1 + Y2 and S1 = Y1 X1 + Y2 X2, with X1 + X2 = L1
    value1 = gf_div(s1 ^ gf_mul(s0, locator2), l1)
    value2 = s0 ^ value1

    # Kept from the decoder's definition. It never fires, because a zero value
    # would leave a single-error syndrome and so D = 0.
    if value1 == 0 or value2 == 0:
        return Decode(OUTCOME_UNCORRECTABLE, (), REASON_ZERO_VALUE, terms)
    errors = tuple(sorted(((position1, value1), (position2, value2))))
    return Decode(OUTCOME_TWO, errors, None, terms)


def apply_errors(word, errors):
    """Add (position, value) pairs to a copy of word."""
    result = list(word)
    for position, value in errors:
        result[position] ^= value
    return result

# =============================================================================
# Checked stream
# =============================================================================

Checked = namedtuple("Checked", "corrected uncorrectable data decode")


def check_codeword(received, bypass=False, cut=False):
    """Flags and checked symbols of one received codeword."""
    result = decode(syndromes(received))
    if cut:
        return Checked(0, 1, list(received), result)
    if result.outcome == OUTCOME_NONE:
        return Checked(0, 0, list(received), result)
    if result.outcome == OUTCOME_UNCORRECTABLE:
        return Checked(0, 1, list(received), result)
    if bypass:
        return Checked(1, 0, list(received), result)
    return Checked(1, 0, apply_errors(received, result.errors), result)


def symbol_errors(checked):
    """Symbols counted by SYMBOL_ERRORS for one checked codeword."""
    if checked.corrected:
        return len(checked.decode.errors)
    return 0

# =============================================================================
# Beats, lane words and striping
# =============================================================================

LANES = 4
WORD_SYMBOLS = 20
WORD_BITS = WORD_SYMBOLS * SYMBOL_BITS
BEAT_SYMBOLS = 80
BEAT_BITS = BEAT_SYMBOLS * SYMBOL_BITS
BEATS = N // BEAT_SYMBOLS
CODEWORD_BITS = N * SYMBOL_BITS


def symbols_to_int(symbols):
    """Pack symbols with symbol 0 in the lowest bits."""
    value = 0
    for index, symbol in enumerate(symbols):
        value |= symbol << (SYMBOL_BITS * index)
    return value


def int_to_symbols(value, count):
    return [(value >> (SYMBOL_BITS * index)) & SYMBOL_MASK for index in range(count)]


def codeword_to_int(word):
    """{beat1, beat0} as one 1600-bit value, symbol i at bits 10i."""
    return symbols_to_int(word)


def codeword_beats(word):
    """Beats 0 and 1, beat w holding symbol 80w + s at bits 10s."""
    return tuple(symbols_to_int(word[BEAT_SYMBOLS * beat:BEAT_SYMBOLS * (beat + 1)])
                 for beat in range(BEATS))


def beats_to_codeword(beats):
    word = []
    for beat in beats:
        word.extend(int_to_symbols(beat, BEAT_SYMBOLS))
    return word


def lane_word(word, lane, half):
    """Word `half` of lane `lane`, symbol m being c_(80 half + 4m + lane)."""
    return symbols_to_int(word[BEAT_SYMBOLS * half + LANES * m + lane]
                          for m in range(WORD_SYMBOLS))


def lane_words(word, lane):
    return tuple(lane_word(word, lane, half) for half in range(BEATS))


def beat_from_lane_words(words):
    """Beat from the four lane words, lane k symbol m at beat slot 4m + k."""
    beat = 0
    for lane, lane_value in enumerate(words):
        for m in range(WORD_SYMBOLS):
            symbol = (lane_value >> (SYMBOL_BITS * m)) & SYMBOL_MASK
            beat |= symbol << (SYMBOL_BITS * (LANES * m + lane))
    return beat


def lane_words_from_beat(beat):
    words = []
    for lane in range(LANES):
        value = 0
        for m in range(WORD_SYMBOLS):
            symbol = (beat >> (SYMBOL_BITS * (LANES * m + lane))) & SYMBOL_MASK
            value |= symbol << (SYMBOL_BITS * m)
        words.append(value)
    return words

# =============================================================================
# Lane partial syndromes
# =============================================================================

LANE_SYMBOLS = N // LANES


def lane_partial_syndromes(word0, word1):
    """T_j of one lane from its two words, Horner over both words.

    T_j = sum over n = 0..39 of c_(4n+k) alpha^(4j(39-n)), symbol n coming
    from word0 for n < 20 and from word1 otherwise.
    """
    symbols = int_to_symbols(word0, WORD_SYMBOLS) + int_to_symbols(word1, WORD_SYMBOLS)
    result = []
    for j in range(PARITY):
        step = gf_alpha(4 * j)
        total = 0
        for symbol in symbols:
            total = gf_mul(total, step) ^ symbol
        result.append(total)
    return tuple(result)


def codeword_partial_syndromes(word):
    """T_j of every lane, indexed [lane][j]."""
    return tuple(lane_partial_syndromes(*lane_words(word, lane)) for lane in range(LANES))


def lane_weight(j, lane):
    return gf_alpha(j * (LANES - 1 - lane))


def combine_partial_syndromes(partials):
    """S_j = sum over k of alpha^(j(3-k)) T_j of lane k."""
    result = []
    for j in range(PARITY):
        total = 0
        for lane in range(LANES):
            total ^= gf_mul(lane_weight(j, lane), partials[lane][j])
        result.append(total)
    return tuple(result)


def pack_partial_syndromes(partial):
    """core_syndrome value {T_3, T_2, T_1, T_0}."""
    return symbols_to_int(partial)


def unpack_partial_syndromes(value):
    return tuple(int_to_symbols(value, PARITY))

# =============================================================================
# Lane stream and alignment marker
# =============================================================================

MARKER = 0x8622a62b54d8aa86f8be0097d7fb5f86a13ab654fb7d645a37
MARKER_SEARCH_BITS = 40
DATA_WORDS_PER_PERIOD = 2048
CODEWORDS_PER_PERIOD = DATA_WORDS_PER_PERIOD // BEATS
LANE_PERIOD_WORDS = DATA_WORDS_PER_PERIOD + 1
WORD_MASK = (1 << WORD_BITS) - 1

LaneWord = namedtuple("LaneWord", "value is_marker first marker")
LaneWord.__doc__ = """One 200-bit word of a lane stream.

is_marker  the word is the alignment marker
first      data word that opens a codeword (tag ``first``)
marker     first data word after a marker (tag ``marker``)
"""


def lane_stream(codewords, lane, phase=0):
    """Words of one lane, with a marker every 1024 codewords.

    phase is the number of codewords of the current lane period already sent
    before the first codeword given; phase 0 puts a marker first.
    """
    if not 0 <= phase < CODEWORDS_PER_PERIOD:
        raise ValueError("phase out of range: %r" % (phase,))
    words = []
    count = phase
    after_marker = False
    for word in codewords:
        if count % CODEWORDS_PER_PERIOD == 0:
            words.append(LaneWord(MARKER, True, False, False))
            after_marker = True
        first, second = lane_words(word, lane)
        words.append(LaneWord(first, False, True, after_marker))
        words.append(LaneWord(second, False, False, False))
        after_marker = False
        count += 1
    return words


def stream_to_int(words):
    """Lane stream bits, stream bit 0 being bit 0 of the first word."""
    value = 0
    for index, word in enumerate(words):
        bits = word.value if isinstance(word, LaneWord) else word
        value |= (bits & WORD_MASK) << (WORD_BITS * index)
    return value


def serdes_words(words, offset, lead=0, pad=0):
    """rx_data values for a lane stream arriving at a bit offset.

    The stream is preceded by `offset` bits of `lead`, so every word boundary
    falls at rx_data bit `offset`. The last rx_data value is completed with
    bits of `pad`.
    """
    if not 0 <= offset < WORD_BITS:
        raise ValueError("offset out of range: %r" % (offset,))
    stream = (lead & ((1 << offset) - 1)) | (stream_to_int(words) << offset)
    total_bits = offset + WORD_BITS * len(words)
    count = -(-total_bits // WORD_BITS)
    spare = count * WORD_BITS - total_bits
    stream |= (pad & ((1 << spare) - 1)) << total_bits
    return [(stream >> (WORD_BITS * index)) & WORD_MASK for index in range(count)]


def deserialize(rx_values, offset):
    """Whole words found at bit `offset` of consecutive rx_data values."""
    stream = 0
    for index, value in enumerate(rx_values):
        stream |= (value & WORD_MASK) << (WORD_BITS * index)
    count = (WORD_BITS * len(rx_values) - offset) // WORD_BITS
    return [(stream >> (offset + WORD_BITS * index)) & WORD_MASK for index in range(count)]

# =============================================================================
# Latency and timing constants
# =============================================================================

# Core cycles from the edge that loads a beat into the elastic buffer read
# register. The checked beats count from the codeword's last beat.
LATENCY = {
    "spec_beat":             3,
    "spec_beat_limit":       5,
    "chk_first_beat":        11,
    "chk_last_beat":         12,
    "chk_limit":             14,
    "chk_after_spec":        9,
}

TIMING = {
    "eb_depth":              10,
    "deskew_hold_words":     9,
    "ring_read_cycles":      8,
    "control_settle_cycles": 4,
    "reset_release_edge":    4,
    "sram_read_trail":       9,
    "lane_period_words":     LANE_PERIOD_WORDS,
}

# =============================================================================
# Ring messages
# =============================================================================

STATUS_OK = 0
STATUS_RESET = 1
STATUS_REFUSED = 2

NODE_TOP = 4
RING_ORDER = (0, 1, NODE_TOP, 2, 3)

# Field, msb, lsb
RING_FIELDS = (
    ("response", 63, 63),
    ("write",    62, 62),
    ("status",   61, 60),
    ("port",     59, 52),
    ("node",     51, 48),
    ("address",  47, 40),
    ("tag",      39, 32),
    ("data",     31, 0),
)

RingMessage = namedtuple("RingMessage", [name for name, _, _ in RING_FIELDS])


def pack_message(message=None, **fields):
    """64-bit ring_in_data / ring_out_data value of a message."""
    if message is not None:
        fields = dict(message._asdict(), **fields)
    value = 0
    for name, msb, lsb in RING_FIELDS:
        field = fields.pop(name, 0)
        width = msb - lsb + 1
        if not 0 <= field < (1 << width):
            raise ValueError("ring field %s out of range: %r" % (name, field))
        value |= field << lsb
    if fields:
        raise ValueError("unknown ring fields: %s" % ", ".join(sorted(fields)))
    return value


def unpack_message(value):
    if not 0 <= value < (1 << 64):
        raise ValueError("ring message out of range: %r" % (value,))
    return RingMessage(*[(value >> lsb) & ((1 << (msb - lsb + 1)) - 1)
                         for _, msb, lsb in RING_FIELDS])


def response_to(request, status, data):
    """Response that keeps the request's write, port, node, address and tag."""
    return request._replace(response=1, status=status, data=data)

# =============================================================================
# Register maps
# =============================================================================

Field = namedtuple("Field", "name msb lsb")
Register = namedtuple("Register", "address name access domain reset fields")
Register.__doc__ = """One ring register. reset is None where it does not apply."""

LANE_REGISTERS = (
    Register(0x00, "NODE_ID",         "RO", "ring", None, (Field("port_id", 11, 4), Field("node", 3, 0))),
    Register(0x01, "CONTROL",         "RW", "ring", 0x3,  (Field("miss_limit", 2, 0), Field("hunt_hold", 8, 8))),
    Register(0x02, "SCRATCH",         "RW", "ring", 0x0,  (Field("value", 31, 0),)),
    Register(0x03, "LANE_STATUS",     "RO", "lane", 0x0,  (Field("locked", 0, 0), Field("offset", 15, 8))),
    Register(0x04, "LOCK_LOSSES",     "RO", "lane", 0x0,  (Field("count", 31, 0),)),
    Register(0x05, "EB_OVERFLOWS",    "RO", "lane", 0x0,  (Field("count", 31, 0),)),
    Register(0x06, "EB_STATUS",       "RO", "core", 0x0,  (Field("fill", 3, 0), Field("lane_up", 4, 4))),
)

TOP_REGISTERS = (
    Register(0x00, "NODE_ID",         "RO", "ring", None, (Field("port_id", 11, 4), Field("node", 3, 0))),
    Register(0x01, "CONTROL",         "RW", "ring", 0x0,  (Field("bypass", 0, 0),)),
    Register(0x02, "SCRATCH",         "RW", "ring", 0x0,  (Field("value", 31, 0),)),
    Register(0x03, "STATUS",          "RO", "core", 0x0,  (Field("deskewed", 0, 0), Field("lane_up", 7, 4))),
    Register(0x04, "CODEWORDS",       "RO", "core", 0x0,  (Field("count", 31, 0),)),
    Register(0x05, "CORRECTED",       "RO", "core", 0x0,  (Field("count", 31, 0),)),
    Register(0x06, "UNCORRECTABLE",   "RO", "core", 0x0,  (Field("count", 31, 0),)),
    Register(0x07, "SYMBOL_ERRORS",   "RO", "core", 0x0,  (Field("count", 31, 0),)),
    Register(0x08, "DESKEW_LOSSES",   "RO", "core", 0x0,  (Field("count", 31, 0),)),
    Register(0x09, "DESKEW_TIMEOUTS", "RO", "core", 0x0,  (Field("count", 31, 0),)),
    Register(0x0A, "SEQ_ERRORS",      "RO", "core", 0x0,  (Field("count", 31, 0),)),
)


def node_registers(node):
    if node == NODE_TOP:
        return TOP_REGISTERS
    if 0 <= node < LANES:
        return LANE_REGISTERS
    raise ValueError("no ring node %r" % (node,))


def find_register(node, key):
    """Register of a node by address or name, or None."""
    for register in node_registers(node):
        if key == register.address or key == register.name:
            return register
    return None


def node_id_value(port_id, node):
    return ((port_id & 0xFF) << 4) | (node & 0xF)


def request_refused(node, address, write):
    """True when a request gets REFUSED: unmapped address or RO write."""
    register = find_register(node, address)
    return register is None or (write and register.access == "RO")
