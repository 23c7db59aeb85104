"""Window sums and symbol delay line of a group of test phases.

Reads nothing and writes nothing: used by the tile model (two phases) and
by the top model (all N_PH phases at once).
"""

import numpy as np

from model.fixed import rnd, usat

WINDOW = 32
DELAY_PAIRS = 8


class WindowBank:
    """Exact 32-symbol running sums and the 8-pair delay line, per test phase."""

    def __init__(self, phases):
        self.phases = phases
        self.reset()

    def reset(self):
        self.history = np.zeros((self.phases, WINDOW), dtype=np.int64)
        self.running = np.zeros(self.phases, dtype=np.int64)
        self.symbol_index = 0
        self.delay = np.zeros((DELAY_PAIRS, self.phases, 2, 2), dtype=np.int64)
        self.pairs = 0

    def push(self, rotated, distances):
        """Take one valid pair and return the delayed pair's results.

        rotated is (phases, 2 symbols, 2 components: I, Q) and distances is
        (phases, 2). Returns None for the first eight pairs after reset, else
        (exact sums (phases, 2), rounded sums (phases, 2), delayed rotated
        symbols (phases, 2, 2)).
        """
        exact = np.zeros((self.phases, 2), dtype=np.int64)
        for j in range(2):
            slot = self.symbol_index % WINDOW
            self.running += distances[:, j] - self.history[:, slot]
            self.history[:, slot] = distances[:, j]
            self.symbol_index += 1
            exact[:, j] = self.running
        slot = self.pairs % DELAY_PAIRS
        delayed = self.delay[slot].copy()
        self.delay[slot] = rotated
        stored = self.pairs >= DELAY_PAIRS
        self.pairs += 1
        if not stored:
            return None
        rounded = usat(rnd(exact, 3), 16)
        return exact, rounded, delayed
