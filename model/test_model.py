import json
import os
import random

import numpy as np
import pytest

import gen_cases
import layout
import rsp_model as model
import schedule
from fp32 import f2b, fma, fp32_to_int16, int16_saturates, int16_to_fp32

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
SIZES = [1 << m for m in range(4, 12)]
TABLE = model.twiddle_table()

ONE = 0x3F800000
QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
MIN_NORMAL = 0x00800000
SIGN = 0x80000000


def random_input(size, seed):
    rng = np.random.default_rng(seed)
    return gen_cases.random_samples(rng, size)


def as_array(samples):
    return np.array(model.to_complex(samples))


def relative_error(result, reference):
    return np.max(np.abs(result - reference)) / np.max(np.abs(reference))


# transforms against float64

@pytest.mark.parametrize("size", SIZES)
def test_fft(size):
    samples = random_input(size, size)
    result = as_array(model.fft(samples, TABLE))
    assert relative_error(result, np.fft.fft(as_array(samples))) < 1e-6


@pytest.mark.parametrize("size", SIZES)
def test_ifft(size):
    samples = random_input(size, size + 1)
    result = as_array(model.ifft(samples, TABLE))
    assert relative_error(result, np.fft.ifft(as_array(samples)) * size) < 1e-6


@pytest.mark.parametrize("size", [16, 128, 256])
def test_pulse_small_sizes(size):
    samples = random_input(size, 3)
    spectrum = random_input(size, 4)
    result = as_array(model.pulse(samples, spectrum, TABLE))
    reference = np.fft.ifft(np.fft.fft(as_array(samples)) * as_array(spectrum)) * size
    assert relative_error(result, reference) < 1e-6


@pytest.mark.parametrize("size", [2048, 1024, 512])
def test_pulse_peak(size):
    rng = np.random.default_rng(size)
    signal = gen_cases.impulse_with_noise(rng, size)
    spectrum = gen_cases.pulse_spectrum(size, gen_cases.PULSE_TAPS)
    result = as_array(model.pulse(signal, spectrum, TABLE))

    assert int(np.argmax(np.abs(result))) == 6
    assert abs(result[6] - size) < 0.01 * size
    assert abs(result[7] - 0.5 * size) < 0.01 * size
    assert abs(result[10] + 0.25 * size) < 0.01 * size
    reference = np.fft.ifft(np.fft.fft(as_array(signal)) * as_array(spectrum)) * size
    assert relative_error(result, reference) < 1e-6


# linear kernels against float64

def test_fir():
    samples = random_input(64, 10)
    taps = random_input(16, 11)[:7]
    result = as_array(model.fir(samples, taps))
    reference = np.convolve(as_array(samples), as_array(taps))[:64]
    assert relative_error(result, reference) < 1e-6


def test_fir_taps_longer_than_frame():
    samples = random_input(16, 12)
    taps = random_input(32, 13)[:20]
    result = as_array(model.fir(samples, taps))
    reference = np.convolve(as_array(samples), as_array(taps))[:16]
    assert relative_error(result, reference) < 1e-6


def test_corr():
    samples = random_input(128, 14)
    taps = random_input(16, 15)[:13]
    x = np.concatenate([as_array(samples), np.zeros(13)])
    h = np.conj(as_array(taps))
    reference = np.array([np.dot(h, x[n:n + 13]) for n in range(128)])
    result = as_array(model.corr(samples, taps))
    assert relative_error(result, reference) < 1e-6


def test_cmul():
    samples = random_input(256, 16)
    coefficients = random_input(256, 17)
    result = as_array(model.cmul(samples, coefficients))
    reference = as_array(samples) * as_array(coefficients)
    assert np.max(np.abs(result - reference) / np.abs(reference)) < 3e-7


# exact cases

def test_impulse_spectrum_is_exact():
    for size in SIZES:
        samples = [(ONE, 0)] + [(0, 0)] * (size - 1)
        for re, im in model.fft(samples, TABLE):
            assert re == ONE
            assert im & ~SIGN == 0


