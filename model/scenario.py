from dataclasses import dataclass

import numpy as np

from model.detector import ANTENNAS, SUBCARRIERS, window_map
from model.numerics import rha, sat16


@dataclass
class User:
    root: int
    preamble: int
    delay: float               # samples
    gains: tuple               # one complex amplitude per antenna, full scale 1.0


def sequence(root):
    n = np.arange(SUBCARRIERS)
    return np.exp(-1j * np.pi * root * n * (n + 1) / SUBCARRIERS)


def preamble_spectrum(root, preamble, ncs):
    n = np.arange(SUBCARRIERS)
    shifted = sequence(root)[(n + preamble * ncs) % SUBCARRIERS]
    return np.fft.fft(shifted) / np.sqrt(SUBCARRIERS)


def user_spectrum(user, ncs):
    k = np.arange(SUBCARRIERS)
    ramp = np.exp(-2j * np.pi * k * user.delay / SUBCARRIERS)
    return preamble_spectrum(user.root, user.preamble, ncs) * ramp


def received(users, ncs, noise, rng):
    """Antenna spectra as complex floats, full scale 1.0."""
    spectra = np.zeros((ANTENNAS, SUBCARRIERS), dtype=complex)
    for user in users:
        shape = user_spectrum(user, ncs)
        for antenna in range(ANTENNAS):
            spectra[antenna] += user.gains[antenna] * shape
    if noise:
        spectra += noise / np.sqrt(2) * (rng.standard_normal(spectra.shape)
                                         + 1j * rng.standard_normal(spectra.shape))
    return spectra


def quantize(spectra):
    """Q1.15 with saturation, as the residual R_a(k)."""
    return [[(sat16(rha(32768 * value.real)), sat16(rha(32768 * value.imag))) for value in row]
            for row in spectra]


def scene(users, ncs, noise=0.0, seed=0):
    return quantize(received(users, ncs, noise, np.random.RandomState(seed)))


def gains(rng, amplitude, spread=0.0):
    """Per-antenna gains of one amplitude and random phases, the amplitude varied by spread."""
    magnitude = amplitude * (1 + spread * (rng.random_sample(ANTENNAS) - 0.5))
    phase = np.exp(2j * np.pi * rng.random_sample(ANTENNAS))
    return tuple(magnitude * phase)


def at_bin(root, ncs, bin, amplitude, rng, offset=0.0, spread=0.0):
    """A user whose delay puts its peak on a given bin, moved by offset bins."""
    window, advance = window_map(ncs)[bin]
    if window is None:
        raise ValueError(f"bin {bin} lies in no window for Ncs {ncs}")
    delay = (advance + 139 * offset) / 256
    return User(root, window, delay, gains(rng, amplitude, spread))
