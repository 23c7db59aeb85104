"""Closed-loop checks of the default gains and detectors.

Reads nothing; prints one line of figures per run (lock time, lock drops,
longest stretch of bad pairs after the first lock, detector and true slip
counts, phase error RMS) to standard output, and for a stress run the cycle
and direction of every slip on each count. Runs the top model with the
reference stimulus and with the other scenarios named below. The excursions
runs are the stress bench run's stimulus.
The restart runs give a core reset in mid-traffic, after which the reference
stimulus restarts at a fixed carrier phase, and print the pairs to lock and
the slips counted before it and in the pairs after it.
Usage: python3 model/loopcheck.py [ref4096 ref1024 freq stress excursions restart] [--pairs N] [--seeds a,b]
       [--snr DB --lead PAIRS --noisy PAIRS --tail PAIRS --trace UPDATES]  (stress only)
       [--phases DEG,... --tiles N,... --after-lock PAIRS --jobs N]  (restart only)
"""

import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.fixed import signed  # noqa: E402
from model.loop import MISS_MAX, PHASE_BITS  # noqa: E402
from model.settings import CTRL  # noqa: E402
from model.stimulus import REFERENCE_FREQUENCY, Stimulus  # noqa: E402
from model.streams import Script, Stream, clk_of_pclk, continuous, freq_init_for, pclk_of_clk  # noqa: E402
from model.top import DEFAULT_LATENCY, TopModel  # noqa: E402
from model.top_runs import excursion_stream, stress_stream  # noqa: E402

START = 300


class Watch:
    """Records per update the lock counters, winning offsets and phases, and the direction of each slip counted."""

    def __init__(self, model):
        self.model = model
        self.misses = []
        self.locks = []
        self.offsets = []
        self.directions = []
        self.trace = []  # per update: tracker lag (deg), armed, integrator (millidegrees per pair)
        self.carrier_errors = []  # per update: carrier minus recovered phase, unwrapped (deg)
        self.integrators = []  # per update: integrator after the update
        loop = model.loop
        loop_update = loop.update
        slip_update = loop.slip.update
        true_update = loop.true_slips.update

        def watched_loop_update(settings, offset_0, offset_1, *rest):
            outcome = loop_update(settings, offset_0, offset_1, *rest)
            self.misses.append(loop.miss)
            self.locks.append(loop.lock)
            self.offsets.append((offset_0, offset_1))
            self.integrators.append(loop.integ)
            return outcome

        def watched_slip_update(phr, fw, settings):
            d = signed(phr - loop.slip.th, PHASE_BITS)
            counted = slip_update(phr, fw, settings)
            if counted:
                self.directions.append(1 if d > 0 else -1)
            integrator = loop.integ / 256.0 * 360.0 / (1 << PHASE_BITS) * 1000.0
            self.trace.append((d * 360.0 / (1 << PHASE_BITS), loop.slip.armed, integrator))
            return counted

        def watched_true_update(carrier_cycles, recovered_cycles, realign):
            true_update(carrier_cycles, recovered_cycles, realign)
            self.carrier_errors.append(loop.true_slips.last_difference * 360.0)

        loop.update = watched_loop_update
        loop.slip.update = watched_slip_update
        loop.true_slips.update = watched_true_update

    def longest_bad_stretch(self):
        """Longest run of consecutive bad pairs after the first lock, as text with its updates and offsets."""
        if 1 not in self.locks:
            return "none"
        first = self.locks.index(1)
        last = max(range(first, len(self.misses)), key=lambda n: self.misses[n])
        length = self.misses[last]
        if length == 0:
            return "0"
        offsets = [o for pair in self.offsets[last - length + 1:last + 1] for o in pair]
        at_least = "+" if length == MISS_MAX else ""  # the miss counter saturates
        return f"{length}{at_least} (updates {last - length + 1}-{last}, offsets {min(offsets)} to {max(offsets)})"


