#!/usr/bin/env python3
"""Test case generator"""

import sys
import time
from pathlib import Path

import numpy as np

import bsp_model
import signals
import tables

ROOT = Path(__file__).resolve().parents[1]
CASES_FOLDER = ROOT / "tests" / "cases"
DEFAULT_THRESHOLD = 0x040


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.records = []
        self.tables = {
            "phasor": tables.phasor_table(),
            "correction": tables.correction_table(),
            "twiddle": tables.twiddle_table(),
        }
        self.threshold = DEFAULT_THRESHOLD
        self.accept_mask = None
        self.phasor_reload = None

    def add(self, samples, down=False):
        real, imag = samples
        self.records.append((bsp_model.Complex(real, imag), down))

    def mask(self):
        if self.accept_mask is None:
            return (1 << len(self.records)) - 1
        return self.accept_mask

    def run(self, statistics=None):
        return bsp_model.expected_words(self.tables, self.records, self.threshold, self.mask(),
                                        self.phasor_reload, statistics)


def flat(case):
    case.tables["correction"] = tables.flat_correction()


# Build cases

def workload():
    case = Case("workload", "Four up-chirp records with two to four targets each, the calibrated phasor "
                "and the dispersion correction. Every record is accepted.")
    targets = [
        [(57.3, 700), (233.8, 260), (401.1, 120)],
        [(12.6, 900), (150.0, 450)],
        [(88.4, 380), (190.7, 520), (310.2, 240), (455.5, 160)],
        [(-140.3, 600), (275.9, 300), (360.4, 200)],
    ]
    for index, record_targets in enumerate(targets):
        case.add(signals.beat_record(record_targets, 3.0, 100 + index))
    case.threshold = 0x080
    return case, check_workload


def updown():
    case = Case("updown", "Records alternate up, down, up, down with a static target (bin 100 up, bin 924 "
                "down) and a moving one (range 300 bins, Doppler 3.4 bins). Every record is accepted.")
    for index in range(4):
        down = index % 2 == 1
        targets = [(signals.target_bin(100, 0, down), 600), (signals.target_bin(300, 3.4, down), 400)]
        case.add(signals.beat_record(targets, 3.0, 200 + index, down=down), down)
    case.threshold = 0x080
    return case, check_updown


def pairs_drop():
    case = Case("pairs_drop", "Records alternate up, down, up, down, up with a static target at bin 60 and a "
                "moving one (range 250 bins, Doppler -2.4 bins). The scenario drops record 2, so record 3 is not "
                "paired, while record 1 pairs with record 0 and record 4 with record 3.")
    for index in range(5):
        down = index % 2 == 1
        targets = [(signals.target_bin(60, 0, down), 500), (signals.target_bin(250, -2.4, down), 450)]
        case.add(signals.beat_record(targets, 3.0, 300 + index, down=down), down)
    case.accept_mask = 0b11011
    case.threshold = 0x080
    return case, check_pairs_drop


GREEDY_RANGES = [120, 135, 300, 310]
GREEDY_AMPLITUDES = [[600, 400, 500, 700], [500, 700, 600, 400], [400, 600, 700, 500]]


def pair_greedy():
    case = Case("pair_greedy", "Records alternate up, down, up with four static targets at ranges 120, 135, 300 and "
                "310 bins, ranked in a different order in each record. The down-chirp record sees every target 10.3 "
                "bins further out, so some ranks find their nearest earlier word already taken. Every record is "
                "accepted.")
    for record, amplitudes in enumerate(GREEDY_AMPLITUDES):
        down = record % 2 == 1
        targets = [(signals.target_bin(distance, -10.3 if down else 0.0, down), amplitude)
                   for distance, amplitude in zip(GREEDY_RANGES, amplitudes)]
        case.add(signals.beat_record(targets, 3.0, 1800 + record, down=down), down)
    case.threshold = 0x080
    return case, check_pair_greedy


