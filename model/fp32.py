import math
import struct
from fractions import Fraction

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN = 0x80000000


def _round_pack(sign, significand, exponent):
    # significand * 2**exponent, significand > 0, rounded to 24 bits with an unbounded exponent
    shift = significand.bit_length() - 24
    if shift > 0:
        rounded = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1
            if rounded >> 24:
                rounded >>= 1
                shift += 1
    else:
        rounded = significand << -shift
    biased = exponent + shift + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | INFINITY
    return (sign << 31) | (biased << 23) | (rounded & 0x7FFFFF)


def fma(a, b, c):
    sign_a = (a >> 31) & 1
    exp_a = (a >> 23) & 0xFF
    man_a = a & 0x7FFFFF
    sign_b = (b >> 31) & 1
    exp_b = (b >> 23) & 0xFF
    man_b = b & 0x7FFFFF
    sign_c = (c >> 31) & 1
    exp_c = (c >> 23) & 0xFF
    man_c = c & 0x7FFFFF

    # special operands
    if (exp_a == 255 and man_a) or (exp_b == 255 and man_b) or (exp_c == 255 and man_c):
        return QUIET_NAN
    sign_p = sign_a ^ sign_b
    if exp_a == 255 or exp_b == 255:
        if exp_a == 0 or exp_b == 0:
            return QUIET_NAN
        if exp_c == 255 and sign_c != sign_p:
            return QUIET_NAN
        return (sign_p << 31) | INFINITY
    if exp_c == 255:
        return (sign_c << 31) | INFINITY

    # zero terms, subnormals read as zero
    if exp_a == 0 or exp_b == 0:
        if exp_c == 0:
            return (sign_p & sign_c) << 31
        return c & 0xFFFFFFFF
    product = (man_a | 0x800000) * (man_b | 0x800000)
    exp_p = exp_a + exp_b - 300
    if exp_c == 0:
        return _round_pack(sign_p, product, exp_p)

    # exact sum on a common exponent
    addend = man_c | 0x800000
    exp_s = exp_c - 150
    if exp_p >= exp_s:
        product <<= exp_p - exp_s
    else:
        addend <<= exp_s - exp_p
        exp_s = exp_p
    total = (-product if sign_p else product) + (-addend if sign_c else addend)
    if total == 0:
        return 0
    if total < 0:
        return _round_pack(1, -total, exp_s)
    return _round_pack(0, total, exp_s)


def f2b(value):
    if math.isnan(value):
        return QUIET_NAN
    bits = struct.unpack("<Q", struct.pack("<d", value))[0]
    sign = bits >> 63
    exponent = (bits >> 52) & 0x7FF
    mantissa = bits & ((1 << 52) - 1)
    if exponent == 0x7FF:
        return (sign << 31) | INFINITY
    # double subnormals and zeros are far below the single-precision range
    if exponent == 0:
        return sign << 31
    return _round_pack(sign, mantissa | (1 << 52), exponent - 1075)


def b2f(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# INT16 stream conversions of the INT16 revision

def int16_to_fp32(value, exponent):
    # value * 2**exponent, exact; below 2**-126 a zero of the value's sign, from 2**128 an infinity
    value &= 0xFFFF
    sign = value >> 15
    magnitude = (0x10000 - value) if sign else value
    exponent = exponent - 256 if exponent & 0x80 else exponent & 0xFF
    if magnitude == 0:
        return 0
    top = magnitude.bit_length() - 1
    biased = top + exponent + 127
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | INFINITY
    fraction = (magnitude << (23 - top)) & 0x7FFFFF
    return (sign << 31) | (biased << 23) | fraction


def fp32_to_int16(bits, exponent):
    # bits * 2**-exponent, rounded to nearest with ties to even, saturated to 16 bits
    exponent = exponent - 256 if exponent & 0x80 else exponent & 0xFF
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 255:
        if fraction:
            return 0
        return 0x8000 if sign else 0x7FFF
    if biased == 0:
        return 0
    significand = fraction | 0x800000
    # value = significand * 2**shift
    shift = biased - 150 - exponent
    if shift >= 0:
        magnitude = significand << min(shift, 40)
    else:
        drop = -shift
        if drop > 25:
            magnitude = 0
        else:
            magnitude = significand >> drop
            remainder = significand & ((1 << drop) - 1)
            half = 1 << (drop - 1)
            if remainder > half or (remainder == half and magnitude & 1):
                magnitude += 1
    if sign:
        return 0x8000 if magnitude >= 0x8000 else (0x10000 - magnitude) & 0xFFFF
    return 0x7FFF if magnitude > 0x7FFF else magnitude


def int16_saturates(bits, exponent):
    # an infinity, or a finite value that rounds outside -32768 to 32767; a NaN never saturates
    exponent = exponent - 256 if exponent & 0x80 else exponent & 0xFF
    value = b2f(bits)
    if math.isnan(value):
        return False
    if math.isinf(value):
        return True
    rounded = round(Fraction(value) / Fraction(2) ** exponent)
    return not -32768 <= rounded <= 32767
