"""8-VSB symbol stream, multipath channel and 10-bit quantizer, in floating point."""

import numpy as np

from pn511 import PN511, PN63

SEGMENT = 832
SEGMENT_SYNC = (5, -5, -5, 5)
LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
SCALE = 32.0
MARGIN = 64

# Stand-in for the Q rail of the VSB signal, which is really the Hilbert
# transform of the I symbols. This short antisymmetric FIR has about half the
# Hilbert amplitude, so the Q samples stay inside 10 bits with the echoes added.
QUADRATURE_FIR = {-5: -0.05, -3: -0.1, -1: -0.3, 1: 0.3, 3: 0.1, 5: 0.05}


def binary(bits):
    return [5 if bit else -5 for bit in bits]


def data_segment(rng):
    return list(SEGMENT_SYNC) + list(rng.choice(LEVELS, SEGMENT - 4))


def field_sync_segment(rng, field_index, corrupt_prefix=False):
    pn511 = binary(PN511)
    if corrupt_prefix:
        # invert every third symbol of the detection prefix
        for index in range(0, 24, 3):
            pn511[index] = -pn511[index]
    middle = PN63 if field_index % 2 == 0 else [1 - bit for bit in PN63]
    symbols = list(SEGMENT_SYNC) + pn511 + binary(PN63) + binary(middle) + binary(PN63)

    # The 24 VSB mode symbols, 92 reserved symbols and 12 precode symbols are
    # drawn as random binary symbols here, not laid out as in the standard.
    tail = SEGMENT - len(symbols)
    symbols += list(rng.choice([-5, 5], tail))
    return symbols


def symbol_stream(rng, leading, fields, segments_per_field, corrupt_sync=(), corrupt_field=()):
    """Segments in order, with the index of each field sync segment.

    segments_per_field is a count, or a sequence of counts taken in turn.
    """
    spacing = np.atleast_1d(segments_per_field)
    symbols = []
    field_starts = []
    for _ in range(leading):
        symbols += data_segment(rng)
    for field in range(fields):
        field_starts.append(len(symbols))
        symbols += field_sync_segment(rng, field, corrupt_prefix=field in corrupt_field)
        for _ in range(int(spacing[field % len(spacing)]) - 1):
            symbols += data_segment(rng)
    symbols = np.array(symbols, dtype=np.int64)

    for segment in corrupt_sync:
        start = segment * SEGMENT
        symbols[start:start + 4] = [-5, 5, 5, -5]
    return symbols, field_starts


def quadrature(symbols):
    rail = np.zeros(len(symbols))
    for delay, weight in QUADRATURE_FIR.items():
        rail += weight * np.roll(symbols, delay)
    return rail


def transmit(rng, symbols, paths, pre_echo=None, field_starts=(), snr_db=30.0):
    """Received complex samples, main path at delay 0, scaled so level L is near 32 L.

    paths maps a whole-symbol delay (negative for a pre-echo) to a complex gain.
    pre_echo is (gain, first early delay): that echo steps one symbol earlier at
    the start of every field sync segment.
    """
    count = len(symbols)
    padded = np.concatenate([rng.choice(LEVELS, MARGIN), symbols, rng.choice(LEVELS, MARGIN)]).astype(float)
    baseband = padded + 1j * quadrature(padded)

    received = np.zeros(count, dtype=complex)
    index = np.arange(count) + MARGIN
    for delay, gain in paths.items():
        received += gain * baseband[index - delay]

    if pre_echo is not None:
        gain, early = pre_echo
        steps = np.searchsorted(np.asarray(field_starts), np.arange(count), side="right")
        received += gain * baseband[index + early + steps]

    received *= SCALE
    sigma = SCALE * np.sqrt(np.mean(LEVELS ** 2.0) / 10 ** (snr_db / 10))
    received += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantize(received.real), quantize(received.imag)


def quantize(values):
    return np.clip(np.round(values), -512, 511).astype(np.int64)
