# ARETE-RALU element arithmetic

FMT_FP32 = 0
FMT_BF16 = 1
FMT_E4M3 = 2
FMT_E5M2 = 3
FMT_INT32 = 4
FORMATS = (FMT_FP32, FMT_BF16, FMT_E4M3, FMT_E5M2, FMT_INT32)
FORMAT_NAMES = {FMT_FP32: "fp32", FMT_BF16: "bf16", FMT_E4M3: "e4m3", FMT_E5M2: "e5m2", FMT_INT32: "int32"}

OP_SUM = 0
OP_MAX = 1
OP_MIN = 2
OPS = (OP_SUM, OP_MAX, OP_MIN)
OP_NAMES = {OP_SUM: "sum", OP_MAX: "max", OP_MIN: "min"}

ELEMENT_BITS = {FMT_FP32: 32, FMT_BF16: 16, FMT_E4M3: 8, FMT_E5M2: 8, FMT_INT32: 32}
ROWS_PER_BEAT = {FMT_FP32: 1, FMT_BF16: 2, FMT_E4M3: 4, FMT_E5M2: 4, FMT_INT32: 1}

FP32_QNAN = 0x7FC00000
FP32_PLUS_INF = 0x7F800000
FP32_MINUS_INF = 0xFF800000
BF16_QNAN = 0x7FC0
E4M3_NAN = 0x7F
E4M3_MAX = 0x7E
E5M2_NAN = 0x7E
E5M2_MAX = 0x7B
MASK32 = 0xFFFFFFFF

# exponent bits, mantissa bits, largest biased exponent of a finite value
_FP32 = (8, 23, 254)
_BF16 = (8, 7, 254)
_E4M3 = (4, 3, 15)
_E5M2 = (5, 2, 30)


def element_bits(fmt):
    return ELEMENT_BITS[fmt]


def rows_per_beat(fmt):
    return ROWS_PER_BEAT[fmt]


def is_int_format(fmt):
    return fmt == FMT_INT32