def corner_samples(step):
    corners = [(-2048, -2048), (2047, -2048), (2047, 2047), (-2048, 2047)]
    index = (np.arange(1024) // 8 * step) % 4
    real = np.array([corners[position][0] for position in index], dtype=np.int64)
    imag = np.array([corners[position][1] for position in index], dtype=np.int64)
    return real, imag


def fullscale():
    case = Case("fullscale", "Record 0 is a down-chirp of full-scale samples at 45 degrees, starting at "
                "(-2048, -2048) and turning a quarter every 8 samples, and record 1 is an up-chirp full-scale tone. "
                "Phasor entries 256 and 768 are (0, -32768), so the down-chirp conjugation saturates there. "
                "Record 1 pairs with record 0 and its velocity field clamps at 15.")

    # Put saturating entries into the phasor
    case.tables["phasor"] = case.tables["phasor"].copy()
    case.tables["phasor"][[256, 768]] = 0x80000000
    case.add(corner_samples(3), down=True)
    case.add(signals.beat_record([(333.7, 2100)], 2.0, 400))
    return case, check_fullscale


def quiet_loud():
    case = Case("quiet_loud", "One record whose samples 0 to 383 are about 60 dB below full scale and whose "
                "remaining samples carry one full-scale tone.")
    rng = np.random.default_rng(500)

    # Attenuate the first 384 samples
    tone = signals.tones([(150.3, 2040)], rng, tables.DISPERSION_BETAS)
    tone[:384] *= 0.001
    dispersed = tone * np.exp(1j * tables.residual_phase())
    dispersed += 0.3 * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024))
    case.add(signals.quantize(dispersed))
    return case, check_quiet_loud


def edges():
    case = Case("edges", "Record 0 has tones near bins 0 and 511, record 1 near bins 512 and 1023, each refined "
                "toward its neighbour across the seam or the wrap. The correction is flat.")
    flat(case)
    case.add(signals.beat_record([(-0.2, 600), (511.25, 500)], 2.0, 600, betas=None))
    case.add(signals.beat_record([(511.8, 600), (1023.25, 500)], 2.0, 601, betas=None))
    return case, check_edges


MANY_BINS = [-420, -333, -250, -170, -90, -30, 45, 120, 205, 290, 370, 460]


def many_targets():
    amplitudes = [140 + 40 * index for index in range(len(MANY_BINS))]
    np.random.default_rng(700).shuffle(amplitudes)
    return list(zip(MANY_BINS, amplitudes))


def many_peaks():
    case = Case("many_peaks", "One record with twelve tones of distinct amplitudes, all above the noise floor, "
                "so exactly the eight strongest are reported.")
    case.add(signals.beat_record(many_targets(), 2.0, 701))
    return case, check_many_peaks


def no_peak():
    case = Case("no_peak", "One record of low noise with THRESHOLD at its largest value, so no peak survives "
                "and the list is one EMPTY word.")
    case.add(signals.beat_record([], 3.0, 800))
    case.threshold = 0xFFF
    return case, check_no_peak


def dispersion():
    case = Case("dispersion", "Two records whose targets are spread by segment-dependent dispersion and are "
                "sharp only after the centred correction, whose group delay stays within 12 taps and whose "
                "impulse response has less than 0.04% of its energy outside taps -20..+20.")
    case.add(signals.beat_record([(350.3, 600), (-420.6, 400)], 3.0, 900))
    case.add(signals.beat_record([(290.0, 500), (460.4, 500)], 3.0, 901))
    case.threshold = 0x080
    return case, check_dispersion


RELOAD_QUADRATIC = -2.0
RELOAD_CUBIC = 2.5


def reload():
    case = Case("reload", "Records 0 and 1 use phasor.hex. The testbench loads phasor2.hex, which removes a "
                "different sweep phase, while the block is disabled and idle before record 2.")
    case.add(signals.beat_record([(180.4, 600), (377.0, 300)], 3.0, 1000))
    case.add(signals.beat_record([(180.4, 600), (377.0, 300)], 3.0, 1001))
    case.add(signals.beat_record([(180.4, 600), (377.0, 300)], 3.0, 1002,
                                 quadratic=RELOAD_QUADRATIC, cubic=RELOAD_CUBIC))
    case.phasor_reload = (2, tables.phasor_table(RELOAD_QUADRATIC, RELOAD_CUBIC))
    case.threshold = 0x080
    return case, check_reload


