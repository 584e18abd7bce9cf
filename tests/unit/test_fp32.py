import os
import random
import struct
import sys
import time
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.fp32 import b2f, f2b, fma  # noqa: E402

QUIET_NAN = 0x7FC00000
ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000


def value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def nearest(exact):
    # independent rounding through Fraction, whose round() breaks ties to even
    if exact == 0:
        return 0
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def normal(generator, low=-20, high=20):
    exponent = generator.randint(low, high) + 127
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


class FmaRounding(unittest.TestCase):
    def check(self, a, b, c):
        exact = value(a) * value(b) + value(c)
        if exact == 0:
            return
        self.assertEqual(fma(a, b, c), nearest(exact), "%08x %08x %08x" % (a, b, c))

    def test_random_normals(self):
        generator = random.Random(11)
        for _ in range(3000):
            self.check(normal(generator), normal(generator), normal(generator))

    def test_full_range(self):
        generator = random.Random(12)
        for _ in range(3000):
            self.check(normal(generator, -126, 127), normal(generator, -126, 127), normal(generator, -126, 127))

    def test_cancellation(self):
        generator = random.Random(13)
        for _ in range(3000):
            a = normal(generator)
            b = normal(generator)
            target = f2b(-b2f(a) * b2f(b)) ^ generator.getrandbits(3)
            self.check(a, b, target)

    def test_flush_boundary(self):
        generator = random.Random(14)
        for _ in range(3000):
            a = normal(generator, -70, -56)
            b = normal(generator, -70, -56)
            c = normal(generator, -127, -120) if generator.getrandbits(1) else 0
            self.check(a, b, c)


class FmaSpecials(unittest.TestCase):
    def test_nan(self):
        self.assertEqual(fma(0x7F800001, ONE, 0), QUIET_NAN)
        self.assertEqual(fma(ONE, 0xFFC00000, 0), QUIET_NAN)
        self.assertEqual(fma(ONE, ONE, 0x7FC12345), QUIET_NAN)
        self.assertEqual(fma(0x7F800000, 0, ONE), QUIET_NAN)
        self.assertEqual(fma(0x00000001, 0xFF800000, ONE), QUIET_NAN)
        self.assertEqual(fma(0x7F800000, ONE, 0xFF800000), QUIET_NAN)

    def test_infinity(self):
        self.assertEqual(fma(0x7F800000, 0xBF800000, ONE), 0xFF800000)
        self.assertEqual(fma(0x7F800000, 0x7F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fma(ONE, ONE, 0xFF800000), 0xFF800000)
        self.assertEqual(fma(0x7F7FFFFF, 0x40000000, 0), 0x7F800000)
        self.assertEqual(fma(0x7F7FFFFF, 0xC0000000, 0), 0xFF800000)

    def test_zero_sign(self):
        self.assertEqual(fma(0, ONE, 0), 0)
        self.assertEqual(fma(NEGATIVE_ZERO, ONE, 0), 0)
        self.assertEqual(fma(NEGATIVE_ZERO, ONE, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(fma(NEGATIVE_ZERO, 0xBF800000, NEGATIVE_ZERO), 0)
        self.assertEqual(fma(ONE, ONE, 0xBF800000), 0)
        self.assertEqual(fma(0xBF800000, ONE, ONE), 0)
        self.assertEqual(fma(0x80400000, ONE, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(fma(0x80400000, ONE, 0x00400000), 0)

    def test_zero_product_returns_addend(self):
        self.assertEqual(fma(0, 0x7F7FFFFF, 0x00800001), 0x00800001)
        self.assertEqual(fma(NEGATIVE_ZERO, ONE, 0xC0490FDB), 0xC0490FDB)

    def test_flush(self):
        self.assertEqual(fma(0x00800000, 0x3F000000, 0), 0)
        self.assertEqual(fma(0x00800000, 0xBF000000, 0), NEGATIVE_ZERO)
        self.assertEqual(fma(0x00FFFFFF, 0x3F000000, 0), 0)
        # rounds up to exactly 2**-126, so it is kept
        self.assertEqual(fma(0x00FFFFFF, 0x3F000001, 0), 0x00800000)
        self.assertEqual(fma(0x00800001, ONE, 0x80800000), 0)
        self.assertEqual(fma(0x80800001, ONE, 0x00800000), NEGATIVE_ZERO)

    def test_pure_operations(self):
        self.assertEqual(fma(f2b(1.5), f2b(-2.0), NEGATIVE_ZERO), f2b(-3.0))
        self.assertEqual(fma(f2b(0.1), ONE, f2b(0.2)), f2b(b2f(f2b(0.1)) + b2f(f2b(0.2))))

    def test_speed(self):
        generator = random.Random(15)
        operands = [(generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32)) for _ in range(100000)]
        start = time.perf_counter()
        for a, b, c in operands:
            fma(a, b, c)
        self.assertLess(time.perf_counter() - start, 5.0)


class Conversions(unittest.TestCase):
    def test_against_struct(self):
        generator = random.Random(16)
        for _ in range(5000):
            number = generator.uniform(1.0, 2.0) * 2.0 ** generator.randint(-125, 126)
            number = -number if generator.getrandbits(1) else number
            expected = struct.unpack("<I", struct.pack("<f", number))[0]
            self.assertEqual(f2b(number), expected)

    def test_round_trip(self):
        generator = random.Random(17)
        for _ in range(5000):
            bits = normal(generator, -126, 127)
            self.assertEqual(f2b(b2f(bits)), bits)

    def test_edges(self):
        self.assertEqual(f2b(float("nan")), QUIET_NAN)
        self.assertEqual(f2b(float("-inf")), 0xFF800000)
        self.assertEqual(f2b(-0.0), NEGATIVE_ZERO)
        self.assertEqual(f2b(1e-40), 0)
        self.assertEqual(f2b(-1e-40), NEGATIVE_ZERO)
        self.assertEqual(f2b(2.0 ** -126 * (1 - 2.0 ** -30)), 0x00800000)
        self.assertEqual(f2b(3.5e38), 0x7F800000)
        self.assertEqual(f2b(2.0 ** 128 * (1 - 2.0 ** -25)), 0x7F800000)
        self.assertEqual(f2b(2.0 ** 128 * (1 - 2.0 ** -24.5)), 0x7F7FFFFF)
        self.assertEqual(b2f(0xC0400000), -3.0)


if __name__ == "__main__":
    unittest.main()
