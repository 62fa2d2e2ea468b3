"""KATAHDIN-BSP reference model"""

import numpy as np

RECORD_LENGTH = 1024
SEGMENT_LENGTH = 256
SEGMENT_COUNT = 6
SEGMENT_STEP = 192
SEGMENT_LEAD = 32
PEAK_LIMIT = 8
PAIR_LIMIT = 4
SUPPORT_TAPS = 32
SUPPORT_LEAKAGE = 1e-4


class SupportError(ValueError):
    pass


class Statistics:
    def __init__(self):
        self.clamps = 0


class Complex:
    def __init__(self, real, imag):
        self.real = np.asarray(real, dtype=np.int64)
        self.imag = np.asarray(imag, dtype=np.int64)

    def __getitem__(self, index):
        return Complex(self.real[index], self.imag[index])

    def __setitem__(self, index, value):
        self.real[index] = value.real
        self.imag[index] = value.imag

    def __add__(self, other):
        return Complex(self.real + other.real, self.imag + other.imag)

    def __sub__(self, other):
        return Complex(self.real - other.real, self.imag - other.imag)

    def conj(self):
        return Complex(self.real, -self.imag)

    def to_complex(self):
        return self.real.astype(float) + 1j * self.imag.astype(float)


def zeros(length):
    return Complex(np.zeros(length, dtype=np.int64), np.zeros(length, dtype=np.int64))


def from_words(words):
    words = np.asarray(words, dtype=np.int64)
    return Complex(signed16(words & 0xFFFF), signed16((words >> 16) & 0xFFFF))


def signed16(value):
    value = np.asarray(value, dtype=np.int64)
    return np.where(value >= 32768, value - 65536, value)


# Define rounding operators

def asr(value, shift):
    return np.asarray(value, dtype=np.int64) >> shift


def rnd(value, shift):
    shift = np.asarray(shift, dtype=np.int64)
    bias = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (np.asarray(value, dtype=np.int64) + bias) >> shift


def rnd_complex(value, shift):
    return Complex(rnd(value.real, shift), rnd(value.imag, shift))


def sat16(value, statistics):
    clamped = np.clip(value, -32768, 32767)
    statistics.clamps += int(np.count_nonzero(clamped != value))
    return clamped


def sat16_complex(value, statistics):
    return Complex(sat16(value.real, statistics), sat16(value.imag, statistics))


def cmul(x, w):
    real = rnd(x.real * w.real - x.imag * w.imag, 15)
    imag = rnd(x.real * w.imag + x.imag * w.real, 15)
    return Complex(real, imag)


def amax(value):
    return int(np.max(np.maximum(np.abs(value.real), np.abs(value.imag))))


def sel(bound):
    if bound < 8192:
        return 0
    if bound < 16384:
        return 1
    return 2


def bitrev(position, bits):
    position = np.asarray(position, dtype=np.int64)
    result = np.zeros_like(position)
    for bit in range(bits):
        result |= ((position >> bit) & 1) << (bits - 1 - bit)
    return result


# Read twiddles from the quarter wave

def w1024(twiddle, exponent):
    exponent = np.asarray(exponent, dtype=np.int64)
    low = exponent < 256
    index = np.where(low, exponent, exponent - 256)
    cosine = twiddle.real[index]
    sine = twiddle.imag[index]
    real = np.where(low, cosine, -sine)
    imag = np.where(low, -sine, -cosine)
    return Complex(real, imag)


def w256(twiddle, exponent):
    return w1024(twiddle, 4 * np.asarray(exponent, dtype=np.int64))


# Remove residual sweep phase

def deramp(samples, phasor, down):
    cosine = phasor.real
    sine = phasor.imag
    if down:
        sine = np.clip(-sine, -32768, 32767)
    real = rnd(samples.real * cosine - samples.imag * sine, 12)
    imag = rnd(samples.real * sine + samples.imag * cosine, 12)
    return Complex(real, imag)


# Select and write butterflies

def butterfly_positions(length, span):
    positions = np.arange(length, dtype=np.int64)
    return positions[(positions & span) == 0]


def write_stage(values, top, bottom, upper, lower, shift, statistics):
    result = zeros(len(values.real))
    result[top] = sat16_complex(rnd_complex(upper, shift), statistics)
    result[bottom] = sat16_complex(rnd_complex(lower, shift), statistics)
    return result


# Run forward stages

def forward_stage(values, stage, shift, twiddle, correction, statistics):
    span = 128 >> stage
    top = butterfly_positions(SEGMENT_LENGTH, span)
    bottom = top + span
    a = values[top]
    b = values[bottom]
    total = a + b
    difference = a - b

    # Apply correction or twiddle
    if stage == 7:
        total = cmul(total, correction[bitrev(top, 8)])
    else:
        exponent = (top % (2 * span)) << stage
        difference = cmul(difference, w256(twiddle, exponent))

    return write_stage(values, top, bottom, total, difference, shift, statistics)


# Run inverse stages