def figures(name, model, result, started, watch):
    errors = np.array(model.loop.true_slips.errors) * 360.0
    settled = errors[2000:] if len(errors) > 4000 else errors
    lock_cycle = model.lock_events[0][0] if model.lock_events else None
    unlocks = sum(1 for _, value in model.lock_events if value == 0)
    rms = float(np.sqrt(np.mean(settled ** 2))) if len(settled) else float("nan")
    peak = float(np.max(np.abs(settled))) if len(settled) else float("nan")
    print(f"{name}: detector {result['count']} true {result['true_slips']} lock_cycle {lock_cycle} "
          f"unlocks {unlocks} longest_bad {watch.longest_bad_stretch()} final_lock {result['lock']} "
          f"rms_deg {rms:.3f} peak_deg {peak:.3f} updates {len(errors)} time_s {time.time() - started:.0f}",
          flush=True)
    return result


def reference(pairs, seed, qam4096=True, snr_db=None, linewidth_t=1e-7, frequency=REFERENCE_FREQUENCY, n_tiles=16):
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
    model = TopModel(n_tiles)
    watch = Watch(model)
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    name = (f"ref{'4096' if qam4096 else '1024'} seed {seed} snr {stimulus.snr_db} lw {linewidth_t} f {frequency}"
            f" tiles {n_tiles}")
    return figures(name, model, result, started, watch)


def excursions(seed):
    """The stress bench run's stimulus: carrier excursions at the reference level."""
    started = time.time()
    stream, cycles, _ = excursion_stream(seed)
    script = Script()
    script.release_resets()
    script.end()
    model = TopModel()
    watch = Watch(model)
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    figures(f"excursions seed {seed}", model, result, started, watch)
    print(f"  detector counts at clk {' '.join(str(k) for k in model.slip_events) or '-'}", flush=True)
    return result


RESTART_LEAD = 2000  # reference pairs before the core reset


def restart_script(reset_pclk):
    script = Script()
    script.release_resets()
    script.rst_n(reset_pclk, 0)
    script.rst_n(0, 1)
    script.end()
    return script


def restart_load(n_tiles, reset_pclk):
    """First clk cycle of STATUS.ready after the core reset, from a run of the script alone."""
    cycles = clk_of_pclk(reset_pclk) + 400
    stream = Stream(cycles)
    model = TopModel(n_tiles)
    model.run(cycles, stream.valid, stream.data, restart_script(reset_pclk).lines, stream.carrier)
    return model.core_releases[-1] + 2 * n_tiles + 8


def restart(pairs, seed, degrees, n_tiles=16, after_lock=30000):
    """Core reset in mid-traffic; the reference stimulus restarts at a carrier phase once STATUS.ready is set."""
    started = time.time()
    reset_pclk = pclk_of_clk(START + RESTART_LEAD)
    load = restart_load(n_tiles, reset_pclk)
    cycles = load + pairs
    stream = Stream(cycles)
    stream.place(Stimulus(2 * (load - START), seed=seed + 1000), continuous(START, load))
    stream.place(Stimulus(2 * pairs, seed=seed, phase0=np.deg2rad(degrees)), continuous(load, cycles))
    model = TopModel(n_tiles)
    watch = Watch(model)
    result = model.run(cycles, stream.valid, stream.data, restart_script(reset_pclk).lines, stream.carrier)
    assert model.core_releases[-1] + 2 * n_tiles + 8 == load

    first = next(n for n, (k, _) in enumerate(model.update_log) if k >= load)
    lock_update = next((n for n in range(first, len(watch.locks)) if watch.locks[n]), None)
    units = 1.0 / 256.0  # integrator in NCO units per pair
    name = f"restart {degrees:+.1f} deg seed {seed} tiles {n_tiles}"
    end_integrator = watch.integrators[-1] * units
    if lock_update is None:
        slips = sum(1 for k in model.slip_events if k >= load)
        print(f"{name}: no lock in {pairs} pairs, detector {slips}, integrator at the end {end_integrator:.0f} "
              f"units per pair, final_lock {result['lock']} time_s {time.time() - started:.0f}", flush=True)
        return None
    capture = model.update_log[lock_update][0]
    lock_clk = capture + DEFAULT_LATENCY
    window_end = min(lock_clk + after_lock, cycles)
    pull_in = sum(1 for k in model.slip_events if load <= k <= lock_clk)
    after = sum(1 for k in model.slip_events if lock_clk < k <= window_end)
    unlocks = sum(1 for k, value in model.lock_events if value == 0 and k > lock_clk)
    true_after = sum(abs(change) for n, change in model.loop.true_slips.events if n > lock_update)
    print(f"{name}: lock_pairs {capture - load + 1} pullin_slips {pull_in} after_lock_slips {after} "
          f"(over {window_end - lock_clk} pairs) unlocks {unlocks} true_after {true_after} "
          f"time_s {time.time() - started:.0f}", flush=True)
    return capture - load + 1


