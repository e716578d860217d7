# Catamarca-WGA reference model

from dataclasses import dataclass

# FP32 and BF16 constants
FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_ZERO = 0x80000000
BF16_NAN = 0x7FC0

# softmax gradient constants
FX_MAX = (1 << 34) - 1
D_MAX = (1 << 31) - 1
LOG2E = 24204406
SEGMENT_BITS = 5
FRACTION_BITS = 24
RESIDUE_BITS = FRACTION_BITS - SEGMENT_BITS

# stream and slice shape
BEATS = 4
LANES = 4
LANE_COUNTS = (2, 3, 4)
STEPS = 4
TILE_ROWS = 3
TILE_COLUMNS = 4
LOGITS = BEATS * TILE_ROWS
ROWS = LANES * TILE_ROWS
COLUMNS = STEPS * TILE_COLUMNS
SLICE_WORDS = TILE_COLUMNS * LANES * STEPS
LABEL_MASK = (1 << 17) - 1
MARKER_BIT = 191

# register map
ADDRESS_ID = 0x0000
ADDRESS_SLICE_BASE = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_RECORDS = 0x000C
ADDRESS_CHUNKS = 0x0010
ID_VALUE = 0x57470100 + LANES

# short chunk window in accepted beats
DRAIN_WINDOW_BEATS = 68


