#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsp_model as model
from fp32 import b2f, f2b

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PULSE_TAPS = {5: 1.0, 6: 0.5, 9: -0.25}
OTHER_PULSE_TAPS = {3: 1.0, 11: -0.5j}

ONE = 0x3F800000
MIN_NORMAL = 0x00800000
QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN = 0x80000000

# code, size, taps, in_exponent, out_exponent, input scale (an exponent selects INT16 on its side)
# The format pairs run II II IF II FI II FF IF IF FI IF FF FI FI FF FF II, so each follows each once.
MIX_STEPS = [
    (model.FFT, 64, 0, -15, -12, 6000),
    (model.CMUL, 16, 0, 0, 1, 20000),
    (model.FIR, 64, 7, -15, None, 6000),
    (model.CORR, 32, 13, -20, -19, 6000),
    (model.IFFT, 128, 0, None, -10, 1.0),
    (model.PULSE, 256, 0, -15, -7, 6000),
    (model.CMUL, 256, 0, None, None, 1000.0),
    (model.FFT, 512, 0, 3, None, 6000),
    (model.IFFT, 16, 0, -128, None, 6000),
    (model.FIR, 128, 5, None, -2, 1000.0),
    (model.CMUL, 64, 0, 100, None, 6000),
    (model.CORR, 64, 3, None, None, 0.001),
    (model.FFT, 256, 0, None, -16, 0.01),
    (model.PULSE, 256, 0, None, 5, 1000.0),
    (model.IFFT, 32, 0, None, None, 1e6),
    (model.FIR, 16, 13, None, None, 1.0),
    (model.FFT, 16, 0, 4, 6, 6000),
]

TONE_SIZE = 2048
TONE_BIN = 355
TONE_AMPLITUDE = 32740
TONE_NOISE = 4.0

EDGE_VALUES = (-32768, 32767, 0, 1, -1)
EDGE_FACTORS = ((0.0, 1.0), (-1.0, 0.0), (0.5, 0.0), (2.0, 0.0), (1.0, 1.0), (0.0, -1.0), (-1.0, -1.0), (0.25, -0.5))
EDGE_IN_EXPONENTS = (-128, -127, -126, -112, 0, 112, 113, 127)
EDGE_OUT_EXPONENTS = (-128, -3, 0, 11, 127)
EDGE_ROUND_TRIPS = ((-128, -128), (-126, -126), (-15, 0), (0, 11), (0, -3), (113, 113), (127, 127))
EDGE_TIES = (0.5, 1.5, 2.5, -0.5, 32766.5, 32767.5, -32768.5, -1.5, -2.5, 3.5, 4.5, 16383.5, -16384.5, 1000.5)
EDGE_NEAR_TIES = (0.5 - 2.0 ** -25, 0.5 + 2.0 ** -23, -0.5 - 2.0 ** -23, 32767.5 - 2.0 ** -9, -32768.5 + 2.0 ** -9,
                  1.0, -1.0, 2.0)
EDGE_SATURATION = (32768.0, -32769.0, 65535.75, -1e6, 2.0 ** 20, -2.0 ** 30)
EDGE_SPECIALS = (QUIET_NAN, 0x7F800001, 0xFFC00000, INFINITY, INFINITY | SIGN, 0, SIGN, 0x00000001, 0x807FFFFF,
                 0x00400000, MIN_NORMAL, MIN_NORMAL | SIGN, 0x7F7FFFFF, 0xFF7FFFFF)

# SATURATED: values in range and out of range at output exponent 0, and the order of the single-part frame's beats
IN_RANGE = (32767.0, -32768.0, -32768.5, 32767.25, -32768.25, 0.0, 32766.5, -1.5, 32767.49, -32768.49)
OVER = (32767.5, 32768.0, 40000.0, 1e6, 2.0 ** 127, 32767.51)
UNDER = (-32768.6, -32769.0, -32768.51, -40000.0, -1e9, -2.0 ** 127)
SINGLE_PART_ORDER = "SNSSNSNNSSSNSNNSNNSSNSNSSNNSNNSN"