def test_complex_product_special_values():
    assert model.complex_product((QUIET_NAN, ONE), (ONE, ONE)) == (QUIET_NAN, QUIET_NAN)
    assert model.complex_product((0x7F800001, 0), (ONE, 0)) == (QUIET_NAN, QUIET_NAN)
    assert model.complex_product((INFINITY, 0), (0, 0)) == (QUIET_NAN, QUIET_NAN)
    assert model.complex_product((INFINITY, 0), (ONE, 0)) == (INFINITY, QUIET_NAN)
    assert model.complex_product((0x7F000000, 0), (0x7F000000, 0)) == (INFINITY, 0)
    assert model.complex_product((0x3FC00000, 0x3FC00000), (0x40000000, 0x40000000)) == (0, 0x40C00000)
    assert model.complex_product((0, 0), (ONE, SIGN)) == (0, 0)
    assert model.complex_product((SIGN, SIGN), (ONE, SIGN)) == (SIGN, 0)


def test_flush_to_zero_boundary():
    below = 0x3F7FFFFF
    assert model.complex_product((below, 0), (MIN_NORMAL, 0))[0] == 0
    assert model.complex_product((below | SIGN, 0), (MIN_NORMAL, 0))[0] == SIGN
    assert model.complex_product((below, 0), (MIN_NORMAL + 1, 0))[0] == MIN_NORMAL
    assert model.complex_product((0x00000001, 0), (ONE, 0)) == (0, 0)


def test_exact_cancellation_gives_positive_zero():
    value = f2b(1.25)
    assert model.sub(value, value) == 0
    assert model.add(value, value ^ SIGN) == 0
    assert model.add(SIGN, SIGN) == SIGN
    assert fma(SIGN, ONE, SIGN) == SIGN


# schedule tables against the model butterfly

def load_schedule(name):
    with open(os.path.join(HERE, name)) as handle:
        return json.load(handle)


def run_schedule(table, inputs, factors):
    values = {}

    def fetch(source):
        if "const" in source:
            return ONE if source["const"] == "one" else SIGN
        if "x" in source:
            value = inputs[source["x"]][0 if source["part"] == "re" else 1]
        elif "w" in source:
            value = factors[source["w"]][0 if source["part"] == "re" else 1]
        else:
            value = values[source["op"]]
        return value ^ SIGN if source["neg"] else value

    for entry in sorted(table["ops"], key=lambda entry: entry["edge"]):
        values[entry["name"]] = fma(fetch(entry["a"]), fetch(entry["b"]), fetch(entry["c"]))
    return {entry["output"]: (values[entry["re"]], values[entry["im"]]) for entry in table["writes"]}


@pytest.mark.parametrize("name,radix", [("schedule_r4.json", 4), ("schedule_r2.json", 2)])
def test_schedule_matches_model(name, radix):
    table = load_schedule(name)
    rng = random.Random(radix)
    for trial in range(200):
        inputs = random_input(radix, trial)
        factors = [None] + [model.twiddle(TABLE, rng.randrange(2048), trial % 2) for _ in range(radix - 1)]
        outputs = run_schedule(table, inputs, factors)
        products = [model.complex_product(x, w) for x, w in zip(inputs[1:], factors[1:])]
        if radix == 4:
            for inverse in (False, True):
                expected = model.radix4(inputs[0], *products, inverse)
                swap = {1: 3, 3: 1} if inverse else {}
                for output, value in outputs.items():
                    assert expected[swap.get(output, output)] == value
        else:
            assert [outputs[0], outputs[1]] == list(model.radix2(inputs[0], products[0]))


