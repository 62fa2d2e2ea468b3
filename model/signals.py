"""Synthetic beat records"""

import numpy as np

import tables

RECORD_LENGTH = 1024


def segment_bins(frequency):
    return (frequency / 4.0 + 128) % 256 - 128


def group_delay(frequency, beta):
    # Delay of the correction at a tone, in samples
    bins = segment_bins(frequency)
    slope = (tables.dispersion_phase(bins + 0.01, beta) - tables.dispersion_phase(bins - 0.01, beta)) / 0.02
    return -slope * 256 / (2 * np.pi)


def segment_of_samples(frequency, betas):
    # Shift each segment edge by the correction's delay, so the correction meets its own dispersion
    position = np.arange(RECORD_LENGTH)
    segment = np.zeros(RECORD_LENGTH, dtype=np.int64)
    for index in range(1, len(betas)):
        edge = 192 * index - group_delay(frequency, betas[index])
        segment[position >= edge] = index
    return segment


def tones(targets, rng, betas=None):
    position = np.arange(RECORD_LENGTH)
    signal = np.zeros(RECORD_LENGTH, dtype=complex)
    for frequency, amplitude in targets:
        start = rng.uniform(0, 2 * np.pi)
        tone = amplitude * np.exp(1j * (2 * np.pi * frequency * position / RECORD_LENGTH + start))

        # Apply the inverse of each segment's dispersion
        if betas is not None:
            beta = np.asarray(betas)[segment_of_samples(frequency, betas)]
            phase = -tables.dispersion_phase(segment_bins(frequency), beta)
            tone = tone * np.exp(1j * phase)

        signal += tone
    return signal


def target_bin(range_bin, doppler, down):
    # Place a target where its chirp direction shows it
    return (-range_bin if down else range_bin) + doppler


def quantize(signal):
    real = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return real, imag


def beat_record(targets, noise, seed, down=False, betas=tables.DISPERSION_BETAS,
                quadratic=tables.PHASOR_QUADRATIC, cubic=tables.PHASOR_CUBIC):
    rng = np.random.default_rng(seed)

    # Build targets and disperse them
    signal = tones(targets, rng, betas)

    # Add residual sweep phase
    phase = tables.residual_phase(quadratic, cubic)
    if down:
        phase = -phase
    signal = signal * np.exp(1j * phase)

    # Add receiver noise
    signal = signal + noise * (rng.standard_normal(RECORD_LENGTH) + 1j * rng.standard_normal(RECORD_LENGTH))
    return quantize(signal)
