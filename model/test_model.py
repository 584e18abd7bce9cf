import json
import os
import random

import numpy as np
import pytest

import gen_cases
import layout
import rsp_model as model
import schedule
from fp32 import f2b, fma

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


@pytest.mark.parametrize("case", sorted(c.name for c in gen_cases.build_cases()))
def test_committed_case(case):
    folder = os.path.join(CASES, case)
    descs = read_hex(os.path.join(folder, "desc.hex"))
    beats = read_hex(os.path.join(folder, "in.hex"))
    outputs = read_hex(os.path.join(folder, "out.hex"))
    assert read_hex(os.path.join(folder, "counts.hex")) == [len(descs), len(beats), len(outputs)]
    assert model.run_descriptors(descs, beats) == outputs

    built = {c.name: c for c in gen_cases.build_cases()}[case]
    expected_descs, expected_beats = built.streams()
    assert descs == expected_descs and beats == expected_beats