@pytest.mark.parametrize("name", ["schedule_r4.json", "schedule_r2.json"])
def test_schedule_timing(name):
    table = load_schedule(name)
    issue = {entry["name"]: entry["edge"] for entry in table["ops"]}
    reads = {entry["input"]: entry["edge"] for entry in table["reads"]}
    twiddles = {entry["input"]: entry["edge"] for entry in table["twiddle_reads"]}
    slots = set()
    for entry in table["ops"]:
        slot = (entry["edge"] % table["ii"], entry["element"])
        assert slot not in slots
        slots.add(slot)
        for port in ("a", "b", "c"):
            source = entry[port]
            if "x" in source:
                assert entry["edge"] >= reads[source["x"]] + 2
            elif "w" in source:
                assert entry["edge"] >= twiddles[source["w"]] + 3
            elif "op" in source:
                assert entry["edge"] >= issue[source["op"]] + table["depth"]
    for entry in table["writes"]:
        assert entry["edge"] >= max(issue[entry["re"]], issue[entry["im"]]) + table["depth"]
    swaps = [{}, {1: 3, 3: 1}] if len(reads) == 4 else [{}]
    for swap in swaps:
        for entry in table["writes"]:
            address = swap.get(entry["output"], entry["output"])
            assert entry["edge"] - reads[address] <= table["loop"] <= 20


def test_bank_map_is_a_bijection_and_spreads_butterflies():
    for log2n in range(4, 12):
        size = 1 << log2n
        seen = {layout.bank_map(p, log2n) for p in range(size)}
        assert len(seen) == size
        places = layout.place_values(log2n)
        for stage, radix in enumerate(layout.radices(log2n)):
            for base in layout.butterfly_bases(log2n, stage):
                banks = {layout.bank_map(base + j * places[stage], log2n)[0] for j in range(radix)}
                assert len(banks) == radix
        inverse = layout.inverse_reverse_table(log2n)
        for n in range(0, size, 2):
            assert layout.bank_map(n, log2n)[0] != layout.bank_map(n + 1, log2n)[0]
            assert layout.bank_map(inverse[n], log2n)[0] != layout.bank_map(inverse[n + 1], log2n)[0]


def test_bank_proof_catches_a_bad_schedule():
    radix4 = schedule.radix4_butterfly()
    frame = schedule.Frame(4, 7, [0])
    table = load_schedule("schedule_r4.json")
    sched = {
        "reads": {entry["input"]: entry["edge"] for entry in table["reads"]},
        "twiddles": {entry["input"]: entry["edge"] for entry in table["twiddle_reads"]},
        "issue": {entry["name"]: entry["edge"] for entry in table["ops"]},
        "writes": {entry["output"]: entry["edge"] for entry in table["writes"]},
    }
    assert schedule.prove(radix4, frame, [sched], sizes=[8, 10])["conflicts"] == 0
    bad = schedule.force_bad_write(radix4, frame, sched)
    assert schedule.prove(radix4, frame, [bad], sizes=[8, 10])["conflicts"] > 0


# linear kernel slots

def linear_proof(slots, filters=schedule.FILTERS):
    result = schedule.prove_linear(slots, sizes=range(4, 7), taps=range(1, 41), limit=2048, filters=filters)
    counts = {part: (stats["conflicts"], stats["faults"]) for part, stats in result.items()}
    return counts, schedule.linear_failures(result)


def test_linear_slots_come_from_addr_gen(tmp_path):
    slots = schedule.linear_slots()
    assert sorted(slots) == sorted(schedule.LINEAR_CONSTANTS)
    with open(schedule.ADDR_GEN) as handle:
        text = handle.read()
    renamed = tmp_path / "renamed.v"
    renamed.write_text(text.replace("localparam FILTER_WRITE_START", "localparam FILTER_WRITE_FIRST"))
    with pytest.raises(ValueError, match="FILTER_WRITE_START"):
        schedule.linear_slots(str(renamed))
    derived = tmp_path / "derived.v"
    derived.write_text(text.replace("MULTIPLY_WRITE_DELAY = 11;", "MULTIPLY_WRITE_DELAY = 2 * 5 + 1;"))
    with pytest.raises(ValueError, match="MULTIPLY_WRITE_DELAY"):
        schedule.linear_slots(str(derived))


def test_linear_proof_passes_the_rtl_slots():
    counts, failures = linear_proof(schedule.linear_slots())
    assert failures == []
    assert set(counts.values()) == {(0, 0)}