def short():
    case = Case("short", "Records 0 and 2 are full up-chirps. The scenario cuts record 1 short by starting "
                "record 2 early, so record 1 has no list and record 2 keeps sequence number 2.")
    case.add(signals.beat_record([(70.5, 500), (222.2, 300)], 3.0, 1100))
    case.add(signals.beat_record([(-300.0, 500)], 3.0, 1101, down=True), True)
    case.add(signals.beat_record([(95.6, 450), (401.3, 350)], 3.0, 1102))
    case.accept_mask = 0b101
    case.threshold = 0x080
    return case, check_short


def spectrum_record(spectrum, dither):
    # Add the sweep phase back and a small dither, whose seed picks one rounding of the samples
    signal = np.fft.ifft(spectrum) * np.exp(1j * tables.residual_phase())
    rng = np.random.default_rng(dither)
    signal = signal + 0.3 * (rng.uniform(-1, 1, 1024) + 1j * rng.uniform(-1, 1, 1024))
    return signals.quantize(signal)


FLOOR_THRESHOLD = 0x160
FLOOR_BIN = 121


def floor_edge():
    case = Case("floor_edge", "Two records share THRESHOLD 0x160. The target at bin 121 has a magnitude equal to "
                "the noise floor in record 0, so it is dropped, and one above the floor in record 1, so it is kept. "
                "Each record also has a strong target in the last streamed group of bins (1022 and 1023, or 510 "
                "and 511).")
    # Tune the amplitude at bin 121 so that its magnitude meets the floor exactly
    case.add(signals.beat_record([(1022.7, 900), (300.2, 400), (650.4, 300), (120.6, 201.14)], 3.0, 1200))
    case.add(signals.beat_record([(511.3, 800), (-200.6, 500), (700.1, 350), (120.6, 228.12)], 3.0, 1201))
    case.threshold = FLOOR_THRESHOLD
    return case, check_floor_edge


LENGTH_BINS = [37, -95, 180, 262, -300, 410, -455]
LENGTHS = [1, 5, 6, 7]


def list_lengths():
    case = Case("list_lengths", "Four records with 1, 5, 6 and 7 targets of falling amplitude, so the lists have "
                "1, 5, 6 and 7 words.")
    for record, count in enumerate(LENGTHS):
        targets = [(LENGTH_BINS[index] + 0.3 * index, 700 - 60 * index) for index in range(count)]
        case.add(signals.beat_record(targets, 2.0, 1500 + record))
    return case, check_list_lengths


# Bin pairs (k, k + 1) with the wanted mag[k + 1] - mag[k], the amplitude scale of bin k + 1,
# and the dither seed of each record, tuned with the reference model
TIE_RECORDS = [
    (7054, [(0, 1, 0.9965016), (511, 0, 0.9900758), (100, 0, 1.0039247), (701, 0, 1.0499731)]),
    (44, [(1023, 0, 0.956181), (512, 0, 0.9629517), (201, 0, 0.9980617), (600, 0, 1.0373666)]),
    (271, [(1022, 0, 1.0308933), (510, 0, 1.0091082), (300, 1, 0.9785895), (801, 1, 0.9773314)]),
    (69, [(0, 0, 0.9590817), (511, 1, 1.0269127), (401, 1, 1.0132277), (900, 1, 1.0407277)]),
    (94, [(1023, 1, 1.0395767), (512, 1, 0.9868593), (450, 0, 1.0682482), (651, 0, 0.9890352)]),
    (3, [(1022, 1, 0.950168), (510, 1, 1.010323), (250, 1, 1.0198692), (951, 1, 1.0047867)]),
]


def tie_spectrum(record, pairs):
    rng = np.random.default_rng(1300 + record)
    spectrum = np.zeros(1024, dtype=complex)
    for first, difference, scale in pairs:
        amplitude = 1024 * rng.uniform(200, 250)
        spectrum[first] = amplitude * np.exp(2j * np.pi * rng.random())
        spectrum[(first + 1) % 1024] = amplitude * scale * np.exp(2j * np.pi * rng.random())
    return spectrum


def ties():
    case = Case("ties", "Six records of four peaks each. Every peak is a pair of neighbouring bins whose magnitudes "
                "are equal or differ by exactly one, at the seams (bins 1022 to 1, 510 to 513) and inside both "
                "halves with the larger bin even or odd. In record 0, bin 1 is one above bin 0 and bin 0 has "
                "bits 3 and 4 clear. The correction is flat.")
    flat(case)
    for record, (dither, pairs) in enumerate(TIE_RECORDS):
        case.add(spectrum_record(tie_spectrum(record, pairs), dither))
    return case, check_ties


