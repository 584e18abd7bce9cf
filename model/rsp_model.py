import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout
from fp32 import b2f, f2b, fma, fp32_to_int16, int16_saturates, int16_to_fp32

ONE = 0x3F800000
NEG_ZERO = 0x80000000
POS_ZERO = 0x00000000
SIGN = 0x80000000
ZERO_SAMPLE = (POS_ZERO, POS_ZERO)

FFT = 0
IFFT = 1
FIR = 2
CORR = 3
CMUL = 4
PULSE = 5
LOAD_TWIDDLE = 8
LOAD_COEF = 9

FP32_FORMAT = 0
INT16_FORMAT = 1

COMPUTE_KERNELS = (FFT, IFFT, FIR, CORR, CMUL, PULSE)
TWIDDLE_BEATS = 256
MAX_TAPS = 2048


def negate(value):
    return value ^ SIGN


def complex_product(sample, factor):
    x_re, x_im = sample
    w_re, w_im = factor
    p = fma(x_im, w_im, NEG_ZERO)
    a_re = fma(x_re, w_re, negate(p))
    q = fma(x_im, w_re, NEG_ZERO)
    a_im = fma(x_re, w_im, q)
    return a_re, a_im


def add(u, v):
    return fma(u, ONE, v)


def sub(u, v):
    return fma(u, ONE, negate(v))


def radix4(x0, a1, a2, a3, inverse):
    t0 = (add(x0[0], a2[0]), add(x0[1], a2[1]))
    t1 = (sub(x0[0], a2[0]), sub(x0[1], a2[1]))
    t2 = (add(a1[0], a3[0]), add(a1[1], a3[1]))
    t3 = (sub(a1[0], a3[0]), sub(a1[1], a3[1]))
    y0 = (add(t0[0], t2[0]), add(t0[1], t2[1]))
    y2 = (sub(t0[0], t2[0]), sub(t0[1], t2[1]))
    y1 = (add(t1[0], t3[1]), sub(t1[1], t3[0]))
    y3 = (sub(t1[0], t3[1]), add(t1[1], t3[0]))
    if inverse:
        return y0, y3, y2, y1
    return y0, y1, y2, y3


def radix2(x0, a1):
    return (add(x0[0], a1[0]), add(x0[1], a1[1])), (sub(x0[0], a1[0]), sub(x0[1], a1[1]))


def twiddle_table():
    table = []
    for k in range(layout.QUARTER):
        angle = 2.0 * math.pi * k / layout.TABLE_SIZE
        table.append((f2b(math.cos(angle)), f2b(-math.sin(angle))))
    return table


def twiddle(table, exponent, inverse):
    quadrant, index = layout.twiddle_index(exponent)
    re, im = table[index]
    if quadrant == 1:
        re, im = im, negate(re)
    elif quadrant == 2:
        re, im = negate(re), negate(im)
    elif quadrant == 3:
        re, im = negate(im), re
    if inverse:
        im = negate(im)
    return re, im


_stage_plans = {}


def stage_plan(log2n, transposed):
    """Per stage: radix, place value and (base, twiddle exponents of inputs 1..r-1) of every butterfly."""
    key = (log2n, transposed)
    if key not in _stage_plans:
        radix_list = layout.radices(log2n)
        places = layout.place_values(log2n)
        plan = []
        for stage in layout.stage_sequence(log2n, transposed):
            radix = radix_list[stage]
            butterflies = []
            for base in layout.butterfly_bases(log2n, stage):
                exponents = [layout.twiddle_exponent(log2n, stage, base, j, transposed) for j in range(1, radix)]
                butterflies.append((base, exponents))
            plan.append((radix, places[stage], butterflies))
        _stage_plans[key] = plan
    return _stage_plans[key]


def run_stages(memory, log2n, table, transposed, inverse):
    cache = {}

    def factor(exponent):
        if exponent not in cache:
            cache[exponent] = twiddle(table, exponent, inverse)
        return cache[exponent]

    for radix, place, butterflies in stage_plan(log2n, transposed):
        for base, exponents in butterflies:
            addresses = [base + j * place for j in range(radix)]
            x0 = memory[addresses[0]]
            products = [complex_product(memory[a], factor(e)) for a, e in zip(addresses[1:], exponents)]
            if radix == 4:
                results = radix4(x0, *products, inverse)
            else:
                results = radix2(x0, products[0])
            for address, value in zip(addresses, results):
                memory[address] = value


def check_size(samples):
    log2n = len(samples).bit_length() - 1
    if len(samples) != 1 << log2n or not 4 <= log2n <= 11:
        raise ValueError("size must be a power of two from 16 to 2048")
    return log2n


def unload_reversed(memory, log2n):
    return [memory[p] for p in layout.inverse_reverse_table(log2n)]