def test_linear_proof_catches_writes_among_reads():
    counts, failures = linear_proof(dict(schedule.linear_slots(), FILTER_WRITE_START=-2))
    assert counts["slots"][0] > 0 and counts["edges"][0] > 0
    assert failures


def test_linear_proof_catches_an_even_multiply_delay():
    counts, failures = linear_proof(dict(schedule.linear_slots(), MULTIPLY_WRITE_DELAY=10))
    assert counts["multiply"][1] > 0
    assert any("written 0 times" in line for line in failures)


def test_linear_proof_catches_descending_correlation():
    counts, failures = linear_proof(schedule.linear_slots(), filters=(("CORR", -1, 1),))
    assert counts["ranges"][1] > 0 and counts["edges"][1] > 0
    assert failures


# stream level

def test_descriptor_fields():
    value = model.descriptor(model.FIR, 6, tag=0x1234, taps=7, irq_on_done=True)
    fields = model.decode_descriptor(value)
    assert value == 0x1234000700000162
    assert fields["valid"] and fields["taps"] == 7 and fields["tag"] == 0x1234
    assert not model.decode_descriptor(model.descriptor(6, 6))["valid"]
    assert not model.decode_descriptor(model.descriptor(model.FFT, 3))["valid"]
    assert not model.decode_descriptor(model.descriptor(model.FFT, 12))["valid"]
    assert not model.decode_descriptor(model.descriptor(model.FIR, 6, taps=0))["valid"]
    assert not model.decode_descriptor(model.descriptor(model.FFT, 6) | (1 << 9))["valid"]
    assert not model.decode_descriptor(model.descriptor(model.FFT, 6) | (1 << 44))["valid"]
    assert model.decode_descriptor(model.descriptor(model.LOAD_COEF, 1))["valid"]
    assert model.decode_descriptor(model.descriptor(model.LOAD_TWIDDLE, 0))["valid"]


def test_int16_descriptor_fields():
    value = model.descriptor(model.FFT, 6, tag=3, in_format=1, out_format=1, in_exponent=-15, out_exponent=11)
    assert value == 0x000300000BF10660
    fields = model.decode_descriptor(value)
    assert (fields["in_format"], fields["out_format"]) == (1, 1)
    assert (fields["in_exponent"], fields["out_exponent"]) == (-15, 11)
    assert fields["int16_valid"] and not fields["valid"]

    edges = model.decode_descriptor(model.descriptor(model.CMUL, 4, in_format=1, out_format=1,
                                                     in_exponent=-128, out_exponent=127))
    assert (edges["in_exponent"], edges["out_exponent"]) == (-128, 127)
    assert edges["int16_valid"]


def int16_valid(kernel, log2n=6, **formats):
    taps = 3 if kernel in (model.FIR, model.CORR) else 0
    return model.valid_in_int16_revision(model.descriptor(kernel, log2n, taps=taps, **formats))


@pytest.mark.parametrize("kernel", model.COMPUTE_KERNELS)
def test_int16_validity_of_compute(kernel):
    assert int16_valid(kernel)
    assert int16_valid(kernel, in_format=1)
    assert int16_valid(kernel, in_format=1, in_exponent=-1)
    assert int16_valid(kernel, out_format=1, out_exponent=127)
    assert int16_valid(kernel, in_format=1, out_format=1, in_exponent=-128, out_exponent=-128)
    assert not int16_valid(kernel, in_exponent=1)
    assert not int16_valid(kernel, out_exponent=-1)
    assert not int16_valid(kernel, in_format=1, out_exponent=2)
    assert not int16_valid(kernel, out_format=1, in_exponent=-2)
    assert not int16_valid(kernel, log2n=3, in_format=1)


@pytest.mark.parametrize("kernel,log2n", [(model.LOAD_TWIDDLE, 0), (model.LOAD_COEF, 3)])
def test_int16_validity_of_table_loads(kernel, log2n):
    assert int16_valid(kernel, log2n)
    for formats in ({"in_format": 1}, {"out_format": 1}, {"in_exponent": 1}, {"out_exponent": -128},
                    {"in_format": 1, "in_exponent": 1}):
        assert not int16_valid(kernel, log2n, **formats)