ALIGNMENT_AMPLITUDE = 18000


def alignment_background(seed):
    rng = np.random.default_rng(seed)
    position = np.arange(1024)

    # Add three tones and noise, so that the range transform rounds odd values
    filtered = np.zeros(1024, dtype=complex)
    for frequency in rng.uniform(0, 1024, 3):
        filtered += 300 * np.exp(1j * (2 * np.pi * frequency * position / 1024 + rng.uniform(0, 2 * np.pi)))
    return filtered + 30 * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024))


def rotated_case(name, summary):
    # Load a constant 45 degree phasor and a flat correction
    case = Case(name, summary)
    flat(case)
    case.tables["phasor"] = tables.pack(np.full(1024, np.exp(1j * np.pi / 4)))
    return case


def rotated_record(filtered):
    # Undo the constant 45 degree phasor and its gain of 8
    return signals.quantize(filtered * np.exp(-1j * np.pi / 4) / 8)


def alignment_record(segment):
    filtered = alignment_background(1400 + segment)

    # Put two impulses at segment positions p and p + 128, p being 32 or 34. With this ratio the
    # last inverse stage adds its two inputs after turning one by its twiddle, so the kept output
    # reaches 16384 while no stage before it does.
    position = 32 if segment % 2 else 34
    angle = 2 * np.pi * position / 256
    gain = 1 / max(abs(np.cos(angle)), abs(np.sin(angle)))
    filtered[192 * segment - 32 + position] = ALIGNMENT_AMPLITUDE
    filtered[192 * segment + 96 + position] = (1 - gain) / (1 + gain) * ALIGNMENT_AMPLITUDE
    return rotated_record(filtered)


def alignment():
    case = rotated_case("alignment",
                        "Records 0 to 3 each put two impulses into segment 1 to 4, over three tones and noise. The "
                        "larger impulse also lies in the discarded tail of the segment before, whose exponent is then "
                        "one higher, so the impulse segment is aligned by exactly one and alone sets the shift of the "
                        "first range stage. The phasor is a constant 45 degree rotation and the correction is flat.")
    for segment in range(1, 5):
        case.add(alignment_record(segment))
    return case, check_alignment


TIE_IMPULSES = [(300, 428, 9000, 5000), (100, 164, 8000, 8000)]


def tie_order():
    case = rotated_case("tie_order",
                        "Two records of two impulses each, 128 and 64 samples apart, whose spectra repeat with exactly "
                        "equal maxima in both halves. The list must hold the eight lowest of the strongest maxima, all "
                        "in the lower half, so later lower-half candidates displace upper-half ones that streamed "
                        "earlier. The tables are those of the alignment case and THRESHOLD is 1.0.")
    for first, second, first_amplitude, second_amplitude in TIE_IMPULSES:
        filtered = np.zeros(1024, dtype=complex)
        filtered[first] = first_amplitude
        filtered[second] = second_amplitude
        case.add(rotated_record(filtered))
    case.threshold = 0x010
    return case, check_tie_order


# Samples that only one segment reads
SOLE_SAMPLES = [100, 290, 480, 670, 860, 1000]
SOLE_AMPLITUDE = 12000


def sole_segment():
    case = rotated_case("sole_segment",
                        "Records 0 to 5 each put one impulse into samples that only segment 0 to 5 reads, over three "
                        "tones and noise. That segment has the largest exponent, a kept bound between 8192 and 16383, "
                        "and alone sets the shift of the first range stage. The tables are those of the alignment "
                        "case.")
    for segment, sample in enumerate(SOLE_SAMPLES):
        filtered = alignment_background(1600 + segment)
        filtered[sample] = SOLE_AMPLITUDE
        case.add(rotated_record(filtered))
    return case, check_sole_segment


# Check case promises

def peak_bins(result):
    return [index for index, magnitude, range_field in result.peaks]


def velocity(word):
    value = word >> 48 & 0x1F
    return value - 32 if value >= 16 else value


def pair_range(word):
    return word >> 53 & 0x3FF


def signed_size(word):
    return abs(bsp_model.signed_range(word))


