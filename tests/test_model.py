# Reference model tests

import math
import random
import struct
import sys
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path

import numpy
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from wga_model import (  # noqa: E402
    ADDRESS_CHUNKS,
    ADDRESS_ID,
    ADDRESS_RECORDS,
    ADDRESS_SLICE_BASE,
    ADDRESS_STATUS,
    EXP2_TABLE,
    FX_MAX,
    LANE_COUNTS,
    LOG2E,
    ModelError,
    Record,
    WgaModel,
    add_fp32,
    clamped_difference,
    exp_parts,
    fx,
    mul_bf16,
    pack_record,
    softmax_grad,
    unpack_record,
)

SEED = 20240611


def f32_value(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def f32_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def is_normal32(bits):
    exponent = (bits >> 23) & 0xFF
    return 0 < exponent < 0xFF


def random_normal32(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


# adder operands
def adder_operands(count):
    rng = random.Random(SEED)
    pairs = []
    for n in range(count):
        a = random_normal32(rng)
        kind = n % 4
        if kind == 0:
            b = random_normal32(rng)
        elif kind == 1:
            exponent = (a >> 23) & 0xFF
            low = max(1, exponent - 26)
            high = min(254, exponent + 26)
            b = random_normal32(rng, low, high)
        elif kind == 2:
            b = (a ^ 0x80000000) + rng.randint(-40, 40)
        else:
            b = random_normal32(rng, 100, 154)
            a = random_normal32(rng, 100, 154)
        pairs.append((a, b))

    # ties and carries at 1.0
    one = 0x3F800000
    for b in (0x33800000, 0x33C00000, 0x34000000, 0x33800001, 0x337FFFFF):
        pairs.append((one, b))
        pairs.append((one + 1, b))
        pairs.append((0x3FFFFFFF, b))
        pairs.append((one, b | 0x80000000))
    pairs.append((0x4B800000, 0x3F800000))
    pairs.append((0x4B800001, 0x3F800000))
    pairs.append((0x4B7FFFFF, 0x3F000000))
    return [(a, b) for a, b in pairs if is_normal32(a) and is_normal32(b)]


def numpy_add(pairs):
    a = numpy.array([pair[0] for pair in pairs], dtype=numpy.uint32).view(numpy.float32)
    b = numpy.array([pair[1] for pair in pairs], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(over="ignore"):
        total = a + b
    return [int(bits) for bits in total.view(numpy.uint32)]


def adder_mismatches(adder, pairs):
    """Pairs where adder differs from numpy, normal and zero results only."""
    mismatches = []
    for (a, b), expected in zip(pairs, numpy_add(pairs)):
        if not is_normal32(expected) and expected != 0:
            continue
        got = adder(a, b)
        if got != expected:
            mismatches.append((hex(a), hex(b), hex(got), hex(expected)))
    return mismatches


def exact_fp32(bits):
    return Fraction(f32_value(bits))


def encode_fp32(value):
    return f32_bits(float(value))


def truncating_add(a, b):
    total = exact_fp32(a) + exact_fp32(b)
    if total == 0:
        return 0
    exponent = math.floor(math.log2(abs(total)))
    while Fraction(2) ** exponent > abs(total):
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= abs(total):
        exponent += 1
    ulp = Fraction(2) ** (exponent - 23)
    magnitude = math.floor(abs(total) / ulp) * ulp
    return encode_fp32(magnitude if total > 0 else -magnitude)


def half_away_add(a, b):
    total = exact_fp32(a) + exact_fp32(b)
    if total == 0:
        return 0
    exponent = math.frexp(float(abs(total)))[1] - 1
    while Fraction(2) ** exponent > abs(total):
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= abs(total):
        exponent += 1
    ulp = Fraction(2) ** (exponent - 23)
    magnitude = math.floor(abs(total) / ulp + Fraction(1, 2)) * ulp
    return encode_fp32(magnitude if total > 0 else -magnitude)


@pytest.mark.parametrize(
    "adder, faulty",
    [(add_fp32, False), (truncating_add, True), (half_away_add, True)],
    ids=["model", "truncating", "half_away"],
)
def test_adder_checker(adder, faulty):
    pairs = adder_operands(6000)
    mismatches = adder_mismatches(adder, pairs)
    print(f"{adder.__name__}: {len(mismatches)} mismatches in {len(pairs)} pairs")
    if faulty:
        assert mismatches, "checker missed a faulty adder"
    else:
        assert not mismatches, mismatches[:10]


def test_add_random_large():
    pairs = adder_operands(60000)
    mismatches = adder_mismatches(add_fp32, pairs)
    assert not mismatches, mismatches[:10]


def test_add_overflow():
    pairs = [(0x7F7FFFFF, 0x7F7FFFFF), (0xFF7FFFFF, 0xFF7FFFFF),
             (0x7F7FFFFF, 0x73800000), (0x7F7FFFFF, 0x737FFFFF),
             (0x7F000000, 0x7F000000)]
    for (a, b), expected in zip(pairs, numpy_add(pairs)):
        assert add_fp32(a, b) == expected, (hex(a), hex(b))


def test_add_special():
    nan = 0x7FC00000
    assert add_fp32(0x7FC00000, 0x3F800000) == nan
    assert add_fp32(0x3F800000, 0xFF800001) == nan
    assert add_fp32(0x7F800000, 0xFF800000) == nan
    assert add_fp32(0x7F800000, 0x7F800000) == 0x7F800000
    assert add_fp32(0xFF800000, 0x3F800000) == 0xFF800000
    assert add_fp32(0x3F800000, 0x7F800000) == 0x7F800000

    # subnormal inputs count as zero
    assert add_fp32(0x00000001, 0x3F800000) == 0x3F800000
    assert add_fp32(0x807FFFFF, 0x00800000) == 0x00800000
    assert add_fp32(0x00400000, 0x00400000) == 0

    # zero results
    assert add_fp32(0x3F800000, 0xBF800000) == 0
    assert add_fp32(0, 0) == 0
    assert add_fp32(0x80000000, 0) == 0
    assert add_fp32(0x80000000, 0x80000000) == 0x80000000
    assert add_fp32(0x80000000, 0xBF800000) == 0xBF800000

    # results below the normal range flush to +0
    assert add_fp32(0x00800001, 0x80800000) == 0
    assert add_fp32(0x80800001, 0x00800000) == 0
    assert add_fp32(0x01000000, 0x80800000) == 0x00800000


def bf16_widened(bits):
    return numpy.array(bits, dtype=numpy.uint32) << 16


def multiplier_operands():
    rng = random.Random(SEED + 1)
    pairs = []

    # every significand pair at a few exponents
    for a_exponent, b_exponent in ((127, 127), (1, 250), (200, 60)):
        for a_fraction in range(128):
            for b_fraction in range(128):
                a = (a_fraction & 1) << 15 | a_exponent << 7 | a_fraction
                b = (b_fraction >> 6) << 15 | b_exponent << 7 | b_fraction
                pairs.append((a, b))
    for _ in range(40000):
        a = rng.getrandbits(1) << 15 | rng.randint(1, 254) << 7 | rng.getrandbits(7)
        b = rng.getrandbits(1) << 15 | rng.randint(1, 254) << 7 | rng.getrandbits(7)
        pairs.append((a, b))
    return pairs


def test_mul_against_numpy():
    pairs = multiplier_operands()
    a = bf16_widened([pair[0] for pair in pairs]).view(numpy.float32)
    b = bf16_widened([pair[1] for pair in pairs]).view(numpy.float32)
    with numpy.errstate(over="ignore", under="ignore"):
        product = (a * b).view(numpy.uint32)
    checked = 0
    flushed = 0
    mismatches = []
    for (a_bits, b_bits), expected in zip(pairs, product):
        expected = int(expected)
        got = mul_bf16(a_bits, b_bits)
        if is_normal32(expected) or expected & 0x7FFFFFFF == 0x7F800000:
            checked += 1
            if got != expected:
                mismatches.append((hex(a_bits), hex(b_bits), hex(got), hex(expected)))
        else:
            flushed += 1
            if got != 0:
                mismatches.append((hex(a_bits), hex(b_bits), hex(got), "+0"))
    print(f"mul: {checked} compared, {flushed} flushed")
    assert checked > 50000
    assert not mismatches, mismatches[:10]


def test_mul_special():
    nan = 0x7FC00000
    assert mul_bf16(0x7FC0, 0x3F80) == nan
    assert mul_bf16(0x3F80, 0xFF81) == nan
    assert mul_bf16(0x7F80, 0x0000) == nan
    assert mul_bf16(0x8000, 0xFF80) == nan
    assert mul_bf16(0x7F80, 0x0001) == nan
    assert mul_bf16(0x7F80, 0xBF80) == 0xFF800000
    assert mul_bf16(0xFF80, 0xFF80) == 0x7F800000
    assert mul_bf16(0x0000, 0xBF80) == 0
    assert mul_bf16(0x8000, 0x3F80) == 0
    assert mul_bf16(0x807F, 0xC000) == 0
    assert mul_bf16(0x7F00, 0x4000) == 0x7F800000
    assert mul_bf16(0x7F00, 0xC000) == 0xFF800000
    assert mul_bf16(0x0080, 0x3F00) == 0
    assert mul_bf16(0x0080, 0xBF00) == 0
    assert mul_bf16(0x0080, 0x3F80) == 0x00800000
    assert mul_bf16(0x3FC0, 0x3FC0) == 0x40100000


def test_fx():
    assert fx(0x3F800000) == 1 << 24
    assert fx(0xBF800000) == -(1 << 24)
    assert fx(0x33000000) == 0
    assert fx(0x33C00000) == 1
    assert fx(0xB3C00000) == -1
    assert fx(0x00000001) == 0
    assert fx(0x80000000) == 0
    assert fx(0x44800000) == FX_MAX
    assert fx(0x447FFFFF) == 0xFFFFFF << 10
    assert fx(0xFF800000) == -FX_MAX
    assert fx(0x7F7FFFFF) == FX_MAX


def test_table():
    getcontext().prec = 60
    assert len(EXP2_TABLE) == 33
    assert EXP2_TABLE[0] == 1 << 24
    assert EXP2_TABLE[16] == 11863283
    assert EXP2_TABLE[32] == 1 << 23
    for j, entry in enumerate(EXP2_TABLE):
        exact = Decimal(2) ** 24 * (Decimal(2) ** (Decimal(-j) / 32))
        assert entry == round(2.0 ** 24 * 2.0 ** (-j / 32)), j
        assert abs(exact - entry) < Decimal("0.5"), j
        assert abs(abs(exact - entry) - Decimal("0.5")) > Decimal("1e-6"), j
    assert LOG2E == round(math.log2(math.e) * 2 ** 24)


def independent_grad(z_bits, lse_bits, match, rounding="even"):
    """g from fractions, with a rounding written apart from the model."""
    if any(((bits >> 23) & 0xFF) == 0xFF and bits & 0x7FFFFF for bits in (z_bits, lse_bits)):
        return 0x7FC0
    limit = Fraction((1 << 34) - 1, 1 << 24)

    def fixed(bits):
        exponent = (bits >> 23) & 0xFF
        if exponent == 0:
            return Fraction(0)
        sign = -1 if bits >> 31 else 1
        if exponent == 0xFF:
            return sign * limit
        magnitude = Fraction(math.floor(abs(Fraction(f32_value(bits))) * 2 ** 24), 2 ** 24)
        return sign * min(magnitude, limit)

    d = fixed(lse_bits) - fixed(z_bits)
    d = min(max(d, Fraction(0)), Fraction(2 ** 31 - 1, 2 ** 24))
    t = Fraction(math.floor(d * Fraction(LOG2E, 2 ** 24) * 2 ** 24), 2 ** 24)
    integer = math.floor(t)
    position = (t - integer) * 32
    segment = math.floor(position)
    weight = position - segment
    upper = EXP2_TABLE[segment]
    lower = EXP2_TABLE[segment + 1]
    m = upper - math.floor((upper - lower) * weight)
    value = Fraction(m, 2 ** (24 + integer)) - (1 if match else 0)
    if value == 0:
        return 0

    # round to 8 significand bits
    magnitude = abs(value)
    exponent = 0
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    ulp = Fraction(2) ** (exponent - 7)
    units = magnitude / ulp
    below = math.floor(units)
    if rounding == "even":
        excess = units - below
        if excess > Fraction(1, 2) or (excess == Fraction(1, 2) and below % 2 == 1):
            below += 1
    rounded = below * ulp
    if rounded < Fraction(2) ** -126:
        return 0
    bits = f32_bits(float(rounded))
    assert bits & 0xFFFF == 0
    return (bits >> 16) | (0x8000 if value < 0 else 0)


def grad_samples(count):
    rng = random.Random(SEED + 2)
    samples = []
    specials = [0, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                0x7FC00000, 0xFFC00001, 0x3F800000, 0x44800000, 0x7F7FFFFF]
    for n in range(count):
        match = rng.random() < 0.3
        kind = n % 5
        if kind == 0:
            z = 3.0 * rng.gauss(0.0, 1.0)
            lse = z + rng.uniform(-1.0, 12.0)
        elif kind == 1:
            z = rng.uniform(-50.0, 50.0)
            lse = z + rng.uniform(80.0, 130.0)
        elif kind == 2:
            z = rng.uniform(-2.0, 2.0)
            lse = z + rng.uniform(0.0, 2.0 ** -rng.randint(0, 24))
        elif kind == 3:
            samples.append((rng.choice(specials), rng.choice(specials + [f32_bits(5.0)]), match))
            continue
        else:
            samples.append((rng.getrandbits(32), rng.getrandbits(32), match))
            continue
        samples.append((f32_bits(z), f32_bits(lse), match))
    return samples


def grad_mismatches(function, samples):
    mismatches = []
    for z, lse, match in samples:
        expected = independent_grad(z, lse, match)
        got = function(z, lse, match)
        if got != expected:
            mismatches.append((hex(z), hex(lse), match, hex(got), hex(expected)))
    return mismatches


def truncating_grad(z, lse, match):
    return independent_grad(z, lse, match, rounding="truncate")


@pytest.mark.parametrize(
    "function, faulty",
    [(softmax_grad, False), (truncating_grad, True)],
    ids=["model", "truncating"],
)
def test_grad_checker(function, faulty):
    samples = grad_samples(20000)
    mismatches = grad_mismatches(function, samples)
    print(f"{function.__name__}: {len(mismatches)} mismatches in {len(samples)} samples")
    if faulty:
        assert mismatches, "checker missed a faulty rounding"
    else:
        assert not mismatches, mismatches[:10]


def test_grad_near_exp():
    rng = random.Random(SEED + 3)
    for _ in range(5000):
        lse = rng.uniform(-10.0, 10.0)
        z = lse - rng.uniform(0.0, 80.0)
        d = Fraction(fx(f32_bits(lse)) - fx(f32_bits(z)), 2 ** 24)
        g = softmax_grad(f32_bits(z), f32_bits(lse), False)
        exact = math.exp(-float(d))
        got = f32_value(g << 16)
        # allow half a BF16 unit plus the interpolation error
        assert abs(got - exact) <= exact * (2.0 ** -8 + 2.0 ** -12), (z, lse, hex(g))


def test_grad_directed():
    one = 0x3F800000
    assert softmax_grad(one, one, False) == 0x3F80
    assert softmax_grad(one, one, True) == 0x0000
    assert softmax_grad(0, 0, False) == 0x3F80
    assert softmax_grad(0x40000000, one, False) == 0x3F80
    assert softmax_grad(0x40000000, one, True) == 0x0000

    # exp(-1) and exp(-1) - 1
    assert softmax_grad(0, one, False) == 0x3EBC
    assert softmax_grad(0, one, True) == 0xBF22

    # NaN in
    assert softmax_grad(0x7FC00000, one, False) == 0x7FC0
    assert softmax_grad(one, 0xFF800001, True) == 0x7FC0
    assert softmax_grad(0x7F800000, 0x7FFFFFFF, False) == 0x7FC0

    # lse - z beyond the table
    for gap in (88.8, 100.0, 127.9, 128.0, 1000.0, 1e30):
        z = f32_bits(-gap)
        assert softmax_grad(z, 0, False) == 0x0000, gap
        assert softmax_grad(z, 0, True) == 0xBF80, gap

    # infinities saturate in fixed point
    assert softmax_grad(0x7F800000, 0x7F800000, False) == 0x3F80
    assert softmax_grad(0xFF800000, 0x7F800000, True) == 0xBF80
    assert softmax_grad(0x7F800000, 0x3F800000, False) == 0x3F80


def single_record_model(record, base=0):
    model = WgaModel()
    model.write(ADDRESS_SLICE_BASE, base)
    slices = list(model.feed([("beat", beat) for beat in pack_record(record)]))
    return model, slices


def test_record_packing():
    rng = random.Random(SEED + 4)
    record = Record(
        z=[rng.getrandbits(32) for _ in range(12)],
        lse=rng.getrandbits(32),
        label=rng.getrandbits(17),
        first=1,
        last=0,
        h=[rng.getrandbits(16) for _ in range(16)],
    )
    beats = pack_record(record)
    assert beats[0] >> 191 == 1
    assert all(beat >> 191 == 0 for beat in beats[1:])
    assert (beats[2] >> 32) & 0xFFFFFFFF == record.z[6]
    assert (beats[1] >> 96) & 0xFFFF == record.h[1]
    assert (beats[3] >> 160) & 0xFFFF == record.h[15]
    assert (beats[0] >> 147) & 0xFFFF == record.h[0]
    assert unpack_record(beats) == record


def test_drain_order():
    h = [0x3F80 + (d << 7) for d in range(16)]
    record = Record(z=[0] * 12, lse=0, label=0x1FFFF, first=1, last=1, h=h)
    model, slices = single_record_model(record, base=0)
    assert len(slices) == 1
    words = slices[0]
    assert len(words) == 64
    for n, word in enumerate(words):
        column = 3 - n // 16
        step = n % 4
        for r in range(3):
            assert (word >> (32 * r)) & 0xFFFFFFFF == h[4 * column + step] << 16


def test_label_rows():
    h = [0x3F80] * 16
    for v in range(12):
        base = 0x1FFFA
        record = Record(z=[0] * 12, lse=0, label=(base + v) & 0x1FFFF, first=1, last=1, h=h)
        _, slices = single_record_model(record, base=base)
        words = slices[0]
        r, lane = divmod(v, 4)
        for n, word in enumerate(words):
            value = (word >> (32 * r)) & 0xFFFFFFFF
            expected = 0 if (n % 16) // 4 == lane else 0x3F800000
            assert value == expected, (v, n)


def realistic(rng, first, last):
    return gen_cases.realistic_record(rng, 0, first, last)


def test_framing_and_flags():
    rng = random.Random(SEED + 5)
    model = WgaModel()
    model.write(ADDRESS_SLICE_BASE, 0)

    # stray beats and a chunk with first = 0
    model.beat(5)
    model.beat(6)
    for t in range(3):
        for beat in pack_record(realistic(rng, 0, int(t == 2))):
            model.beat(beat)
    assert (model.framing_errors, model.flag_errors, model.chunks) == (2, 1, 1)

    # cut the next chunk's final record
    for beat in pack_record(realistic(rng, 1, 0)):
        model.beat(beat)
    for beat in pack_record(realistic(rng, 0, 1))[:2]:
        model.beat(beat)
    for beat in pack_record(realistic(rng, 1, 1)):
        model.beat(beat)
    assert (model.framing_errors, model.flag_errors, model.chunks) == (3, 1, 2)
    assert model.records == 5
    assert model.abandoned == 1
    # the one-record chunk counts as short
    assert model.read(ADDRESS_STATUS) == 0x010301
    assert model.read(ADDRESS_RECORDS) == 5
    assert model.read(ADDRESS_CHUNKS) == 2
    assert model.read(ADDRESS_ID) == 0x57470104


def test_slice_base_sampling():
    rng = random.Random(SEED + 6)
    records = [realistic(rng, int(t == 0), int(t == 3)) for t in range(4)]
    for record in records:
        record.label = 0x00105
    model = WgaModel()
    model.write(ADDRESS_SLICE_BASE, 0xFFFE0100)
    assert model.read(ADDRESS_SLICE_BASE) == 0x00100
    for t, record in enumerate(records):
        for beat in pack_record(record):
            model.beat(beat)
            if t == 0:
                model.write(ADDRESS_SLICE_BASE, 0x00200)
    reference = WgaModel()
    reference.write(ADDRESS_SLICE_BASE, 0x00100)
    for record in records:
        for beat in pack_record(record):
            reference.beat(beat)
    assert model.slices == reference.slices


def test_reset_and_short_chunks():
    rng = random.Random(SEED + 7)
    model = WgaModel()
    model.write(ADDRESS_SLICE_BASE, 0x40)

    def chunk(size):
        for t in range(size):
            for beat in pack_record(realistic(rng, int(t == 0), int(t == size - 1))):
                model.beat(beat)

    chunk(3)
    chunk(16)
    chunk(17)
    chunk(20)
    chunk(1)
    assert model.short_chunks == 2
    assert model.chunks == 5

    # reset in the middle of a chunk
    for beat in pack_record(realistic(rng, 1, 0)):
        model.beat(beat)
    model.reset()
    assert (model.records, model.chunks, model.short_chunks) == (0, 0, 0)
    assert model.read(ADDRESS_SLICE_BASE) == 0x40
    chunk(2)
    assert (model.records, model.chunks, model.short_chunks, model.flag_errors) == (2, 1, 0, 0)
    assert model.abandoned == 1


def test_held_record_cut():
    rng = random.Random(SEED + 8)

    def feed(model, record, keep=4):
        for beat in pack_record(record)[:keep]:
            model.beat(beat)

    # a one-record chunk, a final record held after beat 2 and cut, and a
    # one-record chunk whose beat 3 comes 71 beats after the first chunk's
    model = WgaModel()
    model.write(ADDRESS_SLICE_BASE, 0x40)
    feed(model, realistic(rng, 1, 1))
    feed(model, realistic(rng, 1, 1), keep=3)
    assert model.held
    feed(model, realistic(rng, 1, 1))
    assert (model.chunks, model.framing_errors, model.short_chunks) == (2, 1, 0)
    assert model.read(ADDRESS_STATUS) == 0x000100

    # the held record that completes counts once
    model = WgaModel()
    model.write(ADDRESS_SLICE_BASE, 0x40)
    feed(model, realistic(rng, 1, 1))
    feed(model, realistic(rng, 1, 1))
    feed(model, realistic(rng, 1, 1))
    assert (model.chunks, model.framing_errors, model.short_chunks) == (3, 0, 2)


def test_short_chunks_case():
    events = gen_cases.read_beats(ROOT / "tests" / "cases" / "short_chunks.beats")
    beats = [event[1] for event in events if event[0] == "beat"]
    marked = [n for n, beat in enumerate(beats) if beat >> 191]

    # record 1 is final and cut after beat 2, at full rate after record 0
    assert marked[:3] == [0, 4, 7]
    assert (beats[4] >> 146) & 1

    # records 20 and 45, where the reset runs place resets, are held
    model = WgaModel()
    held = set()
    record = -1
    for event in events:
        if event[0] == "write":
            model.write(event[1], event[2])
            continue
        record += event[1] >> 191
        model.beat(event[1])
        if model.held:
            held.add(record)
    assert held >= {1, 20, 45}
    assert 24 not in held
    assert (model.framing_errors, model.short_chunks) == (1, 3)


def lane_mapping_slices(lanes, offsets):
    """Slices of one-record chunks with z[i] = -(i + 1)/4, lse 0, h = 1 and
    the label at each offset from SLICE_BASE."""
    base = 0x1FFFD
    z = [gen_cases.f32(-(i + 1) / 4) for i in range(12)]
    model = WgaModel(lanes)
    model.write(ADDRESS_SLICE_BASE, base)
    for offset in offsets:
        label = (base + offset) & 0x1FFFF
        record = Record(z=z, lse=0, label=label, first=1, last=1, h=[0x3F80] * 16)
        for beat in pack_record(record):
            model.beat(beat)
    return z, model.slices


def test_lane_words():
    _, slices = lane_mapping_slices(2, [0x10000])
    words = slices[0]
    assert len(words) == 32
    assert [(words[4] >> (32 * r)) & 0xFFFFFFFF for r in range(3)] == [0x3F1B0000, 0x3E640000, 0x3DA80000]

    # word n holds the g of lane (n mod 4 lanes) div 4, from beat l
    for lanes in LANE_COUNTS:
        z, slices = lane_mapping_slices(lanes, [0x10000])
        words = slices[0]
        assert len(words) == 16 * lanes
        for n, word in enumerate(words):
            lane = n % (4 * lanes) // 4
            for r in range(3):
                expected = softmax_grad(z[4 * r + lane], 0, False) << 16
                assert (word >> (32 * r)) & 0xFFFFFFFF == expected, (lanes, n, r)


def test_lane_label_compares():
    offsets = list(range(12))
    for lanes in LANE_COUNTS:
        _, slices = lane_mapping_slices(lanes, [0x10000] + offsets)
        far = slices[0]
        for offset, words in zip(offsets, slices[1:]):
            fired = {(r, n % (4 * lanes) // 4) for n in range(16 * lanes) for r in range(3)
                     if (words[n] ^ far[n]) >> (32 * r) & 0xFFFFFFFF}
            expected = {divmod(offset, lanes)} if offset < 3 * lanes else set()
            assert fired == expected, (lanes, offset, sorted(fired))

    # the rows at two lanes: B + 0 to B + 5, none above
    _, slices = lane_mapping_slices(2, [0x10000] + offsets)
    fired = [offset for offset, words in zip(offsets, slices[1:]) if words != slices[0]]
    assert fired == [0, 1, 2, 3, 4, 5]


def test_lane_ignored_beats():
    rng = random.Random(SEED + 9)
    for lanes in (2, 3):
        records = [realistic(rng, int(t == 0), int(t == 2)) for t in range(3)]
        changed = []
        for record in records:
            z = list(record.z)
            for r in range(3):
                for k in range(lanes, 4):
                    z[4 * r + k] = rng.getrandbits(32)
            changed.append(Record(z=z, lse=record.lse, label=record.label, first=record.first,
                                  last=record.last, h=record.h))
        results = []
        for chunk in (records, changed):
            model = WgaModel(lanes)
            model.write(ADDRESS_SLICE_BASE, 0)
            for record in chunk:
                for beat in pack_record(record):
                    model.beat(beat)
            results.append(model.slices)
        assert results[0] == results[1]


def test_lane_counts():
    for lanes in LANE_COUNTS:
        assert WgaModel(lanes).read(ADDRESS_ID) & 0xFF == lanes
    for lanes in (0, 1, 5, 8):
        with pytest.raises(ModelError):
            WgaModel(lanes)


CASE_DIRECTORY = ROOT / "tests" / "cases"
CASE_NAMES = sorted(str(path.relative_to(CASE_DIRECTORY).with_suffix(""))
                    for path in CASE_DIRECTORY.rglob("*.beats"))


def test_cases_present():
    assert CASE_NAMES, "no case files in tests/cases"
    for lanes in LANE_COUNTS:
        folder = gen_cases.lane_directory(CASE_DIRECTORY, lanes)
        assert (folder / "labels.beats").is_file(), folder


def case_lanes(name):
    """LANES of a case, from its lane set's folder."""
    folder = Path(name).parent.name
    return int(folder.removeprefix("lanes")) if folder else 4


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    directory = CASE_DIRECTORY
    for suffix in (".beats", ".drain", ".meta"):
        first_line = (directory / f"{name}{suffix}").read_text().splitlines()[0]
        assert first_line.startswith("# generated by model/gen_cases.py")
    model = WgaModel(case_lanes(name))
    words = [word for words in model.feed(gen_cases.read_beats(directory / f"{name}.beats"))
             for word in words]
    assert words == gen_cases.read_words(directory / f"{name}.drain")
    meta = {}
    for line in (directory / f"{name}.meta").read_text().splitlines()[1:]:
        key, value = line.split("=")
        meta[key] = int(value)
    assert meta == {
        "records": model.records,
        "chunks": model.chunks,
        "slices": len(model.slices),
        "flag_errors": model.flag_errors,
        "framing_errors": model.framing_errors,
        "short_chunks_full_rate": model.short_chunks,
    }


# adder path case: what each part of it must reach

def replay_adds(name):
    """Every add of a case as (paused, row, column, g, h, accumulator, product).

    paused is true when a register write came between the record and the
    previous one of its chunk, so its tokens read the stored accumulators.
    """
    events = gen_cases.read_beats(ROOT / "tests" / "cases" / f"{name}.beats")
    base = None
    chunk_base = None
    accumulators = None
    partial = []
    paused = False
    starting = True
    adds = []
    for event in events:
        if event[0] == "write":
            if event[1] == ADDRESS_SLICE_BASE:
                base = event[2] & 0x1FFFF
            paused = not starting
            continue
        partial.append(event[1])
        if len(partial) < 4:
            continue
        record = unpack_record(partial)
        partial = []
        if starting:
            chunk_base = base
            accumulators = [[0] * 16 for _ in range(12)]
        for v in range(12):
            g = softmax_grad(record.z[v], record.lse, record.label == (chunk_base + v) & 0x1FFFF)
            for d in range(16):
                product = mul_bf16(g, record.h[d])
                adds.append((paused, v, d, g, record.h[d], accumulators[v][d], product))
                accumulators[v][d] = add_fp32(accumulators[v][d], product)
        starting = bool(record.last)
        paused = False
    return adds


def leading_position(a_bits, b_bits):
    """Bit of the leading one in the adder's 28-bit sum, with the larger
    operand's hidden bit at 26, or None for a zero or special operand."""
    terms = []
    for bits in (a_bits, b_bits):
        exponent = (bits >> 23) & 0xFF
        if exponent in (0, 0xFF):
            return None
        significand = (bits & 0x7FFFFF) | (1 << 23)
        terms.append((-significand if bits >> 31 else significand, exponent))
    low = min(exponent for _, exponent in terms)
    high = max(exponent for _, exponent in terms)
    total = sum(value << (exponent - low) for value, exponent in terms)
    if total == 0:
        return None
    return 26 - (high + 23 - (low + abs(total).bit_length() - 1))


def is_inf16(bits):
    return (bits >> 7) & 0xFF == 0xFF and bits & 0x7F == 0


def test_paths_cancellation_depths():
    adds = replay_adds("arith_paths")
    for paused in (False, True):
        for v in range(12):
            for column in range(4):
                reached = {leading_position(accumulator, product)
                           for stalled, row, d, _, _, accumulator, product in adds
                           if stalled == paused and row == v and d // 4 == column}
                missing = set(range(2, 27)) - reached
                assert not missing, (paused, v, column, sorted(missing))


def test_paths_zero_g():
    adds = [item for item in replay_adds("arith_paths") if item[3] == 0]
    for v in range(12):
        for d in range(16):
            large = [h for _, row, column, _, h, _, _ in adds
                     if row == v and column == d and 0x80 <= (h >> 7) & 0xFF < 0xFF]
            assert large, (v, d)
        for column in range(4):
            infinite = [h for _, row, d, _, h, _, _ in adds
                        if row == v and d // 4 == column and is_inf16(h)]
            assert infinite, (v, column)


def test_paths_stored_infinity():
    adds = [item for item in replay_adds("arith_paths") if item[0]]
    for v in range(12):
        for column in range(4):
            kinds = set()
            for _, row, d, _, _, accumulator, product in adds:
                if row != v or d // 4 != column or (accumulator & 0x7FFFFFFF) != 0x7F800000:
                    continue
                if (product ^ accumulator) >> 31 and (product >> 23) & 0xFF not in (0, 0xFF):
                    kinds.add("finite against")
                if product == accumulator ^ 0x80000000:
                    kinds.add("infinity against")
            assert kinds == {"finite against", "infinity against"}, (v, column)


def test_paths_match_depths():
    events = gen_cases.read_beats(ROOT / "tests" / "cases" / "arith_paths.beats")
    base = None
    beats = []
    reached = [set() for _ in range(3)]
    for event in events:
        if event[0] == "write":
            base = event[2] & 0x1FFFF
            continue
        beats.append(event[1])
        if len(beats) < 4:
            continue
        record = unpack_record(beats)
        beats = []
        row = (record.label - base) & 0x1FFFF
        if row >= 12:
            continue
        integer, m = exp_parts(clamped_difference(record.z[row], record.lse))
        if integer == 0:
            reached[row // 4].add(("below", ((1 << 24) - m).bit_length()))
        else:
            reached[row // 4].add(("above", integer))
    wanted = {("below", k) for k in range(1, 24)} | {("above", i) for i in range(1, 9)}
    for r in range(3):
        assert wanted <= reached[r], (r, sorted(wanted - reached[r]))