def test_int16_revision_keeps_reserved_fields():
    value = model.descriptor(model.FFT, 6, in_format=1, in_exponent=-15)
    assert model.valid_in_int16_revision(value)
    for bit in list(range(11, 16)) + list(range(44, 48)):
        assert not model.valid_in_int16_revision(value | (1 << bit))
    assert not model.valid_in_int16_revision(model.descriptor(7, 6))
    assert not model.valid_in_int16_revision(model.descriptor(model.FIR, 6, taps=0, in_format=1))


def test_int16_frame_lengths():
    for log2n in range(4, 12):
        size = 1 << log2n
        for in_format in (0, 1):
            for out_format in (0, 1):
                fields = model.decode_descriptor(model.descriptor(model.FFT, log2n, in_format=in_format,
                                                                  out_format=out_format))
                assert model.input_beats(fields) == size // (4 if in_format else 2)
                assert model.output_beats(fields) == size // (4 if out_format else 2)
    assert model.input_beats(model.decode_descriptor(model.descriptor(model.LOAD_TWIDDLE))) == 256
    assert model.input_beats(model.decode_descriptor(model.descriptor(model.LOAD_COEF, 5))) == 16
    assert model.output_beats(model.decode_descriptor(model.descriptor(model.LOAD_COEF, 5))) == 0


def test_int16_beat_packing():
    samples = [(0x0001, 0x0002), (0x0003, 0x0004), (0xFFFF, 0x8000), (0x0005, 0x7FFF)]
    assert model.pack_int16_beats(samples) == [0x7FFF0005_8000FFFF_00040003_00020001]
    assert model.pack_int16_beats([(-1, -32768)] * 4)[0] & 0xFFFFFFFF == 0x8000FFFF

    rng = np.random.default_rng(30)
    samples = [(int(re), int(im)) for re, im in rng.integers(0, 0x10000, (64, 2))]
    beats = model.pack_int16_beats(samples)
    assert len(beats) == 16
    assert model.unpack_int16_beats(beats) == samples
    for b, beat in enumerate(beats):
        for j in range(4):
            re, im = samples[4 * b + j]
            assert (beat >> (32 * j)) & 0xFFFFFFFF == re | (im << 16)


def int16_frame(size, seed):
    return [(re & 0xFFFF, im & 0xFFFF) for re, im in gen_cases.int16_noise(np.random.default_rng(seed), size, 6000)]


@pytest.mark.parametrize("in_format,out_format", [(1, 1), (1, 0), (0, 1)])
def test_int16_stream_converts_around_the_kernel(in_format, out_format):
    samples = int16_frame(64, 31) if in_format else random_input(64, 31)
    fp32_samples = samples
    if in_format:
        fp32_samples = [(int16_to_fp32(re, 0xF1), int16_to_fp32(im, 0xF1)) for re, im in samples]
    descs = [
        model.descriptor(model.LOAD_TWIDDLE),
        model.descriptor(model.FFT, 6, in_format=in_format, out_format=out_format,
                         in_exponent=-15 if in_format else 0, out_exponent=-11 if out_format else 0),
    ]
    beats = model.pack_beats(TABLE)
    beats += model.pack_int16_beats(samples) if in_format else model.pack_beats(samples)
    outputs = model.run_descriptors(descs, beats, int16=True)

    expected = model.fft(fp32_samples, TABLE)
    if out_format:
        expected = [(fp32_to_int16(re, 0xF5), fp32_to_int16(im, 0xF5)) for re, im in expected]
        assert outputs == model.pack_int16_beats(expected)
    else:
        assert outputs == model.pack_beats(expected)


def test_base_revision_refuses_int16_descriptors():
    samples = int16_frame(16, 32)
    descs = [model.descriptor(model.LOAD_COEF, 4), model.descriptor(model.CMUL, 4, in_format=1)]
    beats = model.pack_beats(random_input(16, 33)) + model.pack_int16_beats(samples)
    with pytest.raises(ValueError, match="invalid descriptor"):
        model.run_descriptors(descs, beats)
    assert len(model.run_descriptors(descs, beats, int16=True)) == 8