def fft(samples, table):
    log2n = check_size(samples)
    memory = list(samples)
    run_stages(memory, log2n, table, transposed=False, inverse=False)
    return unload_reversed(memory, log2n)


def ifft(samples, table):
    log2n = check_size(samples)
    memory = list(samples)
    run_stages(memory, log2n, table, transposed=False, inverse=True)
    return unload_reversed(memory, log2n)


def pulse(samples, spectrum, table):
    log2n = check_size(samples)
    memory = list(samples)
    run_stages(memory, log2n, table, transposed=False, inverse=False)
    reverse = layout.reverse_table(log2n)
    memory = [complex_product(memory[p], spectrum[reverse[p]]) for p in range(len(memory))]
    run_stages(memory, log2n, table, transposed=True, inverse=True)
    return memory


def cmul(samples, coefficients):
    check_size(samples)
    return [complex_product(x, c) for x, c in zip(samples, coefficients)]


def fir(samples, taps):
    check_size(samples)
    outputs = [None] * len(samples)
    for n in reversed(range(len(samples))):
        acc_a = acc_b = acc_c = acc_d = NEG_ZERO
        for k, (h_re, h_im) in enumerate(taps):
            x_re, x_im = samples[n - k] if n >= k else ZERO_SAMPLE
            acc_a = fma(x_re, h_re, acc_a)
            acc_b = fma(negate(x_im), h_im, acc_b)
            acc_c = fma(x_re, h_im, acc_c)
            acc_d = fma(x_im, h_re, acc_d)
        outputs[n] = (add(acc_a, acc_b), add(acc_c, acc_d))
    return outputs


def corr(samples, taps):
    check_size(samples)
    size = len(samples)
    outputs = []
    for n in range(size):
        acc_a = acc_b = acc_c = acc_d = NEG_ZERO
        for k, (h_re, h_im) in enumerate(taps):
            x_re, x_im = samples[n + k] if n + k < size else ZERO_SAMPLE
            acc_a = fma(x_re, h_re, acc_a)
            acc_b = fma(x_im, h_im, acc_b)
            acc_c = fma(negate(x_re), h_im, acc_c)
            acc_d = fma(x_im, h_re, acc_d)
        outputs.append((add(acc_a, acc_b), add(acc_c, acc_d)))
    return outputs


# stream and descriptor formats

def pack_sample(sample):
    return (sample[0] & 0xFFFFFFFF) | ((sample[1] & 0xFFFFFFFF) << 32)


def unpack_sample(word):
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF


def pack_beats(samples):
    return [pack_sample(samples[i]) | (pack_sample(samples[i + 1]) << 64) for i in range(0, len(samples), 2)]


def unpack_beats(beats):
    samples = []
    for beat in beats:
        samples.append(unpack_sample(beat & (2 ** 64 - 1)))
        samples.append(unpack_sample(beat >> 64))
    return samples


def pack_int16_beats(samples):
    beats = []
    for i in range(0, len(samples), 4):
        beat = 0
        for j, (re, im) in enumerate(samples[i:i + 4]):
            beat |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * j)
        beats.append(beat)
    return beats


def unpack_int16_beats(beats):
    samples = []
    for beat in beats:
        for j in range(4):
            word = (beat >> (32 * j)) & 0xFFFFFFFF
            samples.append((word & 0xFFFF, word >> 16))
    return samples


def int16_to_samples(samples, exponent):
    field = exponent & 0xFF
    return [(int16_to_fp32(re, field), int16_to_fp32(im, field)) for re, im in samples]


def samples_to_int16(samples, exponent):
    field = exponent & 0xFF
    return [(fp32_to_int16(re, field), fp32_to_int16(im, field)) for re, im in samples]


def saturated_beats(samples, exponent):
    # one flag for each INT16 output beat of four samples
    field = exponent & 0xFF
    flags = [int16_saturates(re, field) or int16_saturates(im, field) for re, im in samples]
    return [any(flags[i:i + 4]) for i in range(0, len(flags), 4)]


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def descriptor(kernel, log2n=0, tag=0, taps=0, irq_on_done=False,
               in_format=FP32_FORMAT, out_format=FP32_FORMAT, in_exponent=0, out_exponent=0):
    word0 = (kernel & 0xF) | ((log2n & 0xF) << 4) | (int(irq_on_done) << 8)
    word0 |= ((in_format & 1) << 9) | ((out_format & 1) << 10)
    word0 |= ((in_exponent & 0xFF) << 16) | ((out_exponent & 0xFF) << 24)
    word1 = (taps & 0xFFF) | ((tag & 0xFFFF) << 16)
    return (word1 << 32) | word0