def restart_case(case):
    return restart(*case)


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
    watch = Watch(model)
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    return figures(f"freq {frequency} seed {seed}", model, result, started, watch)


def stress(seed, snr_db, lead, noisy, tail, trace_step=0, frequency=REFERENCE_FREQUENCY):
    """The stress bench run's stimulus: a stretch at low SNR on the reference carrier."""
    started = time.time()
    stream, cycles = stress_stream(seed, snr_db, lead, noisy, tail, frequency)
    script = Script()
    script.release_resets()
    script.end()
    model = TopModel()
    watch = Watch(model)
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    name = f"stress seed {seed} snr {snr_db} lead {lead} noisy {noisy} tail {tail} f {frequency}"
    figures(name, model, result, started, watch)
    detector = [f"{k}{'+' if d > 0 else '-'}" for k, d in zip(model.slip_events, watch.directions)]
    true = [f"{model.update_log[n][0]}{'+' if change > 0 else '-'}{abs(change)}"
            for n, change in model.loop.true_slips.events]
    print(f"  detector counts at clk {' '.join(detector) or '-'}; "
          f"true slips begin with the pair captured at clk {' '.join(true) or '-'}", flush=True)
    for n in range(0, len(watch.trace), trace_step) if trace_step else ():
        lag, armed, integrator = watch.trace[n]
        print(f"  update {n} clk {model.update_log[n][0]}: carrier minus recovered {watch.carrier_errors[n]:.1f} deg, "
              f"recovered minus tracker {lag:.1f} deg, armed {armed}, integrator {integrator:.1f} mdeg/pair")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenarios", nargs="*", default=["ref4096", "ref1024", "freq"])
    parser.add_argument("--pairs", type=int, default=100000)
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--snr", type=float, default=29.0)
    parser.add_argument("--lead", type=int, default=1000)
    parser.add_argument("--noisy", type=int, default=7000)
    parser.add_argument("--tail", type=int, default=3800)
    parser.add_argument("--trace", type=int, default=0, help="stress: print the phases every N updates")
    parser.add_argument("--phases", default="-45,-44,-40,-35,-30,-25,-20,-15,-10,-5,5,10,15,20,25,30,35,40,44,45")
    parser.add_argument("--tiles", default="16")
    parser.add_argument("--after-lock", type=int, default=30000)
    parser.add_argument("--frequency", type=float, default=REFERENCE_FREQUENCY,
                        help="ref4096 and stress: carrier offset, cycles per symbol")
    parser.add_argument("--jobs", type=int, default=1, help="restart: processes, at most 4")
    args = parser.parse_args()
    seeds = [int(s) for s in args.seeds.split(",")]
    args.tiles_one = int(args.tiles.split(",")[0])
    if "restart" in args.scenarios:
        cases = [(args.pairs, seed, float(degrees), int(tiles), args.after_lock)
                 for tiles in args.tiles.split(",") for seed in seeds for degrees in args.phases.split(",")]
        with multiprocessing.Pool(max(1, min(args.jobs, 4))) as pool:
            list(pool.imap(restart_case, cases))
    for seed in seeds:
        if "ref4096" in args.scenarios:
            reference(args.pairs, seed, frequency=args.frequency, n_tiles=args.tiles_one)
        if "ref1024" in args.scenarios:
            reference(args.pairs, seed, qam4096=False)
        if "freq" in args.scenarios:
            for frequency in (3e-5, 6e-5, 1e-4):
                frequency_run(args.pairs, seed, frequency)
        if "excursions" in args.scenarios:
            excursions(seed)
        if "stress" in args.scenarios:
            stress(seed, args.snr, args.lead, args.noisy, args.tail, args.trace, args.frequency)


if __name__ == "__main__":
    main()