def check_targets(result, expected_bins):
    found = peak_bins(result)
    for target in expected_bins:
        assert target % 1024 in found, f"target bin {target} missing from {found}"


def check_workload(case, outcome):
    base, final, owners, results, statistics = outcome
    expected = [[57, 234, 401], [13, 150], [88, 191, 310, 455], [-140, 276, 360]]
    for index, bins in enumerate(expected):
        check_targets(results[index], bins)


def check_pairs(final, owners, record, pairs):
    # Allow one half bin on a fractional target, since the fields truncate
    words = [word for (last, word), owner in zip(final, owners) if owner == record]
    for rank, (expected_range, expected_velocity, tolerance) in enumerate(pairs):
        assert words[rank] >> 63 == 1, f"record {record} rank {rank} not paired"
        assert abs(pair_range(words[rank]) - expected_range) <= tolerance, \
            f"record {record} rank {rank} range {pair_range(words[rank])}"
        assert abs(velocity(words[rank]) - expected_velocity) <= tolerance, \
            f"record {record} rank {rank} velocity {velocity(words[rank])}"


def unpaired(final, owners, record):
    words = [word for (last, word), owner in zip(final, owners) if owner == record]
    assert all(word >> 48 == 0 for word in words), f"record {record} paired"


def check_updown(case, outcome):
    base, final, owners, results, statistics = outcome
    unpaired(final, owners, 0)
    for record in (1, 2, 3):
        check_pairs(final, owners, record, [(200, 0, 0), (600, 7, 1)])


def check_pairs_drop(case, outcome):
    base, final, owners, results, statistics = outcome
    assert 2 not in owners
    unpaired(final, owners, 0)
    unpaired(final, owners, 3)
    check_pairs(final, owners, 1, [(120, 0, 0), (500, -5, 1)])
    check_pairs(final, owners, 4, [(120, 0, 0), (500, -5, 1)])


def check_pair_greedy(case, outcome):
    base, final, owners, results, statistics = outcome
    taken = 0
    for record in (1, 2):
        later = [signed_size(word) for (last, word), owner in zip(final, owners) if owner == record]
        earlier = [signed_size(word) for (last, word), owner in zip(final, owners) if owner == record - 1]
        assert len(later) == 4 and len(earlier) == 4, f"record {record}: {later}, {earlier}"
        free = list(range(4))
        for size in later:
            nearest = min(range(4), key=lambda other: (abs(size - earlier[other]), other))
            choice = min(free, key=lambda other: (abs(size - earlier[other]), other))
            taken += nearest != choice
            free.remove(choice)
    assert taken >= 2, f"{taken} ranks found their nearest earlier word taken"
    unpaired(final, owners, 0)


def check_fullscale(case, outcome):
    base, final, owners, results, statistics = outcome
    assert statistics.clamps == 0, f"{statistics.clamps} sat16 clamps"
    assert results[0].record_bound >= 23000 and results[1].record_bound >= 16384
    check_targets(results[1], [334])


def check_quiet_loud(case, outcome):
    base, final, owners, results, statistics = outcome
    exponents = results[0].segment_exponents
    assert statistics.clamps == 0, f"{statistics.clamps} sat16 clamps"
    assert exponents[0] < max(exponents), f"segment exponents {exponents}"
    assert peak_bins(results[0])[0] == 150


def check_edges(case, outcome):
    base, final, owners, results, statistics = outcome
    assert sorted(peak_bins(results[0])[:2]) == [0, 511], peak_bins(results[0])
    assert sorted(peak_bins(results[1])[:2]) == [512, 1023], peak_bins(results[1])
    assert results[0].peaks[0][2] > 65536 - 32, "bin 0 must refine below zero"


def check_many_peaks(case, outcome):
    base, final, owners, results, statistics = outcome
    result = results[0]
    above = [index for index in result.candidates if result.magnitude[index] > result.noise_floor]
    assert len(above) > 8, f"only {len(above)} maxima above the floor"
    strongest = sorted(many_targets(), key=lambda target: -target[1])[:8]
    assert peak_bins(result) == [target[0] % 1024 for target in strongest], peak_bins(result)


def check_no_peak(case, outcome):
    base, final, owners, results, statistics = outcome
    assert len(base) == 1 and base[0][1] >> 42 & 1 == 1


