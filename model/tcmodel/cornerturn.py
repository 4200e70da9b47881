"""Corner turn by the timeless admission rule: which sub-ints are processed, with which data."""

from dataclasses import dataclass

import numpy as np

LINKS = 4
INPUTS = 16
CHANNELS = 32
SUBINT_SPECTRA = 32


@dataclass
class SubInt:
    sigma: int
    link_valid: int
    samples: np.ndarray


@dataclass
class Epoch:
    first: int
    admit: int
    kept: dict


def admission_spectrum(first, start_subint):
    rounded = SUBINT_SPECTRA * ((first + 2 * SUBINT_SPECTRA - 1) // SUBINT_SPECTRA)
    return max(SUBINT_SPECTRA * start_subint, rounded)


def link_epochs(items, start_subint=0):
    """Split one link's item stream into epochs and keep the frames the corner turn takes.

    Besides frame, down and restart items this accepts ("start", value), a START register
    write that applies to epochs whose first frame comes later, and ("stop",), which drops
    every item up to the next restart (CONTROL.run cleared).
    """
    epochs = []
    start = int(start_subint)
    current = None
    newest = None
    stopped = False

    for item in items:
        kind = item[0]
        if kind == "frame":
            if stopped:
                continue
            spectrum = int(item[1])
            if current is None:
                current = Epoch(spectrum, admission_spectrum(spectrum, start), {})
                epochs.append(current)
                newest = None
            if spectrum >= current.admit and (newest is None or spectrum > newest):
                current.kept[spectrum] = bytes(item[2])
            newest = spectrum if newest is None else max(newest, spectrum)
        elif kind == "down":
            current = None
        elif kind == "restart":
            start = int(item[1])
            current = None
            stopped = False
        elif kind == "start":
            start = int(item[1])
        elif kind == "stop":
            current = None
            stopped = True
        else:
            raise ValueError(f"unknown item {item!r}")
    return epochs


def iter_subints(streams, start_subint=0):
    if len(streams) != LINKS:
        raise ValueError(f"expected {LINKS} link streams")
    epochs = [link_epochs(items, start_subint) for items in streams]

    # Kept frames per link and sub-int, by epoch
    by_subint = [dict() for _ in range(LINKS)]
    for link in range(LINKS):
        for number, epoch in enumerate(epochs[link]):
            for spectrum in epoch.kept:
                by_subint[link].setdefault(spectrum // SUBINT_SPECTRA, set()).add(number)
    processed = sorted(set().union(*[set(table) for table in by_subint]))

    for sigma in processed:
        spectra = range(SUBINT_SPECTRA * sigma, SUBINT_SPECTRA * (sigma + 1))
        samples = np.zeros((SUBINT_SPECTRA, CHANNELS, INPUTS, 2), dtype=np.int64)
        mask = 0
        for link in range(LINKS):

            # A later epoch wins only for streams that repeat spectra across epochs
            for number in sorted(by_subint[link].get(sigma, ()), reverse=True):
                kept = epochs[link][number].kept
                if all(spectrum in kept for spectrum in spectra):
                    data = b"".join(kept[spectrum] for spectrum in spectra)
                    block = np.frombuffer(data, dtype=np.int8).astype(np.int64)
                    samples[:, :, 4 * link:4 * link + 4, :] = block.reshape(
                        SUBINT_SPECTRA, CHANNELS, 4, 2)
                    mask |= 1 << link
                    break
        yield SubInt(sigma, mask, samples)


def corner_turn(streams, start_subint=0):
    return list(iter_subints(streams, start_subint))