# Parts at the edges of the converter's flag terms, at output exponent 0. The first three and the powers of two lie
# below -32768 and saturate. The last two vanish to 0 although the rounding sum carries into bit 15.
CONVERTER_PARTS = (-49152.0, -32768.50390625, -32768.75) + tuple(-2.0 ** k for k in range(16, 23)) + \
    (0.5 - 2.0 ** -17, 2.0 ** -17 - 2.0 ** -33)


def to_bits(values):
    return [(f2b(float(v.real)), f2b(float(v.imag))) for v in values]


def random_samples(rng, count, scale=1.0):
    values = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * (scale / np.sqrt(2.0))
    return to_bits(values)


def pulse_spectrum(size, taps):
    reference = np.zeros(size, dtype=complex)
    for delay, amplitude in taps.items():
        reference[delay] = amplitude
    return to_bits(np.fft.fft(reference))


def impulse_with_noise(rng, size, position=1, noise=1e-3):
    values = (rng.standard_normal(size) + 1j * rng.standard_normal(size)) * noise
    values[position] += 1.0
    return to_bits(values)


def log2(size):
    return size.bit_length() - 1


def halved_twiddles():
    return [(f2b(b2f(re) * 0.5), f2b(b2f(im) * 0.5)) for re, im in model.twiddle_table()]


def int16_noise(rng, count, deviation):
    values = np.clip(np.rint(rng.standard_normal((count, 2)) * deviation), -32768, 32767)
    return [(int(re), int(im)) for re, im in values]


def int16_tone(rng, size, position, amplitude, noise):
    phase = 2.0 * np.pi * position * np.arange(size) / size
    values = amplitude * np.exp(1j * phase) + (rng.standard_normal(size) + 1j * rng.standard_normal(size)) * noise
    parts = np.clip(np.rint([values.real, values.imag]), -32768, 32767)
    return [(int(re), int(im)) for re, im in parts.T]


class Case:
    def __init__(self, name, int16=False, readme=None):
        self.name = name
        self.int16 = int16
        self.readme = readme
        self.steps = []

    def load_twiddles(self, table=None):
        self.steps.append((model.LOAD_TWIDDLE, 0, 0, model.twiddle_table() if table is None else table, None, None))

    def load_coefficients(self, values):
        self.steps.append((model.LOAD_COEF, log2(len(values)), 0, values, None, None))

    def kernel(self, code, samples, taps=0, in_exponent=None, out_exponent=None):
        # an exponent selects the INT16 format for its side of the descriptor
        self.steps.append((code, log2(len(samples)), taps, samples, in_exponent, out_exponent))

    def streams(self):
        descs = []
        beats = []
        last = len(self.steps) - 1
        for tag, (code, size_log2, taps, samples, in_exponent, out_exponent) in enumerate(self.steps):
            in_format = model.FP32_FORMAT if in_exponent is None else model.INT16_FORMAT
            out_format = model.FP32_FORMAT if out_exponent is None else model.INT16_FORMAT
            descs.append(model.descriptor(code, size_log2, tag, taps, irq_on_done=(tag == last),
                                          in_format=in_format, out_format=out_format,
                                          in_exponent=in_exponent or 0, out_exponent=out_exponent or 0))
            if in_format == model.INT16_FORMAT:
                beats += model.pack_int16_beats(samples)
            else:
                beats += model.pack_beats(samples)
        return descs, beats