def check_dispersion(case, outcome):
    base, final, owners, results, statistics = outcome
    for segment in range(6):
        table = case.tables["correction"][segment * 256:(segment + 1) * 256]
        assert bsp_model.outside_energy(table, 20) < 4e-4

    # Compare with a flat correction
    flat_case = Case("flat", "")
    flat_case.records = case.records
    flat_case.threshold = case.threshold
    flat(flat_case)
    flat_results = flat_case.run()[3]
    targets = {0: [350, -421], 1: [290, 460]}
    for index, bins in targets.items():
        for target in bins:
            sharp = int(results[index].magnitude[target]) * 2 ** results[index].exponent
            blurred = int(flat_results[index].magnitude[target]) * 2 ** flat_results[index].exponent
            print(f"    record {index} bin {target % 1024}: corrected {sharp}, flat {blurred}")
            assert sharp > 1.5 * blurred, f"record {index} bin {target} not sharpened"
    check_targets(results[0], [350, -421])
    check_targets(results[1], [290, 460])


def check_reload(case, outcome):
    base, final, owners, results, statistics = outcome

    # Run record 2 without the reload
    stale = Case("stale", "")
    stale.records = case.records
    stale.threshold = case.threshold
    stale_base = stale.run()[0]
    assert stale_base != base, "phasor reload has no effect"
    for index in range(3):
        check_targets(results[index], [180, 377])


def check_short(case, outcome):
    base, final, owners, results, statistics = outcome
    assert owners[0] == 0 and owners[-1] == 2 and 1 not in owners
    assert (base[-1][1] >> 43 & 0x1F) == 2


def check_floor_edge(case, outcome):
    base, final, owners, results, statistics = outcome
    for index, above in enumerate([0, 1]):
        result = results[index]
        magnitude = int(result.magnitude[FLOOR_BIN])
        assert FLOOR_BIN in result.candidates[:8], f"record {index}: bin {FLOOR_BIN} not among the eight strongest"
        assert magnitude - result.noise_floor == above, \
            f"record {index}: magnitude {magnitude}, floor {result.noise_floor}"
        assert (FLOOR_BIN in peak_bins(result)) == (above > 0), f"record {index}: peaks {peak_bins(result)}"


def check_ties(case, outcome):
    base, final, owners, results, statistics = outcome
    for record, (dither, pairs) in enumerate(TIE_RECORDS):
        magnitude = results[record].magnitude.astype(np.int64)
        found = peak_bins(results[record])
        assert len(found) == len(pairs), f"record {record}: peaks {found}"
        for first, difference, scale in pairs:
            second = (first + 1) % 1024
            assert magnitude[second] - magnitude[first] == difference, \
                f"record {record}: bins {first} and {second} have magnitudes {magnitude[first]} and {magnitude[second]}"
            assert (second if difference > 0 else first) in found, f"record {record}: peaks {found}"
    assert results[0].magnitude[0] & 0x18 == 0, f"record 0: bin 0 magnitude {results[0].magnitude[0]}"
    assert results[0].magnitude[0] > results[0].magnitude[1023]


def check_alignment(case, outcome):
    base, final, owners, results, statistics = outcome
    for record in range(4):
        result = results[record]
        segment = record + 1
        exponents = result.segment_exponents
        largest = max(exponents)
        assert exponents[segment - 1] == largest and exponents[segment] == largest - 1, f"record {record}: {exponents}"
        assert result.kept_bounds[segment] >= 16384, f"record {record}: kept bounds {result.kept_bounds}"
        others = [bound >> (largest - exponent) for index, (bound, exponent)
                  in enumerate(zip(result.kept_bounds, exponents)) if index != segment]
        assert max(others) < 8192, f"record {record}: kept bounds {result.kept_bounds}"
        assert result.range_shifts[0] == 1
        assert result.peaks, f"record {record}: no peak"
    assert statistics.clamps == 0, f"{statistics.clamps} sat16 clamps"


def check_list_lengths(case, outcome):
    base, final, owners, results, statistics = outcome
    for record, count in enumerate(LENGTHS):
        assert len(results[record].peaks) == count, f"record {record}: peaks {peak_bins(results[record])}"


