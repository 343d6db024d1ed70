#!/usr/bin/env python3
# Reference model self-test

import argparse
import glob
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ralu_numeric as num  # noqa: E402
import ralu_model as rm  # noqa: E402

passed = 0
failed = 0


def check(name, got, want):
    global passed, failed
    if got == want:
        passed += 1
    else:
        failed += 1
        print("FAIL %s: got %s, want %s" % (name, _hex(got), _hex(want)))


def _hex(value):
    if isinstance(value, int):
        return "0x%x" % value
    return repr(value)


def section(title):
    print("-- %s" % title)


# exact value of a code, for the brute-force references
def code_value(fmt, code):
    bits = num.decode(fmt, code)
    if num.fp32_is_nan(bits) or num.fp32_is_inf(bits):
        return None
    sign, significand, power = num._split(bits, 8, 23)
    value = Fraction(significand) * Fraction(2) ** power
    return -value if sign else value


_value_cache = {}


def nearest_code(fmt, value, sign, candidates=None):
    """Nearest finite code of the same sign, ties to the even code."""
    width = num.ELEMENT_BITS[fmt]
    if candidates is None:
        candidates = range(1 << width)
    best = None
    for code in candidates:
        if (fmt, code) not in _value_cache:
            _value_cache[(fmt, code)] = code_value(fmt, code)
        candidate = _value_cache[(fmt, code)]
        if candidate is None or (code >> (width - 1)) != sign:
            continue
        distance = abs(candidate - value)
        key = (distance, code & 1)
        if best is None or key < best[0]:
            best = (key, code)
    return best[1]


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# reference FP32 sum through the host's double precision: exact for two FP32 operands
def host_fp32_add(a, b):
    if num.fp32_is_nan(a) or num.fp32_is_nan(b):
        return num.FP32_QNAN
    total = bits_float(a) + bits_float(b)
    if total != total:
        return num.FP32_QNAN
    try:
        return float_bits(total)
    except OverflowError:
        return num.FP32_MINUS_INF if total < 0 else num.FP32_PLUS_INF


def test_decode():
    section("decode")
    check("fp32 nan payload", num.decode(num.FMT_FP32, 0x7F800001), 0x7F800001)
    check("int32", num.decode(num.FMT_INT32, 0x80000000), 0x80000000)
    check("bf16 1.0", num.decode(num.FMT_BF16, 0x3F80), 0x3F800000)
    check("bf16 nan payload", num.decode(num.FMT_BF16, 0xFF81), 0xFF810000)
    check("e4m3 1.0", num.decode(num.FMT_E4M3, 0x38), 0x3F800000)
    check("e4m3 448", num.decode(num.FMT_E4M3, 0x7E), 0x43E00000)
    check("e4m3 -448", num.decode(num.FMT_E4M3, 0xFE), 0xC3E00000)
    check("e4m3 min subnormal 2^-9", num.decode(num.FMT_E4M3, 0x01), 0x3B000000)
    check("e4m3 max subnormal 7*2^-9", num.decode(num.FMT_E4M3, 0x07), 0x3C600000)
    check("e4m3 min normal 2^-6", num.decode(num.FMT_E4M3, 0x08), 0x3C800000)
    check("e4m3 -0", num.decode(num.FMT_E4M3, 0x80), 0x80000000)
    check("e4m3 nan", num.decode(num.FMT_E4M3, 0x7F), num.FP32_QNAN)
    check("e4m3 -nan", num.decode(num.FMT_E4M3, 0xFF), num.FP32_QNAN)
    check("e4m3 0x78 is 256", num.decode(num.FMT_E4M3, 0x78), 0x43800000)
    check("e5m2 1.0", num.decode(num.FMT_E5M2, 0x3C), 0x3F800000)
    check("e5m2 57344", num.decode(num.FMT_E5M2, 0x7B), 0x47600000)
    check("e5m2 +inf", num.decode(num.FMT_E5M2, 0x7C), num.FP32_PLUS_INF)
    check("e5m2 -inf", num.decode(num.FMT_E5M2, 0xFC), num.FP32_MINUS_INF)
    check("e5m2 nan", num.decode(num.FMT_E5M2, 0x7D), num.FP32_QNAN)
    check("e5m2 -nan", num.decode(num.FMT_E5M2, 0xFF), num.FP32_QNAN)
    check("e5m2 min subnormal 2^-16", num.decode(num.FMT_E5M2, 0x01), 0x37800000)
    check("e5m2 max subnormal 3*2^-16", num.decode(num.FMT_E5M2, 0x03), 0x38400000)

    # every FP8 code against its exact value
    for fmt, name in ((num.FMT_E4M3, "e4m3"), (num.FMT_E5M2, "e5m2")):
        exponent_bits = 4 if fmt == num.FMT_E4M3 else 5
        mantissa_bits = 7 - exponent_bits
        bias = (1 << (exponent_bits - 1)) - 1
        for code in range(256):
            exponent = (code >> mantissa_bits) & ((1 << exponent_bits) - 1)
            mantissa = code & ((1 << mantissa_bits) - 1)
            if fmt == num.FMT_E4M3 and code & 0x7F == 0x7F:
                continue
            if fmt == num.FMT_E5M2 and exponent == 31:
                continue
            if exponent == 0:
                value = Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (1 - bias)
            else:
                value = (1 + Fraction(mantissa, 1 << mantissa_bits)) * Fraction(2) ** (exponent - bias)
            if code >> 7:
                value = -value
            got = num.decode(fmt, code)
            host = bits_float(got)
            if Fraction(host) != value or (code >> 7) != (got >> 31):
                check("%s decode 0x%02x" % (name, code), got, "exact %s" % value)
            else:
                check("%s decode 0x%02x" % (name, code), 0, 0)


