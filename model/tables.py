"""Calibrated tables"""

import numpy as np

PHASOR_QUADRATIC = 3.0
PHASOR_CUBIC = -1.5
DISPERSION_EDGE = 96
DISPERSION_BETAS = (0.0002, 0.0004, 0.0006, 0.0008, 0.0010, 0.0012)


def pack(values):
    real = np.round(32767 * np.real(values)).astype(np.int64)
    imag = np.round(32767 * np.imag(values)).astype(np.int64)
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def residual_phase(quadratic=PHASOR_QUADRATIC, cubic=PHASOR_CUBIC):
    position = np.arange(1024) / 1024.0
    return quadratic * position ** 2 + cubic * position ** 3


def phasor_table(quadratic=PHASOR_QUADRATIC, cubic=PHASOR_CUBIC):
    return pack(np.exp(-1j * residual_phase(quadratic, cubic)))


def twiddle_table():
    angle = 2 * np.pi * np.arange(256) / 1024.0
    return pack(np.cos(angle) + 1j * np.sin(angle))


def signed_bins():
    bins = np.arange(256)
    return np.where(bins < 128, bins, bins - 256)


def dispersion_phase(bins, beta):
    # Keep the phase quadratic in band and roll it off smoothly toward Nyquist, so the response stays short
    size = np.abs(np.asarray(bins, dtype=float))
    rolloff = 0.5 * (1 + np.cos(np.pi * (size - DISPERSION_EDGE) / (128 - DISPERSION_EDGE)))
    weight = np.where(size <= DISPERSION_EDGE, 1.0, rolloff)
    plateau = ((DISPERSION_EDGE + 128) / 2.0) ** 2
    return beta * (size ** 2 * weight + plateau * (1 - weight))


def correction_table(betas=DISPERSION_BETAS):
    return np.concatenate([pack(np.exp(1j * dispersion_phase(signed_bins(), beta))) for beta in betas])


def flat_correction():
    return np.full(6 * 256, 32767, dtype=np.int64)


def delay_correction(delay):
    # Delay every segment by whole taps
    phase = -2 * np.pi * np.arange(256) * delay / 256.0
    return np.tile(pack(np.exp(1j * phase)), 6)