def test_stream_matches_kernel_functions():
    samples = random_input(64, 20)
    taps = random_input(8, 21)
    descs = [
        model.descriptor(model.LOAD_TWIDDLE),
        model.descriptor(model.FFT, 6),
        model.descriptor(model.LOAD_COEF, 3),
        model.descriptor(model.FIR, 6, taps=5),
    ]
    beats = model.pack_beats(TABLE) + model.pack_beats(samples) + model.pack_beats(taps) + model.pack_beats(samples)
    outputs = model.unpack_beats(model.run_descriptors(descs, beats))
    assert outputs[:64] == model.fft(samples, TABLE)
    assert outputs[64:] == model.fir(samples, taps[:5])


def test_table_load_reaches_only_later_kernels():
    signal = gen_cases.impulse_with_noise(np.random.default_rng(5), 256)
    first = gen_cases.pulse_spectrum(256, gen_cases.PULSE_TAPS)
    second = gen_cases.pulse_spectrum(256, gen_cases.OTHER_PULSE_TAPS)
    descs = [model.descriptor(model.LOAD_TWIDDLE)]
    beats = model.pack_beats(TABLE)
    for spectrum in (first, second):
        descs += [model.descriptor(model.LOAD_COEF, 8), model.descriptor(model.PULSE, 8)]
        beats += model.pack_beats(spectrum) + model.pack_beats(signal)
    outputs = model.unpack_beats(model.run_descriptors(descs, beats))
    assert outputs[:256] == model.pulse(signal, first, TABLE)
    assert outputs[256:] == model.pulse(signal, second, TABLE)
    assert int(np.argmax(np.abs(as_array(outputs[256:])))) == 4


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


BUILT_CASES = {case.name: case for case in gen_cases.build_cases()}


@pytest.mark.parametrize("case", sorted(BUILT_CASES))
def test_committed_case(case):
    folder = os.path.join(CASES, case)
    descs = read_hex(os.path.join(folder, "desc.hex"))
    beats = read_hex(os.path.join(folder, "in.hex"))
    outputs = read_hex(os.path.join(folder, "out.hex"))
    assert read_hex(os.path.join(folder, "counts.hex")) == [len(descs), len(beats), len(outputs)]
    built = BUILT_CASES[case]
    tile = model.Tile()
    assert model.run_descriptors(descs, beats, tile=tile, int16=built.int16) == outputs
    if built.int16:
        assert read_hex(os.path.join(folder, "saturated.hex")) == tile.saturated

    expected_descs, expected_beats = built.streams()
    assert descs == expected_descs and beats == expected_beats


def signed(value):
    return value - 0x10000 if value & 0x8000 else value


def case_frames(case):
    # each compute descriptor with its expected output, INT16 parts as signed integers
    folder = os.path.join(CASES, case)
    outputs = read_hex(os.path.join(folder, "out.hex"))
    inputs = read_hex(os.path.join(folder, "in.hex"))
    frames = []
    for value in read_hex(os.path.join(folder, "desc.hex")):
        fields = model.decode_descriptor(value)
        count = model.input_beats(fields)
        frame_in, inputs = inputs[:count], inputs[count:]
        if fields["kernel"] not in model.COMPUTE_KERNELS:
            continue
        count = model.output_beats(fields)
        frame_out, outputs = outputs[:count], outputs[count:]
        if fields["in_format"]:
            frame_in = [(signed(re), signed(im)) for re, im in model.unpack_int16_beats(frame_in)]
        else:
            frame_in = model.unpack_beats(frame_in)
        if fields["out_format"]:
            frame_out = np.array([(signed(re), signed(im)) for re, im in model.unpack_int16_beats(frame_out)])
        else:
            frame_out = model.unpack_beats(frame_out)
        frames.append((fields, frame_in, frame_out))
    assert inputs == [] and outputs == []
    return frames


