"""Closed-loop checks of the default gains and detectors.

Reads nothing; prints one line of figures per run (lock time, detector and
true slip counts, phase error RMS) to standard output. Runs the top model
with the reference stimulus and with the other scenarios named below.
Usage: python3 model/loopcheck.py [ref4096 ref1024 freq pullin] [--pairs N] [--seeds a,b]
"""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.settings import CTRL  # noqa: E402
from model.stimulus import Stimulus  # noqa: E402
from model.streams import Script, Stream, continuous, freq_init_for, pclk_of_clk  # noqa: E402
from model.top import TopModel  # noqa: E402

START = 300


def figures(name, model, result, started):
    errors = np.array(model.loop.true_slips.errors) * 360.0
    settled = errors[2000:] if len(errors) > 4000 else errors
    lock_cycle = model.lock_events[0][0] if model.lock_events else None
    unlocks = sum(1 for _, value in model.lock_events if value == 0)
    rms = float(np.sqrt(np.mean(settled ** 2))) if len(settled) else float("nan")
    peak = float(np.max(np.abs(settled))) if len(settled) else float("nan")
    print(f"{name}: detector {result['count']} true {result['true_slips']} lock_cycle {lock_cycle} "
          f"unlocks {unlocks} final_lock {result['lock']} rms_deg {rms:.3f} peak_deg {peak:.3f} "
          f"updates {len(errors)} time_s {time.time() - started:.0f}", flush=True)
    return result


def reference(pairs, seed, qam4096=True, snr_db=None, linewidth_t=1e-7, frequency=1e-6):
    started = time.time()
    cycles = START + pairs
    stream = Stream(cycles)
    stimulus = Stimulus(2 * pairs, qam4096=qam4096, seed=seed, snr_db=snr_db,
                        linewidth_t=linewidth_t, frequency=frequency)
    stream.place(stimulus, continuous(START, cycles))
    script = Script()
    script.release_resets()
    if not qam4096:
        script.write(3, CTRL, 0x1)
        script.apply(3)
    script.end()
    model = TopModel()
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    name = f"ref{'4096' if qam4096 else '1024'} seed {seed} snr {stimulus.snr_db} lw {linewidth_t} f {frequency}"
    return figures(name, model, result, started)


def pull_in(pairs, seed, degrees):
    """Acquisition from an initial carrier phase."""
    started = time.time()
    cycles = START + pairs
    stream = Stream(cycles)
    stimulus = Stimulus(2 * pairs, seed=seed, phase0=np.deg2rad(degrees))
    stream.place(stimulus, continuous(START, cycles))
    script = Script()
    script.release_resets()
    script.end()
    model = TopModel()
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    return figures(f"pullin {degrees} deg seed {seed}", model, result, started)


def frequency_run(pairs, seed, frequency, acquire_pairs=2000):
    """Large offset: int_clear with FREQ_INIT near the offset, then released."""
    started = time.time()
    first = 400
    cycles = first + pairs
    stream = Stream(cycles)
    stimulus = Stimulus(2 * pairs, qam4096=True, seed=seed, frequency=frequency)
    stream.place(stimulus, continuous(first, cycles))
    script = Script()
    script.release_resets()
    script.acquire(3, freq_init_for(frequency * 1.02))
    script.write(pclk_of_clk(first + acquire_pairs), CTRL, 0x3)
    script.apply(pclk_of_clk(first + acquire_pairs))
    script.end()
    model = TopModel()
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    return figures(f"freq {frequency} seed {seed}", model, result, started)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenarios", nargs="*", default=["ref4096", "ref1024", "freq"])
    parser.add_argument("--pairs", type=int, default=100000)
    parser.add_argument("--seeds", default="1")
    args = parser.parse_args()
    seeds = [int(s) for s in args.seeds.split(",")]
    for seed in seeds:
        if "ref4096" in args.scenarios:
            reference(args.pairs, seed)
        if "ref1024" in args.scenarios:
            reference(args.pairs, seed, qam4096=False)
        if "pullin" in args.scenarios:
            for degrees in (2.0, 5.0, 10.0, 20.0):
                pull_in(args.pairs, seed, degrees)
        if "freq" in args.scenarios:
            for frequency in (3e-5, 6e-5, 1e-4):
                frequency_run(args.pairs, seed, frequency)


if __name__ == "__main__":
    main()
