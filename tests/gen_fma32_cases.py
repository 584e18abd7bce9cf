#!/usr/bin/env python3
"""Write the fma32 unit test vectors from the FP32 reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.fp32 import fma  # noqa: E402

ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000
INFINITY = 0x7F800000
MAXIMUM = 0x7F7FFFFF
MINIMUM = 0x00800000


def pack(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def normal(generator, low=-30, high=30):
    exponent = min(254, max(1, 127 + generator.randint(low, high)))
    return pack(generator.getrandbits(1), exponent, generator.getrandbits(23))


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def with_exponent(bits, exponent):
    return (bits & 0x807FFFFF) | (min(254, max(1, exponent)) << 23)


def subnormal(generator):
    return pack(generator.getrandbits(1), 0, generator.randint(1, 0x7FFFFF))


def nan(generator):
    quiet = generator.getrandbits(1) << 22
    payload = generator.getrandbits(22) | (0 if quiet else 1)
    return pack(generator.getrandbits(1), 255, quiet | payload)


def short_mantissa(generator, bits):
    return generator.getrandbits(bits) << (23 - bits)


def random_normals(generator, count):
    for _ in range(count):
        yield normal(generator), normal(generator), normal(generator)


def random_patterns(generator, count):
    for _ in range(count):
        yield generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32)


def near_cancellation(generator, count):
    for _ in range(count):
        a = normal(generator)
        b = normal(generator)
        product = fma(a, b, NEGATIVE_ZERO)
        c = product ^ 0x80000000
        choice = generator.randrange(4)
        if choice == 1:
            c += generator.randint(-4, 4)
        elif choice == 2:
            c ^= generator.getrandbits(generator.randint(1, 16))
        elif choice == 3:
            c = with_exponent(c, exponent_of(c) + generator.randint(-2, 2))
        yield a, b, c & 0xFFFFFFFF


def rounding_carries(generator, count):
    for _ in range(count):
        choice = generator.randrange(4)
        if choice == 0:
            a = pack(generator.getrandbits(1), 127 + generator.randint(-5, 5), 0x7FFFFF - generator.getrandbits(3))
            b = pack(generator.getrandbits(1), 127 + generator.randint(-5, 5), 0x7FFFFF - generator.getrandbits(3))
            c = normal(generator, -60, -20) if generator.getrandbits(1) else 0
        elif choice == 1:
            a = pack(generator.getrandbits(1), 127 + generator.randint(-5, 5), 0x7FFFFF)
            b = ONE
            c = pack(generator.getrandbits(1), exponent_of(a) - 24 + generator.randint(-2, 1), generator.getrandbits(23))
        elif choice == 2:
            a = pack(generator.getrandbits(1), 127 + generator.randint(-5, 5), 0x7FFFFF)
            b = pack(0, 127, 0x7FFFFF)
            c = pack(generator.getrandbits(1), 127 + generator.randint(-30, 5), generator.getrandbits(23))
        else:
            a = normal(generator, -5, 5)
            b = normal(generator, -5, 5)
            c = pack(generator.getrandbits(1), exponent_of(a) + exponent_of(b) - 127 - 23, generator.getrandbits(23))
        yield a, b, c


def ties(generator, count):
    for _ in range(count):
        choice = generator.randrange(3)
        if choice == 0:
            a = pack(generator.getrandbits(1), 127 + generator.randint(-10, 10), short_mantissa(generator, 12))
            b = pack(generator.getrandbits(1), 127 + generator.randint(-10, 10), short_mantissa(generator, 12))
            c = NEGATIVE_ZERO if generator.getrandbits(1) else 0
        elif choice == 1:
            a = normal(generator, -10, 10)
            b = ONE
            c = pack(generator.getrandbits(1), exponent_of(a) - 24, short_mantissa(generator, generator.randint(0, 4)))
        else:
            a = pack(generator.getrandbits(1), 127 + generator.randint(-10, 10), short_mantissa(generator, 12))
            b = pack(generator.getrandbits(1), 127 + generator.randint(-10, 10), short_mantissa(generator, 12))
            offset = exponent_of(a) + exponent_of(b) - 127 - 25 - generator.randint(0, 3)
            c = pack(generator.getrandbits(1), max(1, offset), short_mantissa(generator, generator.randint(0, 3)))
        yield a, b, c


def sticky_borrow(generator, count):
    # odd 13-bit and 12-bit significands give a product that often ends exactly on a tie
    for _ in range(count):
        sign = generator.getrandbits(1)
        a = pack(sign, 127 + generator.randint(-10, 10), (generator.getrandbits(11) << 12) | (1 << 11))
        b = pack(generator.getrandbits(1), 127 + generator.randint(-10, 10), (generator.getrandbits(10) << 13) | (1 << 12))
        sign_c = (a ^ b) >> 31 ^ (1 if generator.randrange(4) else 0)
        distance = generator.randint(20, 60)
        c = pack(sign_c, exponent_of(a) + exponent_of(b) - 127 - distance, generator.getrandbits(23))
        yield a, b, c


def overflow(generator, count):
    for _ in range(count):
        choice = generator.randrange(3)
        if choice == 0:
            total = 127 + 127 + generator.randint(-2, 2)
            exponent_a = generator.randint(total - 254, 254) if total > 254 else generator.randint(1, total - 1)
            a = pack(generator.getrandbits(1), exponent_a, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), min(254, max(1, total - exponent_a)), generator.getrandbits(23))
            c = normal(generator, 100, 127) if generator.getrandbits(1) else normal(generator)
        elif choice == 1:
            a = MAXIMUM | (generator.getrandbits(1) << 31)
            b = ONE
            c = pack(generator.getrandbits(1), 254 - 24 + generator.randint(-1, 1), generator.getrandbits(23))
        else:
            a = pack(generator.getrandbits(1), 254, generator.getrandbits(23))
            b = pack(0, 127 + generator.randint(0, 2), generator.getrandbits(23))
            c = pack(generator.getrandbits(1), 254, generator.getrandbits(23))
        yield a, b, c


def underflow(generator, count):
    for _ in range(count):
        choice = generator.randrange(4)
        if choice == 0:
            total = 1 + 127 + generator.randint(-2, 1)
            exponent_a = generator.randint(1, total - 1)
            a = pack(generator.getrandbits(1), exponent_a, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), total - exponent_a, generator.getrandbits(23))
            c = 0 if generator.getrandbits(1) else NEGATIVE_ZERO
        elif choice == 1:
            a = pack(generator.getrandbits(1), generator.randint(1, 3), generator.getrandbits(23))
            b = ONE
            c = pack(generator.getrandbits(1), generator.randint(1, 3), generator.getrandbits(23))
        elif choice == 2:
            a = pack(generator.getrandbits(1), 1, 0x7FFFFF - generator.getrandbits(2))
            b = pack(0, 126, 0x7FFFFF - generator.getrandbits(2))
            c = 0
        else:
            total = 1 + 127 + generator.randint(-1, 2)
            exponent_a = generator.randint(1, total - 1)
            a = pack(generator.getrandbits(1), exponent_a, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), total - exponent_a, generator.getrandbits(23))
            c = pack(generator.getrandbits(1), generator.randint(1, 2), generator.getrandbits(23))
        yield a, b, c


def zeros(generator, count):
    values = [0, NEGATIVE_ZERO, 0x00000001, 0x807FFFFF]
    for _ in range(count):
        a = generator.choice(values) if generator.getrandbits(1) else normal(generator)
        b = generator.choice(values) if generator.getrandbits(1) else normal(generator)
        c = generator.choice(values) if generator.getrandbits(1) else normal(generator)
        yield a, b, c
    for a in values:
        for b in values:
            for c in values:
                yield a, b, c


def infinities(generator, count):
    values = [INFINITY, INFINITY | 0x80000000, 0, NEGATIVE_ZERO, ONE, ONE | 0x80000000, MAXIMUM, 0x00000001]
    for a in values:
        for b in values:
            for c in values:
                yield a, b, c
    for _ in range(count):
        yield generator.choice(values), normal(generator), generator.choice(values)


def nans(generator, count):
    for _ in range(count):
        operands = [normal(generator), normal(generator), normal(generator)]
        for position in range(3):
            choice = generator.randrange(4)
            if choice == 0:
                operands[position] = nan(generator)
            elif choice == 1:
                operands[position] = INFINITY | (generator.getrandbits(1) << 31)
            elif choice == 2:
                operands[position] = generator.getrandbits(1) << 31
        yield tuple(operands)


def subnormals(generator, count):
    for _ in range(count):
        operands = [normal(generator), normal(generator), normal(generator)]
        operands[generator.randrange(3)] = subnormal(generator)
        if generator.getrandbits(1):
            operands[generator.randrange(3)] = subnormal(generator)
        yield tuple(operands)


def alignment(generator, count):
    for _ in range(count):
        a = normal(generator, -20, 20)
        b = normal(generator, -20, 20)
        distance = generator.randint(-32, 110)
        c = pack(generator.getrandbits(1), 1, generator.getrandbits(23))
        yield a, b, with_exponent(c, exponent_of(a) + exponent_of(b) - 127 - distance)


def pure_operations(generator, count):
    for _ in range(count):
        if generator.getrandbits(1):
            yield normal(generator, -60, 60), normal(generator, -60, 60), NEGATIVE_ZERO
        else:
            a = normal(generator)
            yield a, ONE, with_exponent(normal(generator), exponent_of(a) + generator.randint(-26, 26))


GROUPS = [
    (random_normals, 3000),
    (random_patterns, 2000),
    (near_cancellation, 3000),
    (rounding_carries, 2000),
    (ties, 2000),
    (sticky_borrow, 1000),
    (overflow, 1000),
    (underflow, 2000),
    (zeros, 500),
    (infinities, 200),
    (nans, 500),
    (subnormals, 1000),
    (alignment, 2000),
    (pure_operations, 1000),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=32)
    parser.add_argument("--scale", type=int, default=1, help="multiply the number of cases of every group")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "fma32", "vectors.hex"))
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = []
    for group, count in GROUPS:
        for a, b, c in group(generator, count * arguments.scale):
            cases.append((a, b, c, fma(a, b, c)))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("// generated by tests/gen_fma32_cases.py --seed %d, do not edit\n" % arguments.seed)
        output.write("// first word: case count, then a b c expected\n")
        output.write("%032x\n" % len(cases))
        for case in cases:
            output.write("%08x%08x%08x%08x\n" % case)


if __name__ == "__main__":
    main()
