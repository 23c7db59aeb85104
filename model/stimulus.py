"""Stimulus: uniform QAM symbols, Wiener phase noise, frequency offset, AWGN.

Reads nothing and writes nothing: gen_cases.py and loopcheck.py call it.
The phase noise is the discrete Wiener process of "Cycle-slip-less low
complexity phase recovery algorithm for coherent optical receivers" (its
opening discussion of laser phase noise): independent normal increments of
variance 2*pi*linewidth_t per symbol.
"""

import numpy as np

from model.fixed import sat

REFERENCE_LINEWIDTH_T = 1e-7
REFERENCE_FREQUENCY = 1e-6  # cycles per symbol
REFERENCE_SNR_DB = {True: 42.0, False: 36.0}  # keyed by qam4096


def qam_levels(qam4096):
    """Grid levels per component: odd multiples of 64 (4096) or 128 (1024)."""
    if qam4096:
        return np.arange(-63, 64, 2, dtype=np.int64) * 64
    return np.arange(-31, 32, 2, dtype=np.int64) * 128


def symbol_energy(qam4096):
    levels = qam_levels(qam4096).astype(float)
    return 2.0 * np.mean(levels * levels)


def quantise(x):
    """Round half up to an integer and saturate to 14 bits."""
    return sat(np.floor(x + 0.5).astype(np.int64), 14)


class Stimulus:
    """Symbols of one stream, with their known carrier phase (radians)."""

    def __init__(self, symbols, qam4096=True, snr_db=None, linewidth_t=REFERENCE_LINEWIDTH_T,
                 frequency=REFERENCE_FREQUENCY, seed=1, phase0=0.0):
        rng = np.random.default_rng(seed)
        self.qam4096 = qam4096
        self.snr_db = REFERENCE_SNR_DB[qam4096] if snr_db is None else snr_db
        levels = qam_levels(qam4096)
        self.tx_i = levels[rng.integers(0, len(levels), symbols)]
        self.tx_q = levels[rng.integers(0, len(levels), symbols)]
        increments = rng.normal(0.0, np.sqrt(2 * np.pi * linewidth_t), symbols)
        increments[0] = 0.0
        ramp = 2 * np.pi * frequency * np.arange(symbols)
        self.phase = phase0 + ramp + np.cumsum(increments)
        noise_sigma = np.sqrt(symbol_energy(qam4096) / 2.0 / 10 ** (self.snr_db / 10.0))
        self.noise_i = rng.normal(0.0, noise_sigma, symbols)
        self.noise_q = rng.normal(0.0, noise_sigma, symbols)

    def set_snr(self, start, end, snr_db):
        """Scale the noise of symbols start to end-1 to another SNR."""
        scale = 10 ** ((self.snr_db - snr_db) / 20.0)
        self.noise_i[start:end] *= scale
        self.noise_q[start:end] *= scale

    def add_phase(self, start, values):
        """Add an extra carrier phase (radians) from symbol start on."""
        self.phase[start:start + len(values)] += values
        if start + len(values) < len(self.phase):
            self.phase[start + len(values):] += values[-1]

    def received(self):
        """Quantised received components (14-bit integers)."""
        rotation = np.exp(1j * self.phase)
        signal = (self.tx_i + 1j * self.tx_q) * rotation
        return (quantise(signal.real + self.noise_i), quantise(signal.imag + self.noise_q))

    def pairs(self):
        """Received pairs as a list of ((i0, q0), (i1, q1))."""
        i_values, q_values = self.received()
        count = len(i_values) // 2
        return [((int(i_values[2 * n]), int(q_values[2 * n])),
                 (int(i_values[2 * n + 1]), int(q_values[2 * n + 1]))) for n in range(count)]

    def pair_phase(self, n):
        """Carrier phase of pair n, the mean of its two symbols (radians)."""
        return 0.5 * (self.phase[2 * n] + self.phase[2 * n + 1])