def test_int16_mix_alternates_formats():
    frames = case_frames("int16_mix")
    formats = [(fields["in_format"], fields["out_format"]) for fields, _, _ in frames]
    assert len(set(zip(formats, formats[1:]))) == 16
    for side in ("in_format", "out_format"):
        kernels = {fields["kernel"] for fields, _, _ in frames if fields[side]}
        assert kernels == set(model.COMPUTE_KERNELS)
    for side in ("in_exponent", "out_exponent"):
        exponents = [fields[side] for fields, _, _ in frames]
        assert min(exponents) < 0 < max(exponents)
    sizes = {fields["log2n"] for fields, _, _ in frames}
    assert sizes == set(range(4, 10))


def test_int16_mix_outputs_fit_their_exponents():
    for fields, _, output in case_frames("int16_mix"):
        if fields["out_format"]:
            peak = np.max(np.abs(output))
            assert 1 << 13 <= peak < 32767, fields


def scaled_values(samples, int16, exponent):
    if int16:
        return np.array([complex(re, im) for re, im in samples]) * 2.0 ** exponent
    return as_array(samples)


def test_int16_mix_transforms_against_float64():
    for fields, samples, output in case_frames("int16_mix"):
        if fields["kernel"] not in (model.FFT, model.IFFT):
            continue
        x = scaled_values(samples, fields["in_format"], fields["in_exponent"])
        reference = np.fft.fft(x) if fields["kernel"] == model.FFT else np.fft.ifft(x) * len(x)
        result = scaled_values(output, fields["out_format"], fields["out_exponent"])
        if fields["out_format"]:
            assert np.max(np.abs(result - reference)) <= 2.0 ** fields["out_exponent"]
        else:
            assert relative_error(result, reference) < 1e-6


def test_int16_tone_spectrum():
    frames = case_frames("int16_tone")
    assert [(fields["kernel"], fields["out_exponent"]) for fields, _, _ in frames] == [(model.FFT, 11), (model.IFFT, 5)]
    tone = gen_cases.TONE_BIN
    size = gen_cases.TONE_SIZE
    noise_bins = np.ones(size, dtype=bool)

    # at the FFT gain the tone is near full scale, and the noise rounds away
    spectrum = frames[0][2]
    assert 32000 <= spectrum[tone][0] < 32767 and abs(spectrum[tone][1]) <= 2
    noise_bins[tone] = False
    assert np.max(np.abs(spectrum[noise_bins])) <= 1

    # at 2^5 the noise floor is visible and the tone saturates
    spectrum = frames[1][2]
    noise_bins[:] = True
    noise_bins[size - tone] = False
    assert spectrum[size - tone][0] == 32767
    noise = spectrum[noise_bins]
    assert np.count_nonzero(noise) > 0.75 * noise.size
    assert np.max(np.abs(noise)) < 64
    assert 4.0 < np.sqrt(np.mean(noise.astype(float) ** 2)) < 8.0


EDGE_CONVERSIONS = {
    (-128, -32768): 0x87000000, (-128, 1): 0, (-128, -1): SIGN,
    (-127, 1): 0, (-127, 32767): 0x077FFE00,
    (-126, 1): MIN_NORMAL, (-126, -1): MIN_NORMAL | SIGN,
    (-112, 32767): 0x0EFFFE00, (0, -32768): 0xC7000000, (0, 0): 0,
    (112, -32768): 0xFF000000, (113, 32767): 0x7F7FFE00, (113, -32768): INFINITY | SIGN,
    (127, 1): 0x7F000000, (127, -1): 0xFF000000, (127, 32767): INFINITY, (127, -32768): INFINITY | SIGN,
}


def test_int16_edges_input_conversion():
    checked = set()
    for fields, samples, output in case_frames("int16_edges"):
        if not fields["in_format"] or fields["out_format"]:
            continue
        exponent = fields["in_exponent"]
        converted = model.int16_to_samples(samples, exponent)
        for n in range(32):
            assert output[n] == model.complex_product(converted[n], (ONE, 0))
            re, im = samples[n]
            if im == 0 and (exponent, re) in EDGE_CONVERSIONS:
                assert output[n][0] == EDGE_CONVERSIONS[exponent, re]
                checked.add((exponent, re))
    assert checked == set(EDGE_CONVERSIONS)