def is_nan32(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf32(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF == 0


def is_nan16(bits):
    return (bits >> 7) & 0xFF == 0xFF and bits & 0x7F != 0


def round_even(magnitude, exponent, width):
    """Round magnitude * 2**exponent to width significand bits.

    Returns (e, q) with q in [2**(width-1), 2**width) and the rounded value
    q * 2**(e - width + 1), so e is the unbounded binary exponent.
    """
    length = magnitude.bit_length()
    shift = length - width
    top = exponent + length - 1
    if shift <= 0:
        return top, magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1

    # carry out of the significand
    if quotient >> width:
        quotient >>= 1
        top += 1
    return top, quotient


def fp32_from_exact(value, exponent):
    """FP32 bits of value * 2**exponent (value a signed integer), flushed."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    top, significand = round_even(abs(value), exponent, 24)
    if top > 127:
        return (sign << 31) | FP32_POS_INF
    if top < -126:
        return 0
    return (sign << 31) | ((top + 127) << 23) | (significand & 0x7FFFFF)


def bf16_from_exact(value, exponent):
    """BF16 bits of value * 2**exponent (value a signed integer), flushed."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    top, significand = round_even(abs(value), exponent, 8)
    if top > 127:
        return (sign << 15) | 0x7F80
    if top < -126:
        return 0
    return (sign << 15) | ((top + 127) << 7) | (significand & 0x7F)


def fx(bits):
    """FP32 bits to signed fixed point with 24 fraction bits (NaN excluded)."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    if exponent == 0xFF:
        magnitude = FX_MAX
    else:
        significand = (bits & 0x7FFFFF) | (1 << 23)
        shift = exponent - 126
        if shift >= 0:
            magnitude = significand << shift
        else:
            magnitude = significand >> -shift
        magnitude = min(magnitude, FX_MAX)
    return -magnitude if sign else magnitude


def exp2_table():
    """T[j] = round(2**24 * 2**(-j/32)) for j = 0..32, in integers only."""
    table = []
    for j in range(33):
        power = 768 - j

        # find floor of the 32nd root of 2**power
        low = 1 << 23
        high = (1 << 24) + 1
        while high - low > 1:
            middle = (low + high) // 2
            if middle ** 32 <= 1 << power:
                low = middle
            else:
                high = middle

        # round half up, tie impossible since (2n+1)**32 is odd
        if (2 * low + 1) ** 32 < 1 << (power + 32):
            low += 1
        table.append(low)
    return table


EXP2_TABLE = exp2_table()


def exp_parts(d):
    """Integer part i and interpolated significand m for a clamped d."""
    t = (d * LOG2E) >> FRACTION_BITS
    integer = t >> FRACTION_BITS
    fraction = t & ((1 << FRACTION_BITS) - 1)
    segment = fraction >> RESIDUE_BITS
    residue = fraction & ((1 << RESIDUE_BITS) - 1)
    upper = EXP2_TABLE[segment]
    lower = EXP2_TABLE[segment + 1]
    m = upper - (((upper - lower) * residue) >> RESIDUE_BITS)
    return integer, m


def clamped_difference(z_bits, lse_bits):
    d = fx(lse_bits) - fx(z_bits)
    return min(max(d, 0), D_MAX)


def softmax_grad(z_bits, lse_bits, match):
    """BF16 bits of exp(z - lse) - match as the design computes it."""
    if is_nan32(z_bits) or is_nan32(lse_bits):
        return BF16_NAN
    d = clamped_difference(z_bits, lse_bits)
    integer, m = exp_parts(d)

    # subtract the one-hot term exactly
    value = m - (int(bool(match)) << (FRACTION_BITS + integer))
    return bf16_from_exact(value, -FRACTION_BITS - integer)


def mul_bf16(a_bits, b_bits):
    """FP32 bits of the exact product of two BF16 values."""
    if is_nan16(a_bits) or is_nan16(b_bits):
        return FP32_NAN
    sign = (a_bits ^ b_bits) >> 15
    a_exponent = (a_bits >> 7) & 0xFF
    b_exponent = (b_bits >> 7) & 0xFF
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0

    # infinities
    if a_exponent == 0xFF or b_exponent == 0xFF:
        if a_zero or b_zero:
            return FP32_NAN
        return (sign << 31) | FP32_POS_INF

    # zeros and subnormals
    if a_zero or b_zero:
        return 0

    product = ((a_bits & 0x7F) | 0x80) * ((b_bits & 0x7F) | 0x80)
    exponent = a_exponent + b_exponent - 2 * (127 + 7)
    return fp32_from_exact(-product if sign else product, exponent)


def add_fp32(a_bits, b_bits):
    """FP32 bits of a + b, round to nearest even, subnormals flushed."""
    if is_nan32(a_bits) or is_nan32(b_bits):
        return FP32_NAN

    # infinities
    if is_inf32(a_bits) and is_inf32(b_bits) and a_bits != b_bits:
        return FP32_NAN
    if is_inf32(a_bits):
        return a_bits
    if is_inf32(b_bits):
        return b_bits

    # Return -0 only when both inputs read as negative zeros, as an IEEE
    # adder would. Every other exact zero sum is +0.
    a_exponent = (a_bits >> 23) & 0xFF
    b_exponent = (b_bits >> 23) & 0xFF
    if a_exponent == 0 and b_exponent == 0 and a_bits >> 31 and b_bits >> 31:
        return FP32_NEG_ZERO

    # align both operands to the smaller exponent
    terms = []
    for bits, exponent in ((a_bits, a_exponent), (b_bits, b_exponent)):
        if exponent == 0:
            continue
        significand = (bits & 0x7FFFFF) | (1 << 23)
        terms.append((-significand if bits >> 31 else significand, exponent))
    if not terms:
        return 0
    base = min(exponent for _, exponent in terms)
    total = sum(value << (exponent - base) for value, exponent in terms)
    return fp32_from_exact(total, base - 150)


@dataclass
class Record:
    z: list
    lse: int
    label: int
    first: int
    last: int
    h: list


def h_position(d):
    """Beat and low bit position of hidden value d."""
    if d == 0:
        return 0, 147
    beat = (d - 1) // 5 + 1
    return beat, 96 + 16 * ((d - 1) % 5)


def pack_record(record):
    """Four beats of one record, reserved bits zero."""
    beats = []
    for k in range(BEATS):
        word = 0
        for r in range(TILE_ROWS):
            word |= record.z[BEATS * r + k] << (32 * r)
        if k == 0:
            word |= record.lse << 96
            word |= (record.label & LABEL_MASK) << 128
            word |= record.first << 145
            word |= record.last << 146
            word |= 1 << MARKER_BIT
        beats.append(word)
    for d in range(COLUMNS):
        beat, low = h_position(d)
        beats[beat] |= record.h[d] << low
    return beats


def unpack_record(beats):
    """Record fields from four beats, reserved bits ignored."""
    z = [0] * LOGITS
    for k in range(BEATS):
        for r in range(TILE_ROWS):
            z[BEATS * r + k] = (beats[k] >> (32 * r)) & 0xFFFFFFFF
    h = []
    for d in range(COLUMNS):
        beat, low = h_position(d)
        h.append((beats[beat] >> low) & 0xFFFF)
    return Record(
        z=z,
        lse=(beats[0] >> 96) & 0xFFFFFFFF,
        label=(beats[0] >> 128) & LABEL_MASK,
        first=(beats[0] >> 145) & 1,
        last=(beats[0] >> 146) & 1,
        h=h,
    )


def logit_index(row, lane):
    """Index in z of the logit of tile row row and lane lane, at any LANES."""
    return BEATS * row + lane


def slice_words(accumulators):
    """Drain words of one slice, 96 bits each, in drain order.

    accumulators holds one list of COLUMNS sums for each vocabulary row
    lanes * r + l, so its length gives the lane count.
    """
    lanes = len(accumulators) // TILE_ROWS
    words = []
    for n in range(TILE_COLUMNS * lanes * STEPS):
        column = TILE_COLUMNS - 1 - n // (lanes * STEPS)
        lane = n % (lanes * STEPS) // STEPS
        step = n % STEPS
        word = 0
        for r in range(TILE_ROWS):
            word |= accumulators[lanes * r + lane][STEPS * column + step] << (32 * r)
        words.append(word)
    return words


class ModelError(Exception):
    pass


class WgaModel:
    """Transaction model of the stream, the register port and the drain.

    Feed accepted beats in order with beat() and register writes with
    write(); each beat that completes a chunk's final record returns that
    chunk's slice (16 * lanes words of 96 bits in drain order), which is
    also kept in slices. The model has no notion of time. A slice is
    produced at the swap, so a core reset during its drain truncates it in
    the design only.

    lanes is the design's LANES, 2 to 4. Lane l of tile row r takes the
    logit z[4r + l] from beat l and is vocabulary row lanes * r + l of the
    slice, and the logits of beats lanes to 3 are ignored.

    The short-chunk count assumes that the stream runs at full rate: one
    beat accepted every cycle with no bubble and no register access in
    between. A chunk's final record is held when its beat 3 would come
    fewer than 68 accepted beats after beat 3 of the previous drained
    chunk's final record. The beat after its beat 2, its beat 3 or a marked
    beat that cuts it, then counts as the 68th. A held record makes its
    chunk short when it completes, and a held record that is cut is not
    counted. A chunk is short only after a short stretch since the previous
    final record (fewer than 17 complete records, when no beat is dropped).
    The first chunk drained after power-up or a core reset is never short.
    With bubbles the design can see fewer short chunks than this count.
    """

    def __init__(self, lanes=LANES):
        if lanes not in LANE_COUNTS:
            raise ModelError(f"LANES of {lanes} is not one of {LANE_COUNTS}")
        self.lanes = lanes
        self.slice_base = None
        self.slices = []
        self.abandoned = 0
        self.chunk_open = False
        self.reset()

    def reset(self):
        """Core reset: abandon the open chunk, clear counts, keep SLICE_BASE."""
        if self.chunk_open:
            self.abandoned += 1
        self.records = 0
        self.chunks = 0
        self.flag_errors = 0
        self.framing_errors = 0
        self.short_chunks = 0
        self.partial = []
        self.chunk_start = True
        self.chunk_open = False
        self.chunk_base = None
        self.record_base = None
        self.accumulators = None
        self.beats_since_swap = None
        self.held = False

    def write(self, address, data):
        if address == ADDRESS_SLICE_BASE:
            self.slice_base = data & LABEL_MASK

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE - LANES + self.lanes
        if address == ADDRESS_SLICE_BASE:
            return self.slice_base or 0
        if address == ADDRESS_STATUS:
            return (
                (self.flag_errors & 0xFF)
                | (self.framing_errors & 0xFF) << 8
                | (self.short_chunks & 0xFF) << 16
            )
        if address == ADDRESS_RECORDS:
            return self.records & 0xFFFFFFFF
        if address == ADDRESS_CHUNKS:
            return self.chunks & 0xFFFFFFFF
        return 0

    def framing_error(self):
        self.framing_errors += 1
        if self.chunk_open:
            self.abandoned += 1
            self.chunk_open = False
        self.chunk_start = True

    def beat(self, value):
        held = self.held
        self.held = False
        if self.beats_since_swap is not None:
            self.beats_since_swap += 1
        if held:
            self.beats_since_swap = DRAIN_WINDOW_BEATS
        marked = (value >> MARKER_BIT) & 1

        # stray beat or cut record
        if not self.partial and not marked:
            self.framing_error()
            return None
        if self.partial and marked:
            self.partial = []
            self.framing_error()

        # sample SLICE_BASE at a chunk's first beat 0
        if marked:
            if self.chunk_start:
                if self.slice_base is None:
                    raise ModelError("chunk starts before SLICE_BASE is written")
                self.record_base = self.slice_base
            self.partial = [value]
            return None

        self.partial.append(value)
        if len(self.partial) < BEATS:
            self.held = self.final_beat_held()
            return None
        record = unpack_record(self.partial)
        self.partial = []
        return self.complete(record, held)

    def final_beat_held(self):
        """True when beat 3 of the partial record must wait for the drain."""
        if len(self.partial) != BEATS - 1 or self.beats_since_swap is None:
            return False
        last = (self.partial[0] >> 146) & 1
        return bool(last) and self.beats_since_swap + 1 < DRAIN_WINDOW_BEATS

    def complete(self, record, held=False):
        self.records += 1
        first = self.chunk_start
        if record.first != int(first):
            self.flag_errors += 1
        if first:
            self.chunk_base = self.record_base
        self.chunk_open = True
        self.chunk_start = False

        # regenerate g per vocabulary row
        rows = self.lanes * TILE_ROWS
        g = []
        for v in range(rows):
            match = record.label == (self.chunk_base + v) & LABEL_MASK
            z = record.z[logit_index(v // self.lanes, v % self.lanes)]
            g.append(softmax_grad(z, record.lse, match))

        # accumulate, the first token adds to +0
        if first:
            self.accumulators = [[0] * COLUMNS for _ in range(rows)]
        for v in range(rows):
            row = self.accumulators[v]
            for d in range(COLUMNS):
                row[d] = add_fp32(row[d], mul_bf16(g[v], record.h[d]))

        if not record.last:
            return None

        # swap and drain
        if held:
            self.short_chunks += 1
        self.beats_since_swap = 0
        self.chunks += 1
        self.chunk_open = False
        self.chunk_start = True
        words = slice_words(self.accumulators)
        self.slices.append(words)
        return words

    def feed(self, events):
        """Yield the slices drained by a list of events.

        An event is ("beat", value), ("write", address, data) or ("reset",).
        """
        for event in events:
            if event[0] == "beat":
                words = self.beat(event[1])
                if words is not None:
                    yield words
            elif event[0] == "write":
                self.write(event[1], event[2])
            elif event[0] == "reset":
                self.reset()
            else:
                raise ModelError(f"unknown event {event[0]}")