def check_tie_order(case, outcome):
    base, final, owners, results, statistics = outcome
    for record, result in results.items():
        strongest = max(int(result.magnitude[index]) for index in result.candidates)
        tied = sorted(index for index in result.candidates if result.magnitude[index] == strongest)
        assert len([index for index in tied if index >= 512]) >= 8, f"record {record}: tied maxima {tied}"
        assert peak_bins(result) == tied[:8] and tied[7] < 512, f"record {record}: peaks {peak_bins(result)}"


def check_sole_segment(case, outcome):
    base, final, owners, results, statistics = outcome
    for segment in range(6):
        result = results[segment]
        exponents = result.segment_exponents
        largest = max(exponents)
        aligned = [bound >> (largest - exponent) for bound, exponent in zip(result.kept_bounds, exponents)]
        assert exponents.count(largest) == 1 and exponents[segment] == largest, f"record {segment}: {exponents}"
        assert 8192 <= aligned[segment] < 16384, f"record {segment}: kept bounds {result.kept_bounds}"
        assert max(aligned[:segment] + aligned[segment + 1:]) < 8192, f"record {segment}: aligned bounds {aligned}"
        assert result.range_shifts[0] == 1
        assert result.peaks, f"record {segment}: no peak"


BUILDERS = [workload, updown, pairs_drop, pair_greedy, fullscale, quiet_loud, edges, many_peaks, no_peak,
            dispersion, reload, short, floor_edge, list_lengths, ties, alignment, sole_segment,
            tie_order]


# Write case files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def table_lines(words):
    return [f"{int(word) & 0xFFFFFFFF:08x}" for word in words]


def record_lines(records):
    lines = []
    for samples, down in records:
        flag = (1 << 29) if down else 0
        for real, imag in zip(samples.real, samples.imag):
            lines.append(f"{flag | (int(real) & 0xFFF) << 12 | (int(imag) & 0xFFF):08x}")
    return lines


def word_lines(words):
    return [f"{last:01x}{word:016x}" for last, word in words]


def write_case(case, outcome):
    base, final, owners, results, statistics = outcome
    folder = CASES_FOLDER / case.name
    folder.mkdir(parents=True, exist_ok=True)

    # Write meta words
    flags = 1 if case.phasor_reload is not None else 0
    meta = [len(case.records), case.threshold, case.mask(), len(base), len(final), flags, 0, 0]
    write_lines(folder / "meta.hex", [f"{value:08x}" for value in meta])

    # Write tables and records
    write_lines(folder / "phasor.hex", table_lines(case.tables["phasor"]))
    write_lines(folder / "correction.hex", table_lines(case.tables["correction"]))
    write_lines(folder / "twiddle.hex", table_lines(case.tables["twiddle"]))
    if case.phasor_reload is not None:
        write_lines(folder / "phasor2.hex", table_lines(case.phasor_reload[1]))
    write_lines(folder / "records.hex", record_lines(case.records))

    # Write expected words
    write_lines(folder / "expected_base.hex", word_lines(base))
    write_lines(folder / "expected_final.hex", word_lines(final))
    write_lines(folder / "record_of_word.hex", [f"{owner:02x}" for owner in owners])

    readme = f"Generated by model/gen_cases.py; do not edit.\n\n{case.summary}\n"
    (folder / "README.txt").write_text(readme)


def describe(case, outcome):
    base, final, owners, results, statistics = outcome
    for index in sorted(results):
        result = results[index]
        peaks = ", ".join(f"{bin_index}:{magnitude}" for bin_index, magnitude, range_field in result.peaks) or "none"
        print(f"    record {index}: EXP {result.exponent}, floor {result.noise_floor}, peaks {peaks}")
    for (last, word), owner in zip(final, owners):
        if word >> 63:
            print(f"    record {owner} rank {word >> 39 & 7}: pair range {pair_range(word)}, velocity {velocity(word)}")


def main():
    selected = sys.argv[1:]
    for builder in BUILDERS:
        if selected and builder.__name__ not in selected:
            continue
        start = time.time()
        case, check = builder()
        statistics = bsp_model.Statistics()
        outcome = case.run(statistics)
        describe(case, outcome)
        check(case, outcome)
        write_case(case, outcome)
        print(f"{case.name}: {len(case.records)} records, {len(outcome[0])} words, "
              f"{statistics.clamps} clamps, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