def inverse_stage(values, stage, shift, twiddle, correction, statistics):
    level = stage - 8
    span = 1 << level
    top = butterfly_positions(SEGMENT_LENGTH, span)
    bottom = top + span

    # Pick twiddle or correction
    if stage == 8:
        weight = correction[bitrev(bottom, 8)]
    else:
        exponent = (top % span) << (7 - level)
        weight = w256(twiddle, exponent).conj()

    a = values[top]
    v = cmul(values[bottom], weight)
    return write_stage(values, top, bottom, a + v, a - v, shift, statistics)


# Cut and filter segments

def segment_input(deramped, segment):
    start = SEGMENT_STEP * segment - SEGMENT_LEAD
    index = start + np.arange(SEGMENT_LENGTH)
    inside = (index >= 0) & (index < RECORD_LENGTH)
    result = zeros(SEGMENT_LENGTH)
    result[inside] = deramped[index[inside]]
    return result


def kept_positions(segment):
    if segment == SEGMENT_COUNT - 1:
        return np.arange(32, 96)
    return np.arange(32, 224)


def segment_transform(values, record_bound, twiddle, correction, statistics):
    bound = record_bound
    shifts = []
    for stage in range(16):
        shift = sel(bound)
        shifts.append(shift)
        if stage < 8:
            values = forward_stage(values, stage, shift, twiddle, correction, statistics)
        else:
            values = inverse_stage(values, stage, shift, twiddle, correction, statistics)
        bound = amax(values)
    return values, shifts


# Run range stages

def range_stage(values, stage, shift, twiddle, alignment, statistics):
    span = 1 << stage
    top = butterfly_positions(RECORD_LENGTH, span)
    bottom = top + span
    a = values[top]
    b = values[bottom]

    # Align segment exponents on the first read
    if stage == 0:
        a = rnd_complex(a, alignment[top])
        b = rnd_complex(b, alignment[bottom])

    exponent = (top % span) << (9 - stage)
    v = cmul(b, w1024(twiddle, exponent))
    return write_stage(values, top, bottom, a + v, a - v, shift, statistics)


def range_transform(vector, alignment, range_bound, twiddle, statistics):
    bound = range_bound
    shifts = []
    for stage in range(10):
        shift = sel(bound)
        shifts.append(shift)
        vector = range_stage(vector, stage, shift, twiddle, alignment, statistics)
        bound = amax(vector)
    return vector, shifts


# Process one record

class RecordResult:
    pass


def process_record(samples, down, tables, threshold, statistics):
    result = RecordResult()
    twiddle = from_words(tables["twiddle"])
    phasor = from_words(tables["phasor"])

    # Remove residual sweep phase
    deramped = deramp(samples, phasor, down)
    record_bound = amax(deramped)

    # Filter six segments
    vector = zeros(RECORD_LENGTH)
    owner = np.zeros(RECORD_LENGTH, dtype=np.int64)
    exponents = []
    kept_bounds = []
    segment_outputs = []
    for segment in range(SEGMENT_COUNT):
        correction = from_words(tables["correction"][segment * 256:(segment + 1) * 256])
        values = segment_input(deramped, segment)
        values, shifts = segment_transform(values, record_bound, twiddle, correction, statistics)
        kept = kept_positions(segment)
        sample_index = SEGMENT_STEP * segment - SEGMENT_LEAD + kept
        destination = bitrev(sample_index, 10)
        vector[destination] = values[kept]
        owner[destination] = segment
        exponents.append(sum(shifts))
        kept_bounds.append(amax(values[kept]))
        segment_outputs.append((values, shifts))

    # Align exponents and take range transform
    largest = max(exponents)
    alignment = largest - np.asarray(exponents, dtype=np.int64)[owner]
    range_bound = max(bound >> (largest - exponent) for bound, exponent in zip(kept_bounds, exponents))
    spectrum, range_shifts = range_transform(vector, alignment, range_bound, twiddle, statistics)

    # Keep figures for checks
    result.deramped = deramped
    result.record_bound = record_bound
    result.segment_outputs = segment_outputs
    result.segment_exponents = exponents
    result.kept_bounds = kept_bounds
    result.range_bound = range_bound
    result.range_shifts = range_shifts
    result.spectrum = spectrum
    result.exponent = largest + sum(range_shifts)
    result.down = down
    detect_peaks(result, threshold)
    return result


# Find and refine peaks

def magnitudes(spectrum):
    real = np.abs(spectrum.real)
    imag = np.abs(spectrum.imag)
    high = np.maximum(real, imag)
    low = np.minimum(real, imag)
    return high + asr(low, 2) + asr(low, 3)


def local_maxima(magnitude):
    previous = np.roll(magnitude, 1)
    following = np.roll(magnitude, -1)
    return np.nonzero((magnitude > previous) & (magnitude >= following))[0]


def refine(magnitude, bin_index):
    below = int(magnitude[(bin_index - 1) % RECORD_LENGTH])
    centre = int(magnitude[bin_index])
    above = int(magnitude[(bin_index + 1) % RECORD_LENGTH])
    numerator = above - below
    denominator = max(2 * centre - below - above, 1)
    fraction = (32 * abs(numerator)) // denominator
    if numerator < 0:
        fraction = -fraction
    return (64 * bin_index + fraction) % 65536


