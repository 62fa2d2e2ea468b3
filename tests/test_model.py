"""Reference model checks"""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import bsp_model
import gen_cases
import signals
import tables

FFT_TOLERANCE = 2.0 ** -8
CONVOLUTION_TOLERANCE = 2.0 ** -8


def report(text):
    print(text, flush=True)


def random_complex(rng, length, limit):
    real = rng.integers(-limit, limit, length)
    imag = rng.integers(-limit, limit, length)
    return bsp_model.Complex(real, imag)


def relative_error(model, reference):
    return float(np.max(np.abs(model - reference)) / np.max(np.abs(reference)))


def test_forward_stages_match_numpy():
    rng = np.random.default_rng(11)
    twiddle = bsp_model.from_words(tables.twiddle_table())
    correction = bsp_model.from_words(tables.flat_correction()[:256])
    values = random_complex(rng, 256, 20000)
    reference = np.fft.fft(values.to_complex())[bsp_model.bitrev(np.arange(256), 8)]

    # Run the eight forward stages
    statistics = bsp_model.Statistics()
    bound = bsp_model.amax(values)
    exponent = 0
    for stage in range(8):
        shift = bsp_model.sel(bound)
        exponent += shift
        values = bsp_model.forward_stage(values, stage, shift, twiddle, correction, statistics)
        bound = bsp_model.amax(values)

    error = relative_error(values.to_complex() * 2.0 ** exponent, reference)
    report(f"forward transform: exponent {exponent}, error {error:.2e} of the largest bin")
    assert error <= FFT_TOLERANCE
    assert statistics.clamps == 0


def test_range_transform_matches_numpy():
    rng = np.random.default_rng(12)
    twiddle = bsp_model.from_words(tables.twiddle_table())
    samples = random_complex(rng, 1024, 8000)
    vector = bsp_model.zeros(1024)
    vector[bsp_model.bitrev(np.arange(1024), 10)] = samples
    reference = np.fft.fft(samples.to_complex())

    # Run the ten range stages without alignment
    statistics = bsp_model.Statistics()
    alignment = np.zeros(1024, dtype=np.int64)
    spectrum, shifts = bsp_model.range_transform(vector, alignment, bsp_model.amax(vector), twiddle, statistics)

    error = relative_error(spectrum.to_complex() * 2.0 ** sum(shifts), reference)
    report(f"range transform: shifts {shifts}, error {error:.2e} of the largest bin")
    assert error <= FFT_TOLERANCE
    assert statistics.clamps == 0


def linear_convolution(filtered, correction_words, segment):
    response = bsp_model.impulse_response(correction_words[segment * 256:(segment + 1) * 256])
    taps = np.arange(-32, 33)
    padded = np.concatenate([np.zeros(64), filtered, np.zeros(64)])
    output = np.zeros(1024, dtype=complex)
    for tap in taps:
        output += response[tap % 256] * padded[64 - tap:64 - tap + 1024]
    return output


def test_overlap_save_matches_linear_convolution():
    correction = tables.correction_table()
    record_tables = {"phasor": tables.phasor_table(), "correction": correction, "twiddle": tables.twiddle_table()}
    real, imag = signals.beat_record([(123.4, 700), (-377.8, 500), (260.0, 300)], 20.0, 13)
    statistics = bsp_model.Statistics()
    result = bsp_model.process_record(bsp_model.Complex(real, imag), False, record_tables, 0x40, statistics)
    filtered = result.deramped.to_complex()

    # Compare every segment's kept outputs
    worst = 0.0
    for segment, (values, shifts) in enumerate(result.segment_outputs):
        kept = bsp_model.kept_positions(segment)
        index = 192 * segment - 32 + kept
        model = values.to_complex()[kept] * 2.0 ** sum(shifts) / 256
        reference = linear_convolution(filtered, correction, segment)[index]
        error = float(np.max(np.abs(model - reference)) / np.max(np.abs(filtered)))
        report(f"segment {segment}: exponent {sum(shifts)}, error {error:.2e} of the largest input")
        worst = max(worst, error)
    assert worst <= CONVOLUTION_TOLERANCE
    assert statistics.clamps == 0


def test_support_check():
    report(f"support limit: {bsp_model.SUPPORT_LEAKAGE:.0e} of the energy outside taps -32..+32")
    for name, table in (("flat", tables.flat_correction()), ("dispersion", tables.correction_table())):
        bsp_model.check_support(table)
        leakage = max(bsp_model.outside_energy(table[k * 256:(k + 1) * 256]) for k in range(6))
        report(f"{name} correction accepted, largest leakage {leakage:.2e}")

    # Refuse a 40-tap delay
    delayed = tables.delay_correction(40)
    with pytest.raises(bsp_model.SupportError) as refusal:
        bsp_model.check_support(delayed)
    report(f"40-tap delay refused: {refusal.value}")

    # Refuse it when loaded for a record
    record_tables = {"phasor": tables.phasor_table(), "correction": delayed, "twiddle": tables.twiddle_table()}
    record = (bsp_model.Complex(*signals.beat_record([(100.0, 500)], 3.0, 14)), False)
    with pytest.raises(bsp_model.SupportError):
        bsp_model.expected_words(record_tables, [record], 0x40, 1)
    report("40-tap delay refused by the expected-word run")


