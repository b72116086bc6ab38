"""FP32 arithmetic of the tile. IEEE 754 binary32 with round to nearest even,
subnormal inputs taken as zero (DAZ), tiny results flushed to zero (FTZ) and one
canonical NaN. Values are 32-bit patterns held in Python ints."""

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000


def _fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def _pack(sign, significand, exponent):
    """Round sign * significand * 2**exponent (significand > 0) to 24 bits,
    then apply overflow and FTZ on the rounded value."""
    shift = significand.bit_length() - 24
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        significand = kept
    else:
        significand <<= -shift
    biased = exponent + shift + 150
    if biased >= 255:
        return (sign << 31) | INFINITY
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def fp32_mul(a, b):
    sign_a, exponent_a, fraction_a = _fields(a)
    sign_b, exponent_b, fraction_b = _fields(b)
    sign = sign_a ^ sign_b
    if (exponent_a == 255 and fraction_a) or (exponent_b == 255 and fraction_b):
        return CANONICAL_NAN
    if exponent_a == 255 or exponent_b == 255:
        if exponent_a == 0 or exponent_b == 0:
            return CANONICAL_NAN
        return (sign << 31) | INFINITY
    if exponent_a == 0 or exponent_b == 0:
        return sign << 31
    significand = ((1 << 23) | fraction_a) * ((1 << 23) | fraction_b)
    return _pack(sign, significand, exponent_a + exponent_b - 300)


def fp32_add(a, b):
    sign_a, exponent_a, fraction_a = _fields(a)
    sign_b, exponent_b, fraction_b = _fields(b)
    if (exponent_a == 255 and fraction_a) or (exponent_b == 255 and fraction_b):
        return CANONICAL_NAN
    if exponent_a == 255 and exponent_b == 255:
        return CANONICAL_NAN if sign_a != sign_b else a
    if exponent_a == 255:
        return a
    if exponent_b == 255:
        return b

    # exact sum in units of 2**-149
    value_a = 0 if exponent_a == 0 else ((1 << 23) | fraction_a) << (exponent_a - 1)
    value_b = 0 if exponent_b == 0 else ((1 << 23) | fraction_b) << (exponent_b - 1)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return (sign_a & sign_b) << 31
    return _pack(1 if total < 0 else 0, abs(total), -149)


def int_to_fp32(n):
    """n is a signed 19-bit integer, given as a Python int or as its 19-bit pattern."""
    if n < -(1 << 18) or n >= (1 << 19):
        raise ValueError("int_to_fp32: %d does not fit 19 bits" % n)
    n &= 0x7FFFF
    if n >> 18:
        n -= 1 << 19
    if n == 0:
        return 0
    return _pack(1 if n < 0 else 0, abs(n), 0)


def bf16_to_fp32(h):
    return (h & 0xFFFF) << 16