def test_int16_edges_output_conversion():
    values = gen_cases.EDGE_TIES + gen_cases.EDGE_NEAR_TIES + gen_cases.EDGE_SATURATION
    frames = [frame for frame in case_frames("int16_edges") if not frame[0]["in_format"]]
    assert [fields["out_exponent"] for fields, _, _ in frames] == list(gen_cases.EDGE_OUT_EXPONENTS)
    ties = 0
    for fields, samples, output in frames:
        scale = 2.0 ** fields["out_exponent"]
        for n, value in enumerate(values):
            re, im = samples[n]
            normal = all(part & INFINITY not in (0, INFINITY) for part in (re, im))
            if not normal or re != f2b(value * scale):
                continue
            assert output[n][0] == max(-32768, min(32767, round(value))), (fields["out_exponent"], value)
            ties += value % 1 == 0.5
        assert samples[len(values)] == (INFINITY, 0) and samples[len(values) + 2][0] == QUIET_NAN
        assert output[len(values):len(values) + 3].tolist() == [[32767, 0], [-32768, 0], [0, 0]]
    assert ties >= 40


SATURATION_CORNERS = {
    32767.0: False, 32767.49: False, 32767.5: True, 32768.0: True, -32768.0: False, -32768.49: False,
    -32768.5: False, -32768.51: True, -32768.6: True, -32769.0: True, 0.0: False,
    -49152.0: True, -32768.50390625: True, -32768.75: True, 0.5 - 2.0 ** -17: False, 2.0 ** -17 - 2.0 ** -33: False,
}
SATURATION_CORNERS.update({-2.0 ** k: True for k in range(16, 23)})


def test_int16_saturation_corners():
    for exponent in (-20, 0, 11):
        for value, saturates in SATURATION_CORNERS.items():
            assert int16_saturates(f2b(value * 2.0 ** exponent), exponent & 0xFF) == saturates, (value, exponent)
    for bits in (INFINITY, INFINITY | SIGN):
        assert int16_saturates(bits, 0) and int16_saturates(bits, 113)
    for bits in (QUIET_NAN, 0x7F800001, 0xFFC00000):
        assert not int16_saturates(bits, 0) and not int16_saturates(bits, 113)


def test_int16_saturation_gives_the_limit():
    rng = random.Random(41)
    for _ in range(20000):
        bits = rng.getrandbits(32)
        exponent = rng.getrandbits(8)
        if int16_saturates(bits, exponent):
            assert fp32_to_int16(bits, exponent) == (0x8000 if bits & SIGN else 0x7FFF)


def test_int16_saturation_single_parts():
    # the first frame's saturating beats hold one saturating part each, every position on both sides
    fields, samples, _ = case_frames("int16_saturation")[0]
    seen = set()
    for b in range(len(samples) // 4):
        parts = [part for sample in samples[4 * b:4 * b + 4] for part in sample]
        flagged = [p for p, part in enumerate(parts) if int16_saturates(part, fields["out_exponent"])]
        assert len(flagged) <= 1
        seen |= {(p, parts[p] >> 31) for p in flagged}
    assert seen == {(p, sign) for p in range(8) for sign in (0, 1)}


def test_int16_saturation_converter_parts():
    # the frames after the corner frames hold each converter part once per output exponent
    frames = case_frames("int16_saturation")
    found = {}
    for fields, samples, _ in frames:
        exponent = fields["out_exponent"] if fields["out_format"] else None
        parts = {part for sample in samples for part in sample}
        for value in gen_cases.CONVERTER_PARTS:
            if exponent is not None and f2b(value * 2.0 ** exponent) in parts:
                found.setdefault(value, set()).add(exponent)
    assert all({0, -20, 11} <= found.get(value, set()) for value in gen_cases.CONVERTER_PARTS)