def special_cmul_pairs(rng):
    # operand pairs aimed at the element's special cases, each as x = (re, im), c = (re, im)
    tiny = 0x1F800000
    pairs = [
        ((0, 0), (ONE, 0)),
        ((SIGN, SIGN), (ONE, SIGN)),
        ((SIGN, 0), (SIGN, SIGN)),
        ((0x3FC00000, 0x3FC00000), (0x40000000, 0x40000000)),
        ((0xBFC00000, 0x3FC00000), (0x40000000, 0xC0000000)),
        ((0x40400000, 0x40000000), (0x40000000, 0x40400000)),
        ((INFINITY, 0), (ONE, 0)),
        ((INFINITY, 0), (0, 0)),
        ((INFINITY | SIGN, ONE), (ONE, ONE)),
        ((INFINITY, INFINITY), (ONE, SIGN | ONE)),
        ((ONE, 0), (INFINITY, INFINITY | SIGN)),
        ((QUIET_NAN, ONE), (ONE, ONE)),
        ((0x7F800001, 0), (ONE, 0)),
        ((ONE, 0xFFC00001), (ONE, ONE)),
        ((ONE, ONE), (0x7FFFFFFF, 0)),
        ((0xFFBFFFFF, 0x7FA00000), (0, 0)),
        ((0x00000001, ONE), (ONE, ONE)),
        ((0x807FFFFF, 0x00400000), (ONE, ONE)),
        ((ONE, ONE), (0x00000001, 0x80000001)),
        ((0x7F000000, 0), (0x7F000000, 0)),
        ((0x7F7FFFFF, 0x7F7FFFFF), (0x40000000, 0xC0000000)),
        ((0xFF000000, 0x7F000000), (0x7F000000, 0x7F000000)),
        ((0x7F7FFFFF, 0x7F7FFFFF), (ONE, SIGN | ONE)),
        ((0x3F7FFFFF, 0), (MIN_NORMAL, 0)),
        ((0x3F7FFFFF, 0), (MIN_NORMAL + 1, 0)),
        ((ONE, 0), (MIN_NORMAL, MIN_NORMAL | SIGN)),
        ((0x3F800001, 0), (MIN_NORMAL, 0)),
        ((tiny, tiny), (tiny, tiny)),
        ((tiny, 0x1F800001), (0x20000000, tiny)),
        ((0x3F7FFFFF | SIGN, 0), (MIN_NORMAL, 0)),
        ((0x3F7FFFFF | SIGN, 0), (MIN_NORMAL + 1, 0)),
        ((0x20000000, 0x20000000), (0x1F000000, 0x9F000000)),
        ((0x40490FDB, 0x40490FDB), (0x40490FDB, 0x40490FDB)),
        ((0x40490FDB, 0xC0490FDB), (0x40490FDB, 0x40490FDB)),
    ]
    pool = [0, SIGN, ONE, ONE | SIGN, INFINITY, INFINITY | SIGN, QUIET_NAN, 0x7F800001, 0xFFC12345,
            0x00000001, 0x807FFFFF, MIN_NORMAL, MIN_NORMAL | SIGN, 0x7F7FFFFF, 0xFF7FFFFF,
            0x1F800000, 0x9F800000, 0x5F800000, 0x3F7FFFFF, 0x3FC00000, 0xBFC00000]
    while len(pairs) < 192:
        x = (int(rng.choice(pool)), int(rng.choice(pool)))
        c = (int(rng.choice(pool)), int(rng.choice(pool)))
        pairs.append((x, c))
    while len(pairs) < 256:
        x, c = random_samples(rng, 2)
        pairs.append((x, c))
    return [x for x, _ in pairs], [c for _, c in pairs]


def edge_coefficients():
    # the first half multiplies by exactly 1.0, the second half cycles through simple factors
    factors = [EDGE_FACTORS[n % len(EDGE_FACTORS)] for n in range(32)]
    return [(ONE, 0)] * 32 + [(f2b(re), f2b(im)) for re, im in factors]