def detect_peaks(result, threshold):
    magnitude = magnitudes(result.spectrum)
    mean = int(asr(int(np.sum(magnitude)), 10))
    noise_floor = int(asr(mean * threshold, 4))

    # Keep eight strongest maxima
    candidates = sorted(local_maxima(magnitude), key=lambda index: (-int(magnitude[index]), int(index)))
    selected = candidates[:PEAK_LIMIT]
    survivors = [int(index) for index in selected if magnitude[index] > noise_floor]

    result.magnitude = magnitude
    result.mean = mean
    result.noise_floor = noise_floor
    result.candidates = [int(index) for index in candidates]
    result.peaks = [(index, int(magnitude[index]), refine(magnitude, index)) for index in survivors]


# Pack peak words

def peak_word(range_field, magnitude, exponent, down, rank, empty, sequence):
    word = range_field & 0xFFFF
    word |= (magnitude & 0xFFFF) << 16
    word |= (exponent & 0x3F) << 32
    word |= (1 if down else 0) << 38
    word |= (rank & 0x7) << 39
    word |= (1 if empty else 0) << 42
    word |= (sequence & 0x1F) << 43
    return word


def list_words(result, sequence):
    if not result.peaks:
        return [peak_word(0, 0, result.exponent, result.down, 0, True, sequence)]
    words = []
    for rank, (index, magnitude, range_field) in enumerate(result.peaks):
        words.append(peak_word(range_field, magnitude, result.exponent, result.down, rank, False, sequence))
    return words


# Pair up and down lists

def signed_range(word):
    value = word & 0xFFFF
    return value - 65536 if value >= 32768 else value


def pair_field(later, earlier, later_down):
    if later_down:
        up, down = signed_range(earlier), signed_range(later)
    else:
        up, down = signed_range(later), signed_range(earlier)
    distance = min(max((up - down) >> 6, 0), 1023)
    velocity = min(max((up + down) >> 6, -16), 15)
    return (1 << 15) | (distance << 5) | (velocity & 0x1F)


def pair_lists(later_words, earlier_words, later_down):
    result = list(later_words)
    unmatched = list(range(min(PAIR_LIMIT, len(earlier_words))))
    for rank in range(min(PAIR_LIMIT, len(later_words))):
        if not unmatched:
            break
        later_size = abs(signed_range(later_words[rank]))
        choice = min(unmatched, key=lambda other: (abs(later_size - abs(signed_range(earlier_words[other]))), other))
        unmatched.remove(choice)
        field = pair_field(later_words[rank], earlier_words[choice], later_down)
        result[rank] = later_words[rank] | (field << 48)
    return result


def is_empty(words):
    return bool(words[0] >> 42 & 1)


# Check correction support

def impulse_response(correction_words):
    correction = from_words(correction_words).to_complex() / 32768.0
    return np.fft.ifft(correction)


def outside_energy(correction_words, taps=SUPPORT_TAPS):
    response = impulse_response(correction_words)
    energy = np.abs(response) ** 2
    outside = energy[taps + 1:SEGMENT_LENGTH - taps]
    return float(np.sum(outside) / np.sum(energy))


def check_support(correction_words, taps=SUPPORT_TAPS, limit=SUPPORT_LEAKAGE):
    correction_words = np.asarray(correction_words, dtype=np.int64)
    for segment in range(SEGMENT_COUNT):
        table = correction_words[segment * 256:(segment + 1) * 256]
        fraction = outside_energy(table, taps)
        if fraction > limit:
            raise SupportError(
                f"segment {segment}: {fraction:.3e} of the impulse response energy lies outside taps -{taps}..+{taps}"
            )


# Build expected words

def expected_words(tables, records, threshold, accept_mask, phasor_reload=None, statistics=None):
    if statistics is None:
        statistics = Statistics()
    check_support(tables["correction"])

    lists = {}
    results = {}
    for index, (samples, down) in enumerate(records):
        if not accept_mask >> index & 1:
            continue
        record_tables = dict(tables)
        if phasor_reload is not None and index >= phasor_reload[0]:
            record_tables["phasor"] = phasor_reload[1]
        result = process_record(samples, down, record_tables, threshold, statistics)
        results[index] = result
        lists[index] = list_words(result, index)

    # Pair consecutive lists
    paired = {}
    for index, words in lists.items():
        earlier = lists.get(index - 1)
        paired[index] = words
        if earlier is None or is_empty(words) or is_empty(earlier):
            continue
        if records[index][1] == records[index - 1][1]:
            continue
        paired[index] = pair_lists(words, earlier, records[index][1])

    # Flatten with last flags
    base = []
    final = []
    owners = []
    for index in sorted(lists):
        count = len(lists[index])
        for position in range(count):
            last = 1 if position == count - 1 else 0
            base.append((last, lists[index][position]))
            final.append((last, paired[index][position]))
            owners.append(index)
    return base, final, owners, results, statistics
