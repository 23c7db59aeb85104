"""Input streams and APB script helpers for top-level runs.

Reads nothing and writes nothing: top_runs.py and loopcheck.py build their
runs with these.
"""

import numpy as np

from model.fixed import pack_pair
from model.settings import APPLY, CTRL, FREQ_INIT, SLIP_COUNT
from model.stimulus import Stimulus
from model.top import CLK_PERIOD, PCLK_PERIOD, Line


def pclk_of_clk(k):
    """pclk cycle that contains clk cycle k (approximately, for scheduling)."""
    return int(k * CLK_PERIOD // PCLK_PERIOD)


def clk_of_pclk(m):
    return int(m * PCLK_PERIOD // CLK_PERIOD)


class Stream:
    """Per-cycle s_axis values and the carrier phase of each valid pair."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.valid = np.zeros(cycles, dtype=np.int64)
        self.data = [0] * cycles
        self.carrier = [float("nan")] * cycles

    def place(self, stimulus, cycle_list, first_pair=0):
        """Put consecutive pairs of a stimulus on the given cycles."""
        i_values, q_values = stimulus.received()
        for index, k in enumerate(cycle_list):
            n = first_pair + index
            pair = ((int(i_values[2 * n]), int(q_values[2 * n])),
                    (int(i_values[2 * n + 1]), int(q_values[2 * n + 1])))
            self.valid[k] = 1
            self.data[k] = pack_pair(pair)
            self.carrier[k] = stimulus.pair_phase(n)
        return first_pair + len(cycle_list)

    def overwrite(self, k, pair):
        """Replace the data of a valid cycle, keeping its carrier phase."""
        self.data[k] = pack_pair(pair)


def continuous(start, end):
    return list(range(start, end))


def gapped(rng, start, end, on_probability=0.75, mean_burst=8):
    cycles = []
    state = True
    for k in range(start, end):
        if rng.random() < 1.0 / mean_burst:
            state = rng.random() < on_probability
        if state:
            cycles.append(k)
    return cycles


class Script:
    """APB script under construction; cycles are earliest pclk cycles."""

    def __init__(self):
        self.lines = []

    def add(self, line):
        self.lines.append(line)
        return line

    def after(self, cycles):
        """Hold the last line back to at least cycles after the line before it."""
        self.lines[-1].after = cycles
        return self.lines[-1]

    def write(self, cycle, address, data, note=""):
        return self.add(Line("write", cycle=cycle, address=address, data=data, note=note))

    def read(self, cycle, address, note="", compare=True):
        return self.add(Line("read", cycle=cycle, address=address, note=note, compare=compare))

    def apply(self, cycle, note=""):
        return self.write(cycle, APPLY, 1, note=note or "apply")

    def rst_n(self, cycle, level, at_completion=False):
        return self.add(Line("rst_n", cycle=cycle, level=level, at_completion=at_completion))

    def rst_n_pulse(self, clk_cycle, offset_ps, width_ps, cycle=0):
        """rst_n low offset_ps after the clk falling edge inside clk_cycle, for width_ps."""
        assert 0 <= offset_ps <= 0xFFFF and 1 <= width_ps <= 0xFFFF
        return self.add(Line("rst_n_pulse", cycle=cycle, pulse=(clk_cycle, offset_ps, width_ps)))

    def presetn(self, cycle, level, at_completion=False):
        return self.add(Line("presetn", cycle=cycle, level=level, at_completion=at_completion))

    def release_resets(self, cycle=3):
        # Both resets start low at time 0. rst_n rises at the pclk falling edge
        # inside cycle 3 (40 ns) and presetn a cycle later, so both are low
        # together for the four pclk cycles that power-on needs.
        self.rst_n(cycle, 1)
        self.presetn(cycle, 1)

    def slip_figure(self, cycle):
        line = self.read(cycle, SLIP_COUNT, note="final slip count")
        line.slip_figure = True
        return line

    def figure(self, cycle, first_clk, last_clk):
        return self.add(Line("figure", cycle=cycle, data=first_clk, level=last_clk))

    def end(self, cycle=0):
        return self.add(Line("end", cycle=cycle))

    def acquire(self, cycle, freq_init, ctrl=0x3):
        """Write FREQ_INIT and CTRL with int_clear, then apply."""
        self.write(cycle, FREQ_INIT, freq_init & 0xFFFFFF)
        self.write(cycle, CTRL, ctrl | 0x8)
        self.apply(cycle)


def freq_init_for(cycles_per_symbol):
    """FREQ_INIT (NCO units per pair) for a frequency offset in cycles per symbol."""
    return int(round(cycles_per_symbol * 2 * (1 << 24)))


def reference_stream(cycles, start, qam4096=True, seed=1, **kwargs):
    stream = Stream(cycles)
    stimulus = Stimulus(2 * (cycles - start), qam4096=qam4096, seed=seed, **kwargs)
    stream.place(stimulus, continuous(start, cycles))
    return stream, stimulus