@pytest.mark.parametrize("builder", gen_cases.BUILDERS, ids=lambda builder: builder.__name__)
def test_case_files_current(builder):
    case, check = builder()
    statistics = bsp_model.Statistics()
    outcome = case.run(statistics)
    check(case, outcome)
    base, final, owners, results, statistics = outcome
    folder = gen_cases.CASES_FOLDER / case.name

    # Compare with the committed files
    assert (folder / "expected_base.hex").read_text().split() == gen_cases.word_lines(base)
    assert (folder / "expected_final.hex").read_text().split() == gen_cases.word_lines(final)
    meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
    assert meta[:6] == [len(case.records), case.threshold, case.mask(), len(base), len(final), meta[5]]

    # Decode records as the testbench does
    lines = [int(line, 16) for line in (folder / "records.hex").read_text().split()]
    assert len(lines) == 1024 * len(case.records)
    for index, (samples, down) in enumerate(case.records):
        words = np.array(lines[1024 * index:1024 * (index + 1)], dtype=np.int64)
        real = ((words >> 12 & 0xFFF) ^ 0x800) - 0x800
        imag = ((words & 0xFFF) ^ 0x800) - 0x800
        assert np.all(words >> 29 & 1 == int(down))
        assert np.array_equal(real, samples.real) and np.array_equal(imag, samples.imag)
    report(f"{case.name}: {len(base)} words current, {statistics.clamps} clamps")


@pytest.mark.parametrize("builder", [gen_cases.fullscale, gen_cases.quiet_loud], ids=lambda builder: builder.__name__)
def test_full_scale_never_saturates(builder):
    case, check = builder()
    statistics = bsp_model.Statistics()
    base, final, owners, results, statistics = case.run(statistics)
    for index, result in results.items():
        report(f"{case.name} record {index}: Mrec {result.record_bound}, "
               f"segment exponents {result.segment_exponents}, EXP {result.exponent}")
    report(f"{case.name}: {statistics.clamps} sat16 clamps")
    assert statistics.clamps == 0


def test_pairing_static_and_moving():
    case, check = gen_cases.updown()
    base, final, owners, results, statistics = case.run()
    for (last, word), owner in zip(final, owners):
        if owner == 0:
            assert word >> 48 == 0
            continue
        rank = word >> 39 & 7
        fields = (word >> 63, gen_cases.pair_range(word), gen_cases.velocity(word))
        report(f"record {owner} rank {rank}: paired {fields[0]}, range {fields[1]}, velocity {fields[2]}")
        if rank == 0:
            assert fields == (1, 200, 0)
        else:
            assert fields[0] == 1 and abs(fields[1] - 600) <= 1 and abs(fields[2] - 7) <= 1


def test_pairing_example():
    up = bsp_model.peak_word(6400, 1000, 10, False, 0, False, 0)
    down = bsp_model.peak_word(924 * 64, 1000, 10, True, 0, False, 1)
    paired = bsp_model.pair_lists([down], [up], True)[0]
    report(f"static target at bin 100: word {paired:016x}")
    assert paired >> 63 == 1
    assert gen_cases.pair_range(paired) == 200
    assert gen_cases.velocity(paired) == 0


def test_local_maxima_ties_and_wrap():
    magnitude = np.zeros(1024, dtype=np.int64)

    # Place ties across both seams, one inside and a difference of one
    magnitude[[1023, 0]] = 500
    magnitude[[511, 512]] = 700
    magnitude[[300, 301]] = 900
    magnitude[100] = 400
    magnitude[101] = 401
    maxima = [int(index) for index in bsp_model.local_maxima(magnitude)]
    report(f"maxima with ties and a difference of one: {maxima}")
    assert maxima == [101, 300, 511, 1023]


def test_floor_drops_equal_magnitude():
    # Hold a flat background of 64 with one strong bin, so the mean is 65
    for weak, kept in ((65, False), (66, True)):
        real = np.full(1024, 64, dtype=np.int64)
        real[10] = 1088
        real[20] = weak
        result = bsp_model.RecordResult()
        result.spectrum = bsp_model.Complex(real, np.zeros(1024, dtype=np.int64))
        bsp_model.detect_peaks(result, 0x010)
        found = [index for index, magnitude, range_field in result.peaks]
        report(f"floor {result.noise_floor}, bin 20 at {weak}: peaks {found}")
        assert result.noise_floor == 65
        assert found == ([10, 20] if kept else [10])