def int16_edge_samples():
    pairs = [(re, im) for re in EDGE_VALUES for im in EDGE_VALUES]
    pairs += [(2, -2), (-2, 2), (16384, -16384), (-32767, 3), (12345, -23456), (-1, 2), (0x4000, 0x3FFF)]
    extended = EDGE_VALUES + (2, -2)
    pairs += [(extended[n % 7], extended[(n // 7 + 3 * n) % 7]) for n in range(32)]
    return pairs


def int16_round_trip_samples():
    return [(-32768, 32767), (1, -1), (0, 2), (-2, 16384), (-16384, 1024), (3072, -1024), (-3072, 5120),
            (1023, 1025), (-32767, 0x6000), (0x2000, -0x2000), (32767, 32767), (-32768, -32768),
            (7, -7), (12, -12), (0x5555, -0x5556), (256, -255)]


def fp32_edge_samples(exponent):
    scaled = [f2b(value * 2.0 ** exponent) for value in EDGE_TIES + EDGE_NEAR_TIES + EDGE_SATURATION]
    pairs = [(scaled[n], scaled[len(scaled) - 1 - n]) for n in range(len(scaled))]

    # an infinite or NaN part makes the other part NaN through the zero imaginary factor
    pairs += [(INFINITY, 0), (INFINITY | SIGN, 0), (QUIET_NAN, scaled[1]), (0x7F7FFFFF, 0xFF7FFFFF)]
    pool = scaled + list(EDGE_SPECIALS)
    pairs += [(pool[n % len(pool)], pool[(5 * n + 3) % len(pool)]) for n in range(32)]
    return pairs


def filler(n):
    return f2b(IN_RANGE[n % len(IN_RANGE)])


def beat_with(parts):
    # four samples from eight parts, in stream order (sample 0 real, sample 0 imaginary, ...)
    return [(parts[2 * j], parts[2 * j + 1]) for j in range(4)]


def single_part_beats():
    # each part position saturates alone once above and once below the range, between beats that stay in range
    beats = []
    saturating = 0
    for n, kind in enumerate(SINGLE_PART_ORDER):
        parts = [filler(n + p) for p in range(8)]
        if kind == "S":
            position = saturating // 2
            values = UNDER if saturating % 2 else OVER
            parts[position] = f2b(values[position % len(values)])
            saturating += 1
        beats += beat_with(parts)
    return beats


def scaled(values, exponent):
    return [f2b(value * 2.0 ** exponent) for value in values]


def corner_beats(exponent):
    # The limits and rounding corners, then an infinity of each sign, whose sample's other part turns NaN through the
    # factor. A saturating beat holds one part out of range. At exponent 113 the range ends below 2^15, so -32767.5,
    # which rounds to -32768, stands for the lower limit.
    low = -32768.5 if exponent < 113 else -32767.5
    limit = -32768.0 if exponent < 113 else -32767.0
    rows = [
        [low, limit] * 4,
        [32767.0, limit] * 4,
        [np.nan] * 8,
        [32767.0, limit, np.inf, limit, 32767.0, limit, 32767.0, limit],
        [32767.0, limit, 32767.0, limit, 32767.0, -np.inf, 32767.0, limit],
        [low] * 7 + [-32768.6 if exponent < 113 else -np.inf],
        [32767.5] + [32767.49] * 7,
        [low + 0.01, limit] * 4,
    ]
    return [beat_with(scaled(row, exponent)) for row in rows]


def converter_beats(exponent):
    # one part of CONVERTER_PARTS in each beat, at every part position in turn, and every fourth beat in range
    fillers = scaled(IN_RANGE, exponent)
    parts = iter(scaled(CONVERTER_PARTS, exponent))
    beats = []
    for n in range(16):
        row = [fillers[(n + p) % len(fillers)] for p in range(8)]
        if n % 4 != 3:
            row[n % 8] = next(parts)
        beats += beat_with(row)
    return beats


def every_beat_saturates():
    beats = []
    for n in range(16):
        parts = [filler(n + p) for p in range(8)]
        parts[(3 * n) % 8] = f2b((OVER if n % 2 else UNDER)[n % 6])
        beats += beat_with(parts)
    return beats


def build_cases():
    cases = []

    case = Case("fft_sizes")
    rng = np.random.default_rng(101)
    case.load_twiddles()
    for size_log2 in range(4, 12):
        case.kernel(model.FFT, random_samples(rng, 1 << size_log2))
    cases.append(case)

    case = Case("ifft_sizes")
    rng = np.random.default_rng(102)
    case.load_twiddles()
    for size_log2 in range(4, 12):
        case.kernel(model.IFFT, random_samples(rng, 1 << size_log2))
    cases.append(case)

    case = Case("workload")
    rng = np.random.default_rng(103)
    case.load_twiddles()
    for _ in range(4):
        case.kernel(model.FFT, random_samples(rng, 2048))
    cases.append(case)

    case = Case("fir")
    rng = np.random.default_rng(104)
    case.load_coefficients(random_samples(rng, 8))
    case.kernel(model.FIR, random_samples(rng, 64), taps=7)
    case.kernel(model.FIR, random_samples(rng, 16), taps=1)
    cases.append(case)

    case = Case("corr")
    rng = np.random.default_rng(105)
    case.load_coefficients(random_samples(rng, 16))
    case.kernel(model.CORR, random_samples(rng, 128), taps=13)
    cases.append(case)

    case = Case("cmul")
    rng = np.random.default_rng(106)
    samples, coefficients = special_cmul_pairs(rng)
    case.load_coefficients(coefficients)
    case.kernel(model.CMUL, samples)
    cases.append(case)

    case = Case("pulse")
    rng = np.random.default_rng(107)
    case.load_twiddles()
    for size in (2048, 1024, 512):
        case.load_coefficients(pulse_spectrum(size, PULSE_TAPS))
        case.kernel(model.PULSE, impulse_with_noise(rng, size))
    cases.append(case)

    case = Case("table_reload")
    rng = np.random.default_rng(108)
    signal = impulse_with_noise(rng, 256)
    fir_input = random_samples(rng, 32)
    case.load_twiddles()
    case.load_coefficients(pulse_spectrum(256, PULSE_TAPS))
    case.kernel(model.PULSE, signal)
    case.load_coefficients(pulse_spectrum(256, OTHER_PULSE_TAPS))
    case.kernel(model.PULSE, signal)
    case.load_coefficients(random_samples(rng, 8))
    case.kernel(model.FIR, fir_input, taps=5)
    case.load_coefficients(random_samples(rng, 8))
    case.kernel(model.FIR, fir_input, taps=5)

    # each reload below waits behind a kernel in group 0 and one in group 1 that read the old table
    case.kernel(model.FFT, random_samples(rng, 256))
    case.kernel(model.IFFT, random_samples(rng, 256))
    case.load_twiddles(halved_twiddles())
    case.kernel(model.FFT, random_samples(rng, 256))
    case.kernel(model.IFFT, random_samples(rng, 256))
    case.load_twiddles()
    case.load_coefficients(random_samples(rng, 256))
    case.kernel(model.FIR, random_samples(rng, 128), taps=7)
    case.kernel(model.CMUL, random_samples(rng, 256))
    case.load_coefficients(pulse_spectrum(256, OTHER_PULSE_TAPS))
    case.kernel(model.FIR, random_samples(rng, 128), taps=5)
    case.kernel(model.PULSE, signal)
    case.load_coefficients(random_samples(rng, 256))
    case.kernel(model.CMUL, random_samples(rng, 256))
    case.kernel(model.FIR, random_samples(rng, 128), taps=7)
    case.load_coefficients(random_samples(rng, 8))
    case.kernel(model.FIR, fir_input, taps=7)
    cases.append(case)

    case = Case("filter_edges")
    rng = np.random.default_rng(110)
    case.load_coefficients(random_samples(rng, 2048))
    for size, taps in ((2048, 1), (64, 64), (16, 2048), (32, 5)):
        case.kernel(model.FIR, random_samples(rng, size), taps=taps)
        case.kernel(model.CORR, random_samples(rng, size), taps=taps)
    case.kernel(model.CMUL, random_samples(rng, 16))
    case.kernel(model.CMUL, random_samples(rng, 2048))
    cases.append(case)

    case = Case("small")
    rng = np.random.default_rng(109)
    case.load_twiddles()
    for _ in range(3):
        case.kernel(model.FFT, random_samples(rng, 16))
    cases.append(case)

    case = Case("int16_small", int16=True)
    rng = np.random.default_rng(113)
    case.load_twiddles()
    for _ in range(3):
        case.kernel(model.FFT, int16_noise(rng, 16, 2000), in_exponent=0, out_exponent=2)
    cases.append(case)

    case = Case("int16_mix", int16=True)
    rng = np.random.default_rng(111)
    case.load_twiddles()
    case.load_coefficients(pulse_spectrum(256, PULSE_TAPS))
    for code, size, taps, in_exponent, out_exponent, scale in MIX_STEPS:
        if in_exponent is None:
            samples = random_samples(rng, size, scale)
        else:
            samples = int16_noise(rng, size, scale)
        case.kernel(code, samples, taps, in_exponent, out_exponent)
    cases.append(case)

    case = Case("int16_tone", int16=True)
    rng = np.random.default_rng(112)
    tone = int16_tone(rng, TONE_SIZE, TONE_BIN, TONE_AMPLITUDE, TONE_NOISE)
    case.load_twiddles()
    case.kernel(model.FFT, tone, in_exponent=0, out_exponent=11)
    case.kernel(model.IFFT, tone, in_exponent=0, out_exponent=5)
    cases.append(case)

    case = Case("int16_edges", int16=True)
    case.load_coefficients(edge_coefficients())
    for exponent in EDGE_IN_EXPONENTS:
        case.kernel(model.CMUL, int16_edge_samples(), in_exponent=exponent)
    for in_exponent, out_exponent in EDGE_ROUND_TRIPS:
        case.kernel(model.CMUL, int16_round_trip_samples(), in_exponent=in_exponent, out_exponent=out_exponent)
    for exponent in EDGE_OUT_EXPONENTS:
        case.kernel(model.CMUL, fp32_edge_samples(exponent), out_exponent=exponent)
    cases.append(case)

    case = Case("int16_saturation", int16=True, readme=SATURATION_README)
    case.load_coefficients([(ONE, 0)] * 128)
    case.kernel(model.CMUL, single_part_beats(), out_exponent=0)
    for exponent in (0, 113, -20):
        beats = corner_beats(exponent)
        case.kernel(model.CMUL, sum(beats[:4], []), out_exponent=exponent)
        case.kernel(model.CMUL, sum(beats[4:], []), out_exponent=exponent)
    for exponent in (0, -20, 11):
        case.kernel(model.CMUL, converter_beats(exponent), out_exponent=exponent)
    huge = scaled((3e38, -3e38, 1e6, -1e6, -32768.6, 32767.5), 0) + [INFINITY, INFINITY | SIGN]
    case.kernel(model.CMUL, [(huge[n % 8], huge[(3 * n + 1) % 8]) for n in range(16)])
    case.kernel(model.CMUL, every_beat_saturates(), out_exponent=0)
    case.kernel(model.CMUL, [(filler(n), filler(n + 3)) for n in range(16)], out_exponent=0)
    cases.append(case)
    return cases


README = """.. generated by model/gen_cases.py, do not edit

Test cases
==========

The folders listed below hold stream-level cases for the top-level testbench. The expected
output comes from the bit-exact reference model in model/rsp_model.py.

=============  ==============================================================
file           contents
=============  ==============================================================
desc.hex       one descriptor per line, 16 hex digits ({WORD1, WORD0})
in.hex         every input beat of the case in stream order, 32 hex digits
out.hex        every expected output beat in order, 32 hex digits
counts.hex     descriptors, input beats and output beats, one hex number each
=============  ==============================================================

Beats of an INT16 frame carry four samples, as set by the descriptor's in_format and
out_format. Table loads are always FP32.

Descriptor tags count from 0 within a case, and only the last descriptor of a case has
irq_on_done set.

=============  ==============================================================
case           contents
=============  ==============================================================
fft_sizes      twiddle load, then one FFT of every size from 16 to 2048 points
ifft_sizes     twiddle load, then one IFFT of every size from 16 to 2048 points
workload       twiddle load, then four 2048-point FFTs
fir            8 taps, FIR of 64 samples with 7 taps, FIR of 16 samples with 1 tap
corr           16 taps, correlation of 128 samples with 13 taps
cmul           complex multiply of 256 samples, operands rich in special values
pulse          pulse compression at 2048, 1024 and 512 points, each after its own
               reference spectrum (peak at n = 6, value N)
table_reload   a table load between two kernels of each pair, for the spectrum and
               for the FIR taps, then twiddle and coefficient reloads queued behind
               a kernel in each group that still reads the old table: FFT and
               IFFT (twiddles halved, then restored), FIR and CMUL, FIR and
               PULSE, CMUL and FIR
filter_edges   2048 coefficients, then FIR and CORR each with 1 tap on 2048 samples,
               64 taps on 64, 2048 taps on 16 (taps beyond the frame) and 5 taps
               on 32, then complex multiply at 16 and 2048 points
small          twiddle load, then three 16-point FFTs
int16_small    twiddle load, then three 16-point FFTs with INT16 input and output
               (output exponent 2), the INT16 revision's reset traffic
int16_mix      twiddle load and a 256-point pulse spectrum, then 17 kernels of every
               type from 16 to 512 points, in which each of the four combinations
               of input and output format follows each combination at least
               once, with exponents of both signs
int16_tone     a 2048-point INT16 tone at bin 355 (amplitude 32,740 with 4 LSB
               of noise), through an FFT at output exponent 11 and an IFFT at
               output exponent 5
int16_edges    complex multiply at 64 and 16 points with coefficients 1.0 and
               other simple factors: INT16 edge values at input exponents from
               -128 to 127, INT16 round trips, and FP32 ties, saturation and
               special values at output exponents from -128 to 127
=============  ==============================================================
"""

SATURATION_README = """.. generated by model/gen_cases.py, do not edit

SATURATED cases
===============

IRQ_STATUS bit 4 (SATURATED) of the INT16 ECO1 revision is set by an INT16 output beat in
which one of the eight parts is an infinity or rounds outside -32,768 to 32,767. A NaN
never sets it, and FP32 output beats never do. Every INT16 case folder holds the expected
flags in saturated.hex, one line per output beat of out.hex, 1 for a beat that sets
SATURATED and 0 for one that does not.

The case int16_saturation loads 128 coefficients of 1.0 and then runs complex multiplies
of FP32 input, so each output part is its input part scaled by the output exponent.

==========  ==================================================================
descriptor  contents
==========  ==================================================================
1           128 points at output exponent 0, in which each of the eight part
            positions of a beat saturates alone, above and below the range,
            between beats that stay in range
2 to 7      two frames of 16 points at each of the output exponents 0, 113
            and -20, with the limits, the rounding corners, NaN and an
            infinity of each sign
8 to 10     64 points at each of the output exponents 0, -20 and 11, one part
            per beat at the edge of a term of the converter's flag:
            -49,152, -32,768.50390625, -32,768.75, the negative powers of two
            from 2^16 to 2^22, and 0.5 - 2^-17 and 2^-17 - 2^-33, which
            round to 0 although their rounding sum carries into bit 15
11          16 points of FP32 output with huge values and infinities
12          64 points at output exponent 0 in which every beat saturates
13          16 points at output exponent 0 that stay in range
==========  ==================================================================
"""


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    descs, beats = case.streams()
    tile = model.Tile()
    outputs = model.run_descriptors(descs, beats, tile=tile, int16=case.int16)
    with open(os.path.join(directory, "desc.hex"), "w") as handle:
        handle.writelines("%016x\n" % value for value in descs)
    with open(os.path.join(directory, "in.hex"), "w") as handle:
        handle.writelines("%032x\n" % value for value in beats)
    with open(os.path.join(directory, "out.hex"), "w") as handle:
        handle.writelines("%032x\n" % value for value in outputs)
    with open(os.path.join(directory, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (len(descs), len(beats), len(outputs)))
    if case.int16:
        with open(os.path.join(directory, "saturated.hex"), "w") as handle:
            handle.writelines("%d\n" % flag for flag in tile.saturated)
    if case.readme:
        with open(os.path.join(directory, "README.rst"), "w") as handle:
            handle.write(case.readme)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output-dir", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names (all when omitted)")
    args = parser.parse_args()

    os.makedirs(args.output_dir, exist_ok=True)
    with open(os.path.join(args.output_dir, "README.rst"), "w") as handle:
        handle.write(README)
    for case in build_cases():
        if args.cases and case.name not in args.cases:
            continue
        write_case(case, os.path.join(args.output_dir, case.name))
        print("wrote " + case.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