def decode_descriptor(value):
    word0 = value & 0xFFFFFFFF
    word1 = value >> 32
    fields = {
        "kernel": word0 & 0xF,
        "log2n": (word0 >> 4) & 0xF,
        "irq_on_done": (word0 >> 8) & 1,
        "in_format": (word0 >> 9) & 1,
        "out_format": (word0 >> 10) & 1,
        "in_exponent": signed_byte((word0 >> 16) & 0xFF),
        "out_exponent": signed_byte((word0 >> 24) & 0xFF),
        "taps": word1 & 0xFFF,
        "tag": word1 >> 16,
    }
    reserved = ((word0 >> 11) & 0x1F) | ((word1 >> 12) & 0xF)
    kernel = fields["kernel"]
    log2n = fields["log2n"]
    valid = reserved == 0
    if kernel in COMPUTE_KERNELS:
        valid = valid and 4 <= log2n <= 11
        if kernel in (FIR, CORR):
            valid = valid and 1 <= fields["taps"] <= MAX_TAPS
    elif kernel == LOAD_COEF:
        valid = valid and 1 <= log2n <= 11
    elif kernel != LOAD_TWIDDLE:
        valid = False

    # the base revision reserves the format fields, the INT16 revision takes them on compute descriptors
    unformatted = ((word0 >> 9) & 0x3) == 0 and (word0 >> 16) == 0
    fields["valid"] = valid and unformatted
    if kernel in COMPUTE_KERNELS:
        input_ok = fields["in_format"] == INT16_FORMAT or fields["in_exponent"] == 0
        output_ok = fields["out_format"] == INT16_FORMAT or fields["out_exponent"] == 0
        fields["int16_valid"] = valid and input_ok and output_ok
    else:
        fields["int16_valid"] = valid and unformatted
    return fields


def valid_in_int16_revision(value):
    return decode_descriptor(value)["int16_valid"]


def input_beats(fields):
    if fields["kernel"] == LOAD_TWIDDLE:
        return TWIDDLE_BEATS
    size = 1 << fields["log2n"]
    return size // 4 if fields["in_format"] == INT16_FORMAT else size // 2


def output_beats(fields):
    if fields["kernel"] not in COMPUTE_KERNELS:
        return 0
    size = 1 << fields["log2n"]
    return size // 4 if fields["out_format"] == INT16_FORMAT else size // 2


class Tile:
    """Stream-level view: descriptors run in order, table loads land in stream order."""

    def __init__(self):
        self.twiddles = None
        self.coefficients = [None] * MAX_TAPS
        self.saturated = []

    def coefficient_slice(self, count):
        values = self.coefficients[:count]
        if any(value is None for value in values):
            raise ValueError("coefficient table read before it was loaded")
        return values

    def run(self, fields, beats):
        kernel = fields["kernel"]
        size = 1 << fields["log2n"]
        if fields["in_format"] == INT16_FORMAT:
            samples = int16_to_samples(unpack_int16_beats(beats), fields["in_exponent"])
        else:
            samples = unpack_beats(beats)
        if kernel == LOAD_TWIDDLE:
            self.twiddles = samples
            return []
        if kernel == LOAD_COEF:
            self.coefficients[:size] = samples
            return []
        if kernel in (FFT, IFFT, PULSE) and self.twiddles is None:
            raise ValueError("twiddle table read before it was loaded")

        if kernel == FFT:
            result = fft(samples, self.twiddles)
        elif kernel == IFFT:
            result = ifft(samples, self.twiddles)
        elif kernel == PULSE:
            result = pulse(samples, self.coefficient_slice(size), self.twiddles)
        elif kernel == CMUL:
            result = cmul(samples, self.coefficient_slice(size))
        elif kernel == FIR:
            result = fir(samples, self.coefficient_slice(fields["taps"]))
        else:
            result = corr(samples, self.coefficient_slice(fields["taps"]))
        if fields["out_format"] == INT16_FORMAT:
            self.saturated += saturated_beats(result, fields["out_exponent"])
            return pack_int16_beats(samples_to_int16(result, fields["out_exponent"]))
        self.saturated += [False] * (len(result) // 2)
        return pack_beats(result)


def run_descriptors(descs, beats, tile=None, int16=False):
    tile = Tile() if tile is None else tile
    outputs = []
    position = 0
    for value in descs:
        fields = decode_descriptor(value)
        if not fields["int16_valid" if int16 else "valid"]:
            raise ValueError("invalid descriptor %016x" % value)
        count = input_beats(fields)
        frame = beats[position:position + count]
        if len(frame) != count:
            raise ValueError("input stream ends inside the frame of descriptor %016x" % value)
        position += count
        outputs += tile.run(fields, frame)
    if position != len(beats):
        raise ValueError("%d input beats left over" % (len(beats) - position))
    return outputs


def to_complex(samples):
    return [complex(b2f(re), b2f(im)) for re, im in samples]


def from_complex(values):
    return [(f2b(v.real), f2b(v.imag)) for v in values]