# split a finite code into sign, integer significand and power of two
def _split(bits, exponent_bits, mantissa_bits):
    sign = (bits >> (exponent_bits + mantissa_bits)) & 1
    exponent = (bits >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = bits & ((1 << mantissa_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if exponent == 0:
        return sign, mantissa, 1 - bias - mantissa_bits
    return sign, mantissa | (1 << mantissa_bits), exponent - bias - mantissa_bits


def round_to_binary(sign, magnitude, power, layout):
    """Round (-1)^sign * magnitude * 2^power to nearest even.

    Subnormal results are kept. Returns the code, or None when the rounded
    magnitude needs a biased exponent above the layout's largest finite one.
    """
    exponent_bits, mantissa_bits, max_biased = layout
    bias = (1 << (exponent_bits - 1)) - 1
    sign_bit = sign << (exponent_bits + mantissa_bits)
    if magnitude == 0:
        return sign_bit

    # pick the quantum of the result binade (or of the subnormal range)
    leading = magnitude.bit_length() - 1 + power
    quantum = max(leading, 1 - bias) - mantissa_bits
    shift = quantum - power
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1

    # renormalize after a carry out of the significand
    if significand >> (mantissa_bits + 1):
        significand >>= 1
        quantum += 1

    if significand >> mantissa_bits:
        biased = quantum + mantissa_bits + bias
        field = significand & ((1 << mantissa_bits) - 1)
    else:
        biased = 0
        field = significand
    if biased > max_biased:
        return None
    return sign_bit | (biased << mantissa_bits) | field


# FP32 classification
def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def fp32_sign(bits):
    return (bits >> 31) & 1


# decode of an ingress element to its 32-bit lane value
def decode(fmt, bits):
    if fmt == FMT_FP32 or fmt == FMT_INT32:
        return bits & MASK32
    if fmt == FMT_BF16:
        return (bits & 0xFFFF) << 16
    if fmt == FMT_E4M3:
        bits &= 0xFF
        if bits & 0x7F == 0x7F:
            return FP32_QNAN
        sign, significand, power = _split(bits, 4, 3)
        return round_to_binary(sign, significand, power, _FP32)
    if fmt == FMT_E5M2:
        bits &= 0xFF
        if bits & 0x7C == 0x7C:
            if bits & 0x03:
                return FP32_QNAN
            return FP32_MINUS_INF if bits & 0x80 else FP32_PLUS_INF
        sign, significand, power = _split(bits, 5, 2)
        return round_to_binary(sign, significand, power, _FP32)
    raise ValueError("unused format %d" % fmt)


# encode of a finished 32-bit result to the job's element format
def encode(fmt, bits):
    bits &= MASK32
    if fmt == FMT_FP32 or fmt == FMT_INT32:
        return bits
    sign = fp32_sign(bits)
    if fmt == FMT_BF16:
        if fp32_is_nan(bits):
            return BF16_QNAN
        if fp32_is_inf(bits):
            return (sign << 15) | 0x7F80
        code = round_to_binary(*_split(bits, 8, 23), _BF16)
        return (sign << 15) | 0x7F80 if code is None else code
    if fmt == FMT_E4M3:
        if fp32_is_nan(bits):
            return E4M3_NAN
        saturated = (sign << 7) | E4M3_MAX
        if fp32_is_inf(bits):
            return saturated
        code = round_to_binary(*_split(bits, 8, 23), _E4M3)
        if code is None or code & 0x7F == 0x7F:
            return saturated
        return code
    if fmt == FMT_E5M2:
        if fp32_is_nan(bits):
            return E5M2_NAN
        saturated = (sign << 7) | E5M2_MAX
        if fp32_is_inf(bits):
            return saturated
        code = round_to_binary(*_split(bits, 8, 23), _E5M2)
        return saturated if code is None else code
    raise ValueError("unused format %d" % fmt)


# FP32 operations
def fp32_add(a, b):
    a &= MASK32
    b &= MASK32
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else FP32_QNAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    # add exactly on a common power of two
    sign_a, significand_a, power_a = _split(a, 8, 23)
    sign_b, significand_b, power_b = _split(b, 8, 23)
    power = min(power_a, power_b)
    value_a = significand_a << (power_a - power)
    value_b = significand_b << (power_b - power)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)

    # exact zero is +0 unless both operands are -0
    if total == 0:
        return 0x80000000 if sign_a and sign_b else 0
    sign = 1 if total < 0 else 0
    code = round_to_binary(sign, abs(total), power, _FP32)
    if code is None:
        return FP32_MINUS_INF if sign else FP32_PLUS_INF
    return code


def _fp32_order(bits):
    magnitude = bits & 0x7FFFFFFF
    return -magnitude - 1 if bits >> 31 else magnitude


def fp32_max(a, b):
    a &= MASK32
    b &= MASK32
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN
    return a if _fp32_order(a) >= _fp32_order(b) else b


def fp32_min(a, b):
    a &= MASK32
    b &= MASK32
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN
    return a if _fp32_order(a) <= _fp32_order(b) else b


# INT32 operations
def int32_signed(bits):
    bits &= MASK32
    return bits - (1 << 32) if bits >> 31 else bits


def int32_add(a, b):
    return (a + b) & MASK32


def int32_max(a, b):
    return (a if int32_signed(a) >= int32_signed(b) else b) & MASK32


def int32_min(a, b):
    return (a if int32_signed(a) <= int32_signed(b) else b) & MASK32


_FP_OPS = {OP_SUM: fp32_add, OP_MAX: fp32_max, OP_MIN: fp32_min}
_INT_OPS = {OP_SUM: int32_add, OP_MAX: int32_max, OP_MIN: int32_min}


def alu(op, is_int, first, acc, staged):
    """One lane update: acc is the accumulator value, staged the decoded contribution."""
    if op not in _FP_OPS:
        raise ValueError("unused operation %d" % op)
    if first:
        return staged & MASK32
    table = _INT_OPS if is_int else _FP_OPS
    return table[op](acc, staged)
