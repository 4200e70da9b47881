"""Test signals: complex Gaussian noise, common and independent bursts, 8-bit quantization."""

import numpy as np

SUBINT_SPECTRA = 32
CHANNELS = 32
INPUTS = 16


def subint_generator(seed, sigma):
    return np.random.default_rng([int(seed), int(sigma)])


def complex_noise(rng, scale, shape):
    return rng.normal(0.0, scale, shape + (2,))


def subint_signal(seed, sigma, scale, burst="none", burst_power=10.0, zero_inputs=()):
    """Unquantized samples of sub-int sigma, shape (spectra, channels, inputs, 2).

    scale is the standard deviation of each real and imaginary part of the noise. A burst
    adds a signal of burst_power times the per-input noise power, either common to all
    inputs or independent on each.
    """
    rng = subint_generator(seed, sigma)
    shape = (SUBINT_SPECTRA, CHANNELS, INPUTS)
    signal = complex_noise(rng, scale, shape)
    burst_scale = scale * np.sqrt(burst_power)
    if burst == "common":
        common = complex_noise(rng, burst_scale, (SUBINT_SPECTRA, CHANNELS, 1))
        signal = signal + common
    elif burst == "independent":
        signal = signal + complex_noise(rng, burst_scale, shape)
    elif burst != "none":
        raise ValueError(f"unknown burst kind {burst!r}")
    for number in zero_inputs:
        signal[:, :, number, :] = 0.0
    return signal


def quantize(signal):
    """Round to 8-bit integers; returns the samples and the number that had to be clipped."""
    rounded = np.rint(signal).astype(np.int64)
    clipped = int(np.count_nonzero((rounded < -128) | (rounded > 127)))
    return np.clip(rounded, -128, 127), clipped