def test_fp32_add():
    section("fp32 sum")
    check("1 + 1", num.fp32_add(0x3F800000, 0x3F800000), 0x40000000)
    check("tie to even down 1 + 2^-24", num.fp32_add(0x3F800000, 0x33800000), 0x3F800000)
    check("tie to even up (1+2^-23) + 2^-24", num.fp32_add(0x3F800001, 0x33800000), 0x3F800002)
    check("above tie 1 + 2^-24(1+2^-23)", num.fp32_add(0x3F800000, 0x33800001), 0x3F800001)
    check("+0 + -0", num.fp32_add(0x00000000, 0x80000000), 0x00000000)
    check("-0 + +0", num.fp32_add(0x80000000, 0x00000000), 0x00000000)
    check("-0 + -0", num.fp32_add(0x80000000, 0x80000000), 0x80000000)
    check("x + -x", num.fp32_add(0x3FC00000, 0xBFC00000), 0x00000000)
    check("-x + x", num.fp32_add(0xBFC00000, 0x3FC00000), 0x00000000)
    check("-0 + x", num.fp32_add(0x80000000, 0xBF800000), 0xBF800000)
    check("sub + sub", num.fp32_add(0x00000001, 0x00000001), 0x00000002)
    check("min normal - min sub", num.fp32_add(0x00800000, 0x80000001), 0x007FFFFF)
    check("max sub + min sub", num.fp32_add(0x007FFFFF, 0x00000001), 0x00800000)
    check("sub - sub", num.fp32_add(0x80000001, 0x00000001), 0x00000000)
    check("cancel 1 - (1-2^-24)", num.fp32_add(0x3F800000, 0xBF7FFFFF), 0x33800000)
    check("max + max", num.fp32_add(0x7F7FFFFF, 0x7F7FFFFF), num.FP32_PLUS_INF)
    check("-max + -max", num.fp32_add(0xFF7FFFFF, 0xFF7FFFFF), num.FP32_MINUS_INF)
    check("max + half ulp ties to inf", num.fp32_add(0x7F7FFFFF, 0x73000000), num.FP32_PLUS_INF)
    check("max + below half ulp", num.fp32_add(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
    check("inf + 1", num.fp32_add(num.FP32_PLUS_INF, 0x3F800000), num.FP32_PLUS_INF)
    check("-inf + -inf", num.fp32_add(num.FP32_MINUS_INF, num.FP32_MINUS_INF), num.FP32_MINUS_INF)
    check("inf + -inf", num.fp32_add(num.FP32_PLUS_INF, num.FP32_MINUS_INF), num.FP32_QNAN)
    check("snan + 1", num.fp32_add(0x7F800001, 0x3F800000), num.FP32_QNAN)
    check("1 + -nan payload", num.fp32_add(0x3F800000, 0xFFC00001), num.FP32_QNAN)
    check("nan + inf", num.fp32_add(0x7FC00000, num.FP32_PLUS_INF), num.FP32_QNAN)

    # random operands against the host's double precision
    rng = random.Random(11)
    for index in range(20000):
        a = _random_fp32(rng)
        b = _random_fp32(rng)
        if rng.random() < 0.2:
            b = (a ^ rng.choice((0x80000000, 0x80000001, 0x00000001, 0x0000FFFF))) & num.MASK32
        check("random sum %d (0x%08x + 0x%08x)" % (index, a, b), num.fp32_add(a, b), host_fp32_add(a, b))


def _random_fp32(rng):
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.15:
        exponent = 0
    elif pick < 0.25:
        exponent = rng.choice((1, 2, 253, 254, 255))
    else:
        exponent = rng.randint(100, 160)
    return sign | (exponent << 23) | rng.getrandbits(23)


def test_fp32_max_min():
    section("fp32 max and min")
    check("max(-0, +0)", num.fp32_max(0x80000000, 0x00000000), 0x00000000)
    check("max(+0, -0)", num.fp32_max(0x00000000, 0x80000000), 0x00000000)
    check("min(-0, +0)", num.fp32_min(0x80000000, 0x00000000), 0x80000000)
    check("min(+0, -0)", num.fp32_min(0x00000000, 0x80000000), 0x80000000)
    check("max(nan, 1)", num.fp32_max(0x7F800001, 0x3F800000), num.FP32_QNAN)
    check("min(1, -nan)", num.fp32_min(0x3F800000, 0xFFC12345), num.FP32_QNAN)
    check("max(-inf, +inf)", num.fp32_max(num.FP32_MINUS_INF, num.FP32_PLUS_INF), num.FP32_PLUS_INF)
    check("min(-inf, +inf)", num.fp32_min(num.FP32_MINUS_INF, num.FP32_PLUS_INF), num.FP32_MINUS_INF)
    check("max(-1, -2)", num.fp32_max(0xBF800000, 0xC0000000), 0xBF800000)
    check("min(-1, -2)", num.fp32_min(0xBF800000, 0xC0000000), 0xC0000000)
    check("max(sub, -sub)", num.fp32_max(0x00000001, 0x80000001), 0x00000001)
    check("min(1, 1+ulp)", num.fp32_min(0x3F800001, 0x3F800000), 0x3F800000)
    rng = random.Random(12)
    for index in range(5000):
        a = _random_fp32(rng)
        b = _random_fp32(rng)
        if num.fp32_is_nan(a) or num.fp32_is_nan(b):
            want_max = want_min = num.FP32_QNAN
        else:
            fa = bits_float(a)
            fb = bits_float(b)
            if fa == fb:
                want_max = b if a >> 31 else a
                want_min = a if a >> 31 else b
            else:
                want_max = a if fa > fb else b
                want_min = a if fa < fb else b
        check("random max %d" % index, num.fp32_max(a, b), want_max)
        check("random min %d" % index, num.fp32_min(a, b), want_min)


def test_int32():
    section("int32")
    check("wrap", num.int32_add(0x7FFFFFFF, 1), 0x80000000)
    check("wrap negative", num.int32_add(0x80000000, 0xFFFFFFFF), 0x7FFFFFFF)
    check("-1 + 1", num.int32_add(0xFFFFFFFF, 1), 0)
    check("max signed", num.int32_max(0x80000000, 0x7FFFFFFF), 0x7FFFFFFF)
    check("min signed", num.int32_min(0x80000000, 0x7FFFFFFF), 0x80000000)
    check("max(-1, 0)", num.int32_max(0xFFFFFFFF, 0), 0)
    check("min(-1, 0)", num.int32_min(0xFFFFFFFF, 0), 0xFFFFFFFF)


def test_alu():
    section("alu")
    check("first keeps nan payload", num.alu(num.OP_SUM, False, True, 0x3F800000, 0x7F800001), 0x7F800001)
    check("first int", num.alu(num.OP_MAX, True, True, 5, 0xFFFFFFFF), 0xFFFFFFFF)
    check("fp sum", num.alu(num.OP_SUM, False, False, 0x3F800000, 0x3F800000), 0x40000000)
    check("int sum is not fp", num.alu(num.OP_SUM, True, False, 0x3F800000, 0x3F800000), 0x7F000000)
    check("fp max", num.alu(num.OP_MAX, False, False, 0x80000000, 0x00000000), 0x00000000)
    check("fp min", num.alu(num.OP_MIN, False, False, 0x00000000, 0x80000000), 0x80000000)
    check("int max", num.alu(num.OP_MAX, True, False, 0xFFFFFFFF, 1), 1)
    check("int min", num.alu(num.OP_MIN, True, False, 0xFFFFFFFF, 1), 0xFFFFFFFF)


def test_encode():
    section("encode bf16")
    check("bf16 1.0", num.encode(num.FMT_BF16, 0x3F800000), 0x3F80)
    check("bf16 tie down 1+2^-8", num.encode(num.FMT_BF16, 0x3F808000), 0x3F80)
    check("bf16 tie up 1+2^-7+2^-8", num.encode(num.FMT_BF16, 0x3F818000), 0x3F82)
    check("bf16 above tie", num.encode(num.FMT_BF16, 0x3F808001), 0x3F81)
    check("bf16 max", num.encode(num.FMT_BF16, 0x7F7F0000), 0x7F7F)
    check("bf16 below overflow tie", num.encode(num.FMT_BF16, 0x7F7F7FFF), 0x7F7F)
    check("bf16 overflow tie to inf", num.encode(num.FMT_BF16, 0x7F7F8000), 0x7F80)
    check("bf16 fp32 max to inf", num.encode(num.FMT_BF16, 0x7F7FFFFF), 0x7F80)
    check("bf16 -overflow to -inf", num.encode(num.FMT_BF16, 0xFF7F8000), 0xFF80)
    check("bf16 inf", num.encode(num.FMT_BF16, num.FP32_PLUS_INF), 0x7F80)
    check("bf16 -inf", num.encode(num.FMT_BF16, num.FP32_MINUS_INF), 0xFF80)
    check("bf16 nan", num.encode(num.FMT_BF16, 0xFF800001), 0x7FC0)
    check("bf16 subnormal tie", num.encode(num.FMT_BF16, 0x00018000), 0x0002)
    check("bf16 subnormal tie down", num.encode(num.FMT_BF16, 0x00008000), 0x0000)
    check("bf16 tiny negative to -0", num.encode(num.FMT_BF16, 0x80000001), 0x8000)
    check("bf16 max subnormal up to min normal", num.encode(num.FMT_BF16, 0x007FFFFF), 0x0080)
    check("bf16 -0", num.encode(num.FMT_BF16, 0x80000000), 0x8000)

    section("encode e4m3")
    check("e4m3 1.0", num.encode(num.FMT_E4M3, 0x3F800000), 0x38)
    check("e4m3 416", num.encode(num.FMT_E4M3, 0x43D00000), 0x7D)
    check("e4m3 431 to 416", num.encode(num.FMT_E4M3, 0x43D78000), 0x7D)
    check("e4m3 432 tie to 448", num.encode(num.FMT_E4M3, 0x43D80000), 0x7E)
    check("e4m3 448", num.encode(num.FMT_E4M3, 0x43E00000), 0x7E)
    check("e4m3 464 tie to 448", num.encode(num.FMT_E4M3, 0x43E80000), 0x7E)
    check("e4m3 480 saturates", num.encode(num.FMT_E4M3, 0x43F00000), 0x7E)
    check("e4m3 1e30 saturates", num.encode(num.FMT_E4M3, 0x7149F2CA), 0x7E)
    check("e4m3 -896 saturates", num.encode(num.FMT_E4M3, 0xC4600000), 0xFE)
    check("e4m3 inf saturates", num.encode(num.FMT_E4M3, num.FP32_PLUS_INF), 0x7E)
    check("e4m3 -inf saturates", num.encode(num.FMT_E4M3, num.FP32_MINUS_INF), 0xFE)
    check("e4m3 nan", num.encode(num.FMT_E4M3, 0xFFC00000), 0x7F)
    check("e4m3 tie 1.0625 to 1.0", num.encode(num.FMT_E4M3, 0x3F880000), 0x38)
    check("e4m3 tie 1.1875 to 1.25", num.encode(num.FMT_E4M3, 0x3F980000), 0x3A)
    check("e4m3 subnormal 2^-9", num.encode(num.FMT_E4M3, 0x3B000000), 0x01)
    check("e4m3 2^-10 tie to 0", num.encode(num.FMT_E4M3, 0x3A800000), 0x00)
    check("e4m3 3*2^-10 tie to 2*2^-9", num.encode(num.FMT_E4M3, 0x3B400000), 0x02)
    check("e4m3 -2^-10 tie to -0", num.encode(num.FMT_E4M3, 0xBA800000), 0x80)
    check("e4m3 above 2^-10", num.encode(num.FMT_E4M3, 0x3A800001), 0x01)
    check("e4m3 tie 1.9375*2^-5 up to 2^-4", num.encode(num.FMT_E4M3, 0x3D780000), 0x18)
    check("e4m3 tie 1.0625*2^-5 down to 2^-5", num.encode(num.FMT_E4M3, 0x3D080000), 0x10)
    check("e4m3 -0", num.encode(num.FMT_E4M3, 0x80000000), 0x80)

    section("encode e5m2")
    check("e5m2 1.0", num.encode(num.FMT_E5M2, 0x3F800000), 0x3C)
    check("e5m2 49152", num.encode(num.FMT_E5M2, 0x47400000), 0x7A)
    check("e5m2 53248 tie to 49152", num.encode(num.FMT_E5M2, 0x47500000), 0x7A)
    check("e5m2 above tie to 57344", num.encode(num.FMT_E5M2, 0x47500001), 0x7B)
    check("e5m2 57344", num.encode(num.FMT_E5M2, 0x47600000), 0x7B)
    check("e5m2 61440 tie saturates", num.encode(num.FMT_E5M2, 0x47700000), 0x7B)
    check("e5m2 65536 saturates", num.encode(num.FMT_E5M2, 0x47800000), 0x7B)
    check("e5m2 -1e9 saturates", num.encode(num.FMT_E5M2, 0xCE6E6B28), 0xFB)
    check("e5m2 inf saturates", num.encode(num.FMT_E5M2, num.FP32_PLUS_INF), 0x7B)
    check("e5m2 -inf saturates", num.encode(num.FMT_E5M2, num.FP32_MINUS_INF), 0xFB)
    check("e5m2 nan", num.encode(num.FMT_E5M2, 0x7F800001), 0x7E)
    check("e5m2 2^-17 tie to 0", num.encode(num.FMT_E5M2, 0x37000000), 0x00)
    check("e5m2 3*2^-17 tie to 2*2^-16", num.encode(num.FMT_E5M2, 0x37C00000), 0x02)
    check("e5m2 max subnormal rounds to min normal", num.encode(num.FMT_E5M2, 0x38700000), 0x04)
    check("e5m2 tie 2^-13*1.375 to 1.5", num.encode(num.FMT_E5M2, 0x39300000), 0x0A)

    section("encode against nearest-code search")
    rng = random.Random(13)
    for fmt, name in ((num.FMT_BF16, "bf16"), (num.FMT_E4M3, "e4m3"), (num.FMT_E5M2, "e5m2")):
        samples = []
        for code in range(1 << num.ELEMENT_BITS[fmt]) if fmt != num.FMT_BF16 else []:
            bits = num.decode(fmt, code)
            samples += [bits, (bits + 1) & num.MASK32, (bits - 1) & num.MASK32]
            samples.append(bits | 0x00040000)
        for index in range(3000 if fmt != num.FMT_BF16 else 400):
            exponent = rng.randint(100, 150) if fmt != num.FMT_BF16 else rng.choice((0, 1, 2, 127, 253, 254))
            samples.append((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23))
        for bits in samples:
            if num.fp32_is_nan(bits) or num.fp32_is_inf(bits):
                continue
            sign, significand, power = num._split(bits, 8, 23)
            value = Fraction(significand) * Fraction(2) ** power
            value = -value if sign else value
            if fmt == num.FMT_BF16:
                truncated = bits >> 16
                want = nearest_code(fmt, value, sign, (truncated, truncated + 1, truncated - 1))
            else:
                want = nearest_code(fmt, value, sign)
            if fmt == num.FMT_BF16:
                # the next binade up stands for infinity
                top = Fraction(2) ** 128
                maximum = code_value(fmt, 0x7F7F)
                if abs(value) >= (maximum + top) / 2:
                    want = (sign << 15) | 0x7F80
            check("%s nearest 0x%08x" % (name, bits), num.encode(fmt, bits), want)


def one_row(codes):
    return [list(codes)]


def send(model, job, fmt, op, chunk, count, rows, desc_beats=None, send_beats=None):
    beats = rm.pack_rows(fmt if fmt in num.FORMATS else num.FMT_FP32, rows)
    desc = rm.make_desc(job, fmt, op, desc_beats or len(beats), chunk, count)
    if send_beats is not None:
        beats = (beats * send_beats)[:send_beats]
    result = None
    for index, data in enumerate(beats):
        result = model.ingress_beat(data, desc if index == 0 else 0x5A5A, index == len(beats) - 1)
    return result


def egress_elements(packet, fmt):
    rows = []
    for data in packet.beats:
        rows += rm.unpack_beat(fmt, data)
    return rows


def test_descriptor_and_packing():
    section("descriptor and beat layout")
    check("descriptor fields", rm.make_desc(63, 4, 2, 8, 0xFFFF, 64), 0x103FFFFD3F)
    desc = rm.Descriptor(rm.make_desc(5, 1, 1, 3, 0x8421, 17, reserved=0x7FFFFFF))
    check("descriptor parse", (desc.job, desc.fmt, desc.op, desc.beats, desc.chunk, desc.count),
          (5, 1, 1, 3, 0x8421, 17))
    check("egress descriptor clears reserved", desc.egress_value() >> rm.DESC_USED_BITS, 0)
    rows = [[row * 32 + element for element in range(32)] for row in range(4)]
    bf16 = rm.pack_rows(num.FMT_BF16, rows)
    check("bf16 two rows a beat", len(bf16), 2)
    check("bf16 element 33 of beat 0", (bf16[0] >> (16 * 33)) & 0xFFFF, 33)
    check("bf16 element 0 of beat 1", bf16[1] & 0xFFFF, 64)
    e4m3 = rm.pack_rows(num.FMT_E4M3, rows)
    check("fp8 four rows a beat", len(e4m3), 1)
    check("fp8 element 127", (e4m3[0] >> (8 * 127)) & 0xFF, 127)
    check("fp8 unpack", rm.unpack_beat(num.FMT_E4M3, e4m3[0]), rows)
    fp32 = rm.pack_rows(num.FMT_FP32, rows[:1])
    check("fp32 element 31", fp32[0] >> (32 * 31), 31)


def test_registers():
    section("registers")
    model = rm.RaluModel()
    check("id", model.apb_read(rm.REG_ID), (0x52414C55, 0))
    check("config", model.apb_read(rm.REG_CONFIG), (0x01041008, 0))
    check("drop status after reset", model.apb_read(rm.REG_DROP_STATUS), (0, 0))
    check("abort reads zero", model.apb_read(rm.REG_ABORT), (0, 0))
    check("unmapped", model.apb_read(0x01C), (0, 1))
    check("unmapped above windows", model.apb_read(0x500), (0, 1))
    check("unaligned", model.apb_read(0x401), (0, 1))
    check("job window after reset", model.apb_read(rm.job_window_address(63)), (0, 0))
    check("unmapped write", model.apb_write(0xFFC, 1), 1)
    model.apb_write(rm.REG_ID, 0)
    check("id ignores writes", model.apb_read(rm.REG_ID), (0x52414C55, 0))
    model.apb_write(rm.job_window_address(9), 0x1FF)
    check("window base keeps 8 bits", model.jobs[9].base, 0xFF)
    check("window status", model.apb_read(rm.job_window_address(9)), (0x80000000, 0))


def test_engine_sum():
    section("engine arithmetic")
    model = rm.RaluModel()
    model.apb_write(rm.job_window_address(3), 254)
    model.apb_write(rm.job_window_address(4), 2)
    rng = random.Random(21)
    first = [[rng.getrandbits(32) for _ in range(32)] for _ in range(4)]
    second = [[rng.getrandbits(32) for _ in range(32)] for _ in range(4)]
    other = [[0x3F800000] * 32]
    check("first contribution commits", send(model, 3, num.FMT_FP32, num.OP_SUM, 0x1234, 3, first), ("commit", None))
    send(model, 3, num.FMT_FP32, num.OP_SUM, 0x1234, 3, second)
    model.settle()
    check("open chunk status", model.apb_read(rm.job_window_address(3)), (0xC0020091, 0))
    result = send(model, 4, num.FMT_FP32, num.OP_SUM, 1, 1, other)
    check("row 2 of the wrapped window is untouched", egress_elements(result[1], num.FMT_FP32), other)
    result = send(model, 3, num.FMT_FP32, num.OP_SUM, 0x1234, 3, second)
    check("third contribution is last", result[0], "last")
    want = [[num.fp32_add(num.fp32_add(first[r][e], second[r][e]), second[r][e]) for e in range(32)]
            for r in range(4)]
    check("fp32 sum over a wrapped window", egress_elements(result[1], num.FMT_FP32), want)
    check("egress descriptor", result[1].desc, rm.make_desc(3, num.FMT_FP32, num.OP_SUM, 4, 0x1234, 3))
    check("egress beats", len(result[1].beats), 4)
    model.settle()
    check("closed chunk status keeps received", model.apb_read(rm.job_window_address(3)), (0x80030091, 0))
    check("packet count", model.apb_read(rm.REG_PACKET_COUNT), (4, 0))
    check("row count", model.apb_read(rm.REG_ROW_COUNT), (13, 0))
    check("egress count", model.apb_read(rm.REG_EGRESS_COUNT), (2, 0))
    model.apb_write(rm.REG_ROW_COUNT, 0)
    check("row count clears", model.apb_read(rm.REG_ROW_COUNT), (0, 0))

    # order of contributions decides the sum
    ordered = [0x3F800000, 0x33800000, 0x33800000]
    for name, order, want_code in (("1 first", ordered, 0x3F800000), ("1 last", ordered[::-1], 0x3F800001)):
        for index, code in enumerate(order):
            result = send(model, 4, num.FMT_FP32, num.OP_SUM, 7, 3, one_row([code] * 32))
        check("commit order: %s" % name, egress_elements(result[1], num.FMT_FP32)[0][5], want_code)

    # BF16 result is rounded from the FP32 accumulator, not from the exact sum
    for code in (0x3F80, 0x3B80, 0x2F00):
        result = send(model, 4, num.FMT_BF16, num.OP_SUM, 8, 3, [[code] * 32, [code] * 32])
    check("bf16 double rounding", egress_elements(result[1], num.FMT_BF16)[1][31], 0x3F80)

    # one contributor passes codes through the round trip
    codes = list(range(0x7F70, 0x7FB0))
    result = send(model, 4, num.FMT_BF16, num.OP_MAX, 9, 1, [codes[:32], codes[32:]])
    want = [code if not (code & 0x7F80 == 0x7F80 and code & 0x7F) else 0x7FC0 for code in codes]
    rows = egress_elements(result[1], num.FMT_BF16)
    check("bf16 single contributor", rows[0] + rows[1], want)
    result = send(model, 4, num.FMT_E5M2, num.OP_MIN, 10, 1, [[0x7C, 0xFC, 0x7D, 0x01] * 8] * 4)
    check("e5m2 single contributor saturates inf", egress_elements(result[1], num.FMT_E5M2)[3][:4],
          [0x7B, 0xFB, 0x7E, 0x01])
    for code in (0x7FFFFFFF, 1):
        result = send(model, 4, num.FMT_INT32, num.OP_SUM, 11, 2, one_row([code] * 32))
    check("int32 wrap", egress_elements(result[1], num.FMT_INT32)[0][0], 0x80000000)
    for code in (0x00000000, 0x80000000):
        result = send(model, 4, num.FMT_E4M3, num.OP_MAX, 12, 2, [[code >> 24] * 32] * 4)
    check("e4m3 max(+0, -0)", egress_elements(result[1], num.FMT_E4M3)[2][7], 0x00)


def test_drops():
    section("drop rules")
    model = rm.RaluModel()
    for job in range(8):
        model.apb_write(rm.job_window_address(job), 32 * job)
    row = one_row([0x3F800000] * 32)

    # causes in priority order
    cases = (
        ("format over op", dict(job=1, fmt=6, op=3, chunk=1, count=0, rows=row), rm.DROP_FORMAT),
        ("op over count", dict(job=1, fmt=0, op=3, chunk=1, count=0, rows=row), rm.DROP_OP),
        ("count over window", dict(job=40, fmt=0, op=0, chunk=1, count=65, rows=row), rm.DROP_COUNT_RANGE),
        ("window over short", dict(job=40, fmt=0, op=0, chunk=1, count=1, rows=row, desc_beats=2), rm.DROP_NO_WINDOW),
        ("short", dict(job=1, fmt=0, op=0, chunk=1, count=1, rows=row, desc_beats=8), rm.DROP_SHORT),
        ("long", dict(job=1, fmt=0, op=0, chunk=1, count=1, rows=row, send_beats=3), rm.DROP_LONG),
    )
    for name, fields, cause in cases:
        check(name, send(model, **fields), ("drop", cause))
    model.settle()
    check("sticky first drop", model.apb_read(rm.REG_DROP_STATUS), ((1 << 31) | (1 << 8) | rm.DROP_FORMAT, 0))
    check("drop count", model.apb_read(rm.REG_DROP_COUNT), (6, 0))
    model.apb_write(rm.REG_DROP_STATUS, 0x7FFFFFFF)
    check("zero in bit 31 keeps status", model.apb_read(rm.REG_DROP_STATUS)[0] >> 31, 1)
    model.apb_write(rm.REG_DROP_STATUS, 0x80000000)
    check("one in bit 31 clears status", model.apb_read(rm.REG_DROP_STATUS), (0, 0))

    # mismatches against an open chunk
    send(model, 2, num.FMT_FP32, num.OP_SUM, 0x21, 3, [[0] * 32] * 2)
    mismatches = (
        ("short over chunk", dict(fmt=0, op=0, chunk=0x22, count=3, rows=row, desc_beats=2), rm.DROP_SHORT),
        ("long over format", dict(fmt=1, op=0, chunk=0x21, count=3, rows=[[0] * 32] * 4, desc_beats=1), rm.DROP_LONG),
        ("chunk high bit", dict(fmt=0, op=0, chunk=0x8021, count=3, rows=[[0] * 32] * 2), rm.DROP_CHUNK),
        ("chunk bit 5", dict(fmt=0, op=0, chunk=0x01, count=3, rows=[[0] * 32] * 2), rm.DROP_CHUNK),
        ("chunk over format", dict(fmt=4, op=1, chunk=0x20, count=2, rows=row), rm.DROP_CHUNK),
        ("format over op", dict(fmt=4, op=1, chunk=0x21, count=2, rows=row), rm.DROP_FORMAT_MISMATCH),
        ("op over length", dict(fmt=0, op=2, chunk=0x21, count=2, rows=row), rm.DROP_OP_MISMATCH),
        ("length over count", dict(fmt=0, op=0, chunk=0x21, count=2, rows=row), rm.DROP_LENGTH_MISMATCH),
        ("count", dict(fmt=0, op=0, chunk=0x21, count=2, rows=[[0] * 32] * 2), rm.DROP_COUNT_MISMATCH),
    )
    for name, fields, cause in mismatches:
        check(name, send(model, 2, **fields), ("drop", cause))
    model.settle()
    check("open chunk unharmed", model.apb_read(rm.job_window_address(2)), (0xC0010001, 0))
    check("status of the first mismatch", model.apb_read(rm.REG_DROP_STATUS),
          ((1 << 31) | (2 << 8) | rm.DROP_SHORT, 0))

    # abort: late packets find no window until it is written again
    model.apb_write(rm.REG_ABORT, 0xFFFFFF02)
    check("abort status", model.apb_read(rm.job_window_address(2)), (0x00000001, 0))
    check("late packet", send(model, 2, num.FMT_FP32, num.OP_SUM, 0x21, 3, [[0] * 32] * 2), ("drop", rm.DROP_NO_WINDOW))
    model.apb_write(rm.job_window_address(2), 64)
    check("new chunk after abort", send(model, 2, num.FMT_INT32, num.OP_SUM, 0x99, 1, row)[0], "last")


def test_resets():
    section("resets")
    model = rm.RaluModel()
    model.apb_write(rm.job_window_address(1), 0)
    send(model, 1, num.FMT_FP32, num.OP_SUM, 1, 1, one_row([1] * 32))
    model.settle()
    send(model, 1, num.FMT_FP32, num.OP_SUM, 2, 1, one_row([2] * 32))
    send(model, 1, num.FMT_FP32, num.OP_SUM, 3, 2, one_row([3] * 32))
    beats = rm.pack_rows(num.FMT_FP32, [[4] * 32] * 2)
    model.ingress_beat(beats[0], rm.make_desc(1, 0, 0, 2, 3, 2), 0)
    try:
        model.apb_read(rm.REG_ROW_COUNT)
        check("read before settle refused", "accepted", "refused")
    except rm.ModelError:
        check("read before settle refused", 0, 0)
    model.core_reset()
    check("settled result stays", model.egress[0].optional, False)
    check("result in flight becomes optional", model.egress[1].optional, True)
    check("counters cleared", [model.apb_read(address)[0] for address in rm.COUNTER_REGISTERS], [0, 0, 0, 0])
    check("window cleared", model.apb_read(rm.job_window_address(1)), (0, 0))
    check("cut packet discarded", send(model, 1, num.FMT_FP32, num.OP_SUM, 3, 2, one_row([5] * 32)),
          ("drop", rm.DROP_NO_WINDOW))
    model.apb_reset()
    model.apb_write(rm.job_window_address(1), 0)
    result = send(model, 1, num.FMT_FP32, num.OP_SUM, 3, 1, one_row([6] * 32))
    check("traffic after reset", egress_elements(result[1], num.FMT_FP32)[0][0], 6)


# case files
def read_words(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "// generated by model/gen_cases.py, do not edit":
        raise ValueError("%s: missing header" % path)
    words = []
    for number, line in enumerate(lines[1:], 2):
        if len(line) != digits:
            raise ValueError("%s:%d: %d digits" % (path, number, len(line)))
        words.append(int(line, 16))
    return words


def test_case_files(directory):
    section("case files in %s" % directory)
    inputs = sorted(glob.glob(os.path.join(directory, "*.in.hex")))
    check("case files present", len(inputs) > 0, True)
    for in_path in inputs:
        name = os.path.basename(in_path)[:-len(".in.hex")]
        try:
            commands = read_words(in_path, 288)
            expected = read_words(os.path.join(directory, name + ".out.hex"), 274)
        except (OSError, ValueError) as error:
            check("%s readable" % name, str(error), "readable")
            continue

        # replay the commands through a fresh model
        model = rm.RaluModel()
        bad = []
        for index, word in enumerate(commands):
            kind = word >> 1144
            count = (word >> 1128) & 0xFFFF
            if (word >> 1089) & ((1 << 39) - 1):
                bad.append("command %d: reserved bits set" % index)
            if kind == 1:
                model.ingress_beat(word & ((1 << 1024) - 1), (word >> 1024) & ((1 << 64) - 1), (word >> 1088) & 1)
            elif kind in (2, 3):
                address = (word >> 32) & 0xFFF
                value = word & rm.MASK32
                if kind == 2:
                    model.apb_write(address, value)
                else:
                    got = model.apb_read(address)
                    if got != (value, (word >> 44) & 1):
                        bad.append("command %d: read 0x%03x gives %s" % (index, address, got))
            elif kind == 5:
                model.settle()
            elif kind == 6:
                model.core_reset()
            elif kind == 7:
                model.apb_reset()
            elif kind not in (0, 4, 8, 9, 10):
                bad.append("command %d: kind %d" % (index, kind))
            if kind == 0 and index != len(commands) - 1:
                bad.append("end before the last command")
            if kind in (2, 3, 8, 9, 10) and count:
                bad.append("command %d: count on kind %d" % (index, kind))
        replayed = []
        for packet in model.egress:
            for data, desc, last, optional in packet.words():
                replayed.append((optional << 1089) | (last << 1088) | (desc << 1024) | data)
        check("%s replays (%d commands, %d results)" % (name, len(commands), len(expected)),
              bad or replayed == expected, True)
        for problem in bad[:5]:
            print("   ", problem)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                       "tests", "cases"))
    arguments = parser.parse_args()
    test_decode()
    test_fp32_add()
    test_fp32_max_min()
    test_int32()
    test_alu()
    test_encode()
    test_descriptor_and_packing()
    test_registers()
    test_engine_sum()
    test_drops()
    test_resets()
    test_case_files(os.path.normpath(arguments.cases))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
