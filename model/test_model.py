"""Unit tests of the model; run with python3 -m unittest discover model.

Reads nothing and writes nothing.
"""

import math
import unittest

import numpy as np

from model.fixed import (COS_TABLE, QUARTER, SIN_TABLE, default_offset, distance, offset_cos_sin,
                         pack_pair, rotate, slice_error)
from model.loop import LOCK_LOSS_PAIRS, Loop, SlipDetector
from model.settings import (APPLY, CTRL, FREQ_INIT, KI, KP, LOCK_CFG, SHADOW_RESET, SLIP_CFG, SLIP_COUNT,
                            STATUS, offset_address, reset_shadows, settings_from_shadows)
from model.stimulus import Stimulus, qam_levels
from model.streams import Script, Stream, continuous
from model.top import (CLK_PERIOD, PCLK_PERIOD, TopModel, clk_time, pclk_cycle_after, pclk_time,
                       pulse_times, reset_time, select_winners)
from model.top_runs import flag_sees, pulse_edges
from model.window import WindowBank


def run_top(cycles, stream, script, latency=15):
    model = TopModel(16, latency)
    result = model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    return model, result


class SineCosineTable(unittest.TestCase):
    def test_quarter_wave(self):
        for k in range(1025):
            self.assertEqual(QUARTER[k], min(2047, math.floor(math.sin(2 * math.pi * k / 4096) * 2048 + 0.5)))
        for a in range(1024):
            self.assertEqual(SIN_TABLE[a], QUARTER[a])
            self.assertEqual(COS_TABLE[a], QUARTER[1024 - a])

    def test_no_minus_2048(self):
        self.assertEqual(int(COS_TABLE.min()), -2047)
        self.assertEqual(int(SIN_TABLE.min()), -2047)
        self.assertEqual(int(COS_TABLE.max()), 2047)

    def test_symmetry(self):
        for a in range(4096):
            self.assertEqual(SIN_TABLE[(-a) % 4096], -SIN_TABLE[a])
            self.assertEqual(COS_TABLE[(-a) % 4096], COS_TABLE[a])
            self.assertEqual(SIN_TABLE[(a + 1024) % 4096], COS_TABLE[a])
            self.assertEqual(SIN_TABLE[(a + 2048) % 4096], -SIN_TABLE[a])


class Rotation(unittest.TestCase):
    def test_rotation_by_minus_phase(self):
        c, s = offset_cos_sin(1024)
        self.assertEqual(rotate(1000, 0, c, s), (0, -1000))
        c, s = offset_cos_sin(-1024)
        self.assertEqual(rotate(1000, 0, c, s), (0, 1000))

    def test_positive_residual_positive_offset_and_correction(self):
        cycles = 1500
        stream = Stream(cycles)
        stimulus = Stimulus(2 * cycles, seed=3, snr_db=60.0, linewidth_t=0.0, frequency=0.0,
                            phase0=math.radians(1.0))
        stream.place(stimulus, continuous(150, cycles))
        script = Script()
        script.release_resets()
        script.end()
        model, _ = run_top(cycles, stream, script)
        first = [e for _, e in model.update_log[:40]]
        self.assertTrue(all(e > 0 for e in first), first)
        target = int(round(math.radians(1.0) / (2 * math.pi) * (1 << 24)))
        self.assertTrue(0 < model.nco_reg and abs(model.nco_reg - target) < 2 * 4096, model.nco_reg)


class Slicer(unittest.TestCase):
    def brute(self, x, qam4096):
        levels = qam_levels(qam4096)
        point = int(levels[np.argmin(np.abs(levels - x) * 2 - (levels > x))])
        error = x - point if qam4096 else (x - point + 1) >> 1
        return max(-64, min(63, error))

    def test_both_modes(self):
        for qam4096 in (1, 0):
            for x in range(-8192, 8192, 7):
                self.assertEqual(int(slice_error(np.int64(x), qam4096)), self.brute(x, qam4096), (x, qam4096))

    def test_saturation(self):
        self.assertEqual(int(slice_error(np.int64(8191), 1)), 63)
        self.assertEqual(int(slice_error(np.int64(-8192), 1)), -64)
        self.assertEqual(int(slice_error(np.int64(8191), 0)), 63)
        self.assertEqual(int(slice_error(np.int64(-8192), 0)), -64)
        self.assertEqual(int(distance(np.int64(0), np.int64(0), 1)), 8192)
        self.assertEqual(rotate(-8192, -8192, -2048, -2048), (8191, 0))
        self.assertEqual(rotate(8191, -8192, 2047, 2047), (-1, -8192))


class Window(unittest.TestCase):
    def test_against_brute_force(self):
        rng = np.random.default_rng(4)
        bank = WindowBank(3)
        distances = []
        rotated = []
        for n in range(200):
            d = rng.integers(0, 8193, size=(3, 2))
            r = rng.integers(-8192, 8192, size=(3, 2, 2))
            distances.append(d)
            rotated.append(r)
            result = bank.push(r, d)
            if n < 8:
                self.assertIsNone(result)
                continue
            exact, rounded, delayed = result
            flat = np.concatenate([x.T for x in distances], axis=0)  # (symbols, phases)
            for j in range(2):
                newest = 2 * n + j
                window = flat[max(0, newest - 31):newest + 1].sum(axis=0)
                np.testing.assert_array_equal(exact[:, j], window)
                np.testing.assert_array_equal(rounded[:, j], np.minimum((window + 4) >> 3, 65535))
                np.testing.assert_array_equal(delayed[:, j], rotated[n - 8][:, j])


class Reduction(unittest.TestCase):
    def test_ties_to_lowest_index(self):
        rounded = np.full((32, 2), 500, dtype=np.int64)
        self.assertEqual(select_winners(rounded), [0, 0])
        rounded[5, 0] = 100
        rounded[9, 0] = 100
        rounded[31, 1] = 7
        rounded[30, 1] = 7
        self.assertEqual(select_winners(rounded), [5, 30])

    def test_outward_offset_order(self):
        self.assertEqual([default_offset(p) for p in range(7)], [0, -2, 2, -4, 4, -6, 6])
        self.assertEqual(default_offset(31), -32)
        shadows = reset_shadows(16)
        self.assertEqual(shadows[offset_address(1)], 0xFFE)
        self.assertEqual(settings_from_shadows(shadows, 16).offsets[:3], [0, -2, 2])


class FlatInput(unittest.TestCase):
    runs = {}

    def run_flat(self, pair):
        if pair not in self.runs:
            cycles = 1400
            stream = Stream(cycles)
            for k in range(100, cycles):
                stream.valid[k] = 1
                stream.data[k] = pack_pair(pair)
            script = Script()
            script.release_resets()
            script.end()
            self.runs[pair] = run_top(cycles, stream, script)
        return self.runs[pair]

    def test_zero_input(self):
        model, result = self.run_flat(((0, 0), (0, 0)))
        self.assertTrue(len(model.update_log) > 1000)
        self.assertTrue(all(e == 0 for _, e in model.update_log))
        self.assertEqual(model.nco_reg, 0)
        self.assertEqual(result["lock"], 0)
        self.assertEqual(result["count"], 0)

    def test_zero_input_never_locks(self):
        model, _ = self.run_flat(((0, 0), (0, 0)))
        settings = settings_from_shadows(reset_shadows(16), 16)
        self.assertTrue(len(model.update_log) > settings.lock_pairs + LOCK_LOSS_PAIRS)
        self.assertEqual(model.lock_events, [])

    def test_railed_input(self):
        model, result = self.run_flat(((8191, -8192), (-8192, -8192)))
        self.assertTrue(all(e == 0 for _, e in model.update_log))
        self.assertEqual(model.nco_reg, 0)
        self.assertEqual(result["lock"], 0)


class LockDetector(unittest.TestCase):
    GOOD = (0, 2, 2500, 2600)  # offsets, rounded sums
    OUTLIER = (-18, -20, 3000, 3100)  # outside the inner half, as while one outlier symbol is in the windows

    def setUp(self):
        self.settings = settings_from_shadows(reset_shadows(16), 16)
        self.loop = Loop(16)

    def drive(self, pair, count):
        return [self.loop.update(self.settings, *pair)[2] for _ in range(count)]

    def lock_up(self):
        locks = self.drive(self.GOOD, self.settings.lock_pairs)
        self.assertEqual(locks[-2:], [0, 1])

    def test_outlier_keeps_lock(self):
        self.lock_up()
        locks = self.drive(self.OUTLIER, 16) + self.drive(self.GOOD, 100) + self.drive(self.OUTLIER, 16)
        self.assertEqual(locks, [1] * len(locks))

    def test_128_bad_pairs_lose_lock(self):
        self.lock_up()
        locks = self.drive(self.OUTLIER, 128)
        self.assertEqual(locks, [1] * 127 + [0])
        locks = self.drive(self.OUTLIER, 300)
        self.assertEqual(locks, [0] * 300)
        locks = self.drive(self.GOOD, self.settings.lock_pairs)
        self.assertEqual(locks, [0] * (self.settings.lock_pairs - 1) + [1])

    def test_zero_lock_pairs_keeps_lock(self):
        shadows = reset_shadows(16)
        shadows[LOCK_CFG] = 0x18000000
        self.settings = settings_from_shadows(shadows, 16)
        locks = self.drive(self.OUTLIER, 300)
        self.assertEqual(locks, [1] * 300)

    def test_bad_pairs_must_be_consecutive(self):
        self.lock_up()
        locks = self.drive(self.OUTLIER, 127) + self.drive(self.GOOD, 1) + self.drive(self.OUTLIER, 127)
        self.assertEqual(locks, [1] * len(locks))


class IntegratorHold(unittest.TestCase):
    """The integrator is held at FREQ_INIT * 256 while the lock flag that it reads is clear.

    The integrator of a pair reads the lock flag after the previous update, or
    after the one before that when the two pairs were captured in consecutive
    cycles.
    """

    FREQ_INIT_UNITS = 1000
    ERROR = (4, 4, 2500, 2600)  # a good pair with e = 8
    OUTLIER = (-18, -20, 3000, 3100)  # a bad pair with e = -38

    def setUp(self):
        shadows = reset_shadows(16)
        shadows[FREQ_INIT] = self.FREQ_INIT_UNITS
        self.settings = settings_from_shadows(shadows, 16)
        self.held = self.FREQ_INIT_UNITS * 256
        self.loop = Loop(16)

    def drive(self, pair, count, back_to_back=False):
        integrators = []
        for _ in range(count):
            self.loop.update(self.settings, *pair, back_to_back)
            integrators.append(self.loop.integ)
        return integrators

    def test_held_until_lock(self):
        pairs = self.settings.lock_pairs
        integrators = self.drive(self.ERROR, pairs)
        self.assertEqual((integrators, self.loop.lock), ([self.held] * pairs, 1))
        nco = self.loop.nco
        fw = (self.loop.update(self.settings, *self.ERROR)[0] - nco) % (1 << 24)
        # rnd(256,384, 8) is 1,002 (1,001.5 rounded half up), and prop is 8 * KP
        self.assertEqual((self.loop.integ, fw), (self.held + 8 * 48, 1002 + 8 * 40))

    def test_back_to_back_reads_the_update_before(self):
        pairs = self.settings.lock_pairs
        self.drive(self.ERROR, pairs, back_to_back=True)
        integrators = self.drive(self.ERROR, 3, back_to_back=True)
        self.assertEqual(integrators, [self.held, self.held + 8 * 48, self.held + 2 * 8 * 48])

    def test_held_again_after_loss_of_lock(self):
        self.drive(self.ERROR, self.settings.lock_pairs + 10)
        integrators = self.drive(self.OUTLIER, 130)
        start = self.held + 10 * 8 * 48
        self.assertEqual(integrators[:128], [start - 38 * 48 * (n + 1) for n in range(128)])
        self.assertEqual(integrators[128:], [self.held] * 2)
        self.assertEqual(self.loop.lock, 0)

    def test_reset_clears_both_flags(self):
        self.drive(self.ERROR, self.settings.lock_pairs + 2)
        self.loop.reset()
        self.assertEqual(self.drive(self.ERROR, 1, back_to_back=True), [self.held])

    def lock_and_first_integration(self, step):
        """Updates of a top run whose pairs come every step cycles: (update that sets lock, first update
        whose integrator moves, integrators up to it)."""
        pairs = 1400
        cycles = 150 + step * pairs
        stream = Stream(cycles)
        # 2e-5 cycles per symbol holds e near 17 with the integrator held, inside the inner half
        stimulus = Stimulus(2 * pairs, seed=11, snr_db=60.0, linewidth_t=0.0, frequency=2e-5)
        stream.place(stimulus, list(range(150, cycles, step)))
        script = Script()
        script.release_resets()
        script.end()
        model = TopModel(16)
        locks = []
        integrators = []
        update = model.loop.update

        def watched(*args):
            outcome = update(*args)
            locks.append(model.loop.lock)
            integrators.append(model.loop.integ)
            return outcome

        model.loop.update = watched
        model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
        lock_update = locks.index(1)
        moved = next(n for n, value in enumerate(integrators) if value != 0)
        return lock_update, moved, integrators[:moved]

    def test_lock_visibility_in_the_top(self):
        lock_update, moved, before = self.lock_and_first_integration(1)
        self.assertEqual(moved, lock_update + 2)
        self.assertEqual(before, [0] * moved)
        lock_update, moved, before = self.lock_and_first_integration(2)
        self.assertEqual(moved, lock_update + 1)
        self.assertEqual(before, [0] * moved)


class SlipDetectorTest(unittest.TestCase):
    def drive(self, slip_pairs, total=20000):
        settings = settings_from_shadows(reset_shadows(16), 16)
        detector = SlipDetector()
        count = 0
        for n in range(total):
            progress = min(max(n - 2000, 0) / slip_pairs, 1.0)
            phr = int(round(progress * (1 << 22))) & 0xFFFFFF
            count += detector.update(phr, 0, settings)
        return count

    def test_slip_over_500_pairs(self):
        self.assertEqual(self.drive(500), 1)

    def test_slip_over_2000_pairs(self):
        self.assertEqual(self.drive(2000), 1)

    def test_hysteresis(self):
        settings = settings_from_shadows(reset_shadows(16), 16)
        detector = SlipDetector()
        step = int(round(45.05 / 360.0 * (1 << 24)))
        dither = 8192  # 0.18 degrees, one offset step of 2 units
        count = 0
        for n in range(3000):
            phr = 0 if n < 100 else step + (dither if n % 2 else -dither)
            count += detector.update(phr & 0xFFFFFF, 0, settings)
        self.assertEqual(count, 1)

    def test_slow_drift_is_not_a_slip(self):
        self.assertEqual(self.drive(12000, total=30000), 0)


class DetectorLimits(unittest.TestCase):
    """Saturations of the loop and the detectors, and the detector around int_clear."""

    GOOD = (0, 2, 2500, 2600)

    def settings(self, registers=None):
        shadows = reset_shadows(16)
        shadows.update(registers or {})
        return settings_from_shadows(shadows, 16)

    def test_integrator_rails(self):
        # LOCK_CFG pairs 0 sets lock at every update, so the integrator runs from the second
        locked = {LOCK_CFG: 0x18000000}
        loop = Loop(16)
        loop.update(self.settings({CTRL: 0xB, FREQ_INIT: 0x7FFFFF, **locked}), 0, 0, 0, 0)
        loop.update(self.settings(locked), 4, 4, 0, 0)
        self.assertEqual(loop.integ, (1 << 31) - 1)
        loop.update(self.settings({CTRL: 0xB, FREQ_INIT: 0x800000, **locked}), 0, 0, 0, 0)
        loop.update(self.settings(locked), -4, -4, 0, 0)
        self.assertEqual(loop.integ, -(1 << 31))
        self.assertEqual(loop.integrator_rails, {"upper": 1, "lower": 1})

    def test_run_counter_holds(self):
        loop = Loop(16)
        settings = self.settings()
        for _ in range(65537):
            lock = loop.update(settings, *self.GOOD)[2]
        self.assertEqual((loop.run, loop.run_held, lock), (65535, 2, 1))

    def test_frequency_average_stays_inside_its_rails(self):
        # fa moves toward fw * 256 by at most the distance, from a start inside the range
        for shift_b in range(32):
            settings = self.settings({SLIP_CFG: 0x0C | (shift_b << 8)})
            for fa, fw in (((1 << 31) - 256, 0x7FFFFF), (-(1 << 31), 0x800000), (-(1 << 31), 0x7FFFFF),
                           ((1 << 31) - 256, 0x800000)):
                detector = SlipDetector()
                detector.fa = fa
                for _ in range(3):
                    detector.update(0, fw, settings)
                self.assertEqual(detector.average_rails, 0, (shift_b, fa, fw))

    def disarm(self, detector, settings):
        detector.update(0, 0, settings)
        self.assertEqual(detector.update(0x200000 + 8192, 0, settings), 1)
        self.assertEqual(detector.armed, 0)

    def test_int_clear_disarms_the_detector(self):
        # armed or not before it, the clear leaves the detector disarmed: a jump beyond pi/4 at
        # the release is not counted, and the same jump counts once the difference is back
        # within pi/8
        settings = self.settings()
        cleared = self.settings({CTRL: 0xB})
        jump = 0x200000 + 8192
        for disarmed_before in (False, True):
            detector = SlipDetector()
            detector.update(0, 0, settings)
            phr = 0
            if disarmed_before:
                self.disarm(detector, settings)
                phr = jump
            detector.update(phr, 0, cleared)
            self.assertEqual(detector.armed, 0)
            phr = (phr + jump) & 0xFFFFFF
            counts = [detector.update(phr, 0, settings) for _ in range(3000)]
            self.assertEqual((sum(counts), detector.armed), (0, 1))
            phr = (phr + jump) & 0xFFFFFF
            self.assertEqual(detector.update(phr, 0, settings), 1)

    def test_release_of_a_fast_int_clear_counts_nothing(self):
        # th is set to phr without the advance, so the first update after int_clear sees the
        # whole frequency word of pi/2 per pair as the difference; the detector is disarmed
        # until it is back within pi/8, and a slip after that counts once
        cleared = self.settings({CTRL: 0xB, FREQ_INIT: 0x400000})
        released = self.settings({FREQ_INIT: 0x400000})
        detector = SlipDetector()
        counts = []
        for n in range(7000):
            phr = (n * 0x400000 + 300 * (n % 3) + (0x200000 + 8192 if n >= 6500 else 0)) & 0xFFFFFF
            counts.append(detector.update(phr, 0x400000, cleared if n < 10 else released))
        self.assertEqual(counts.index(1), 6500)
        self.assertEqual(sum(counts), 1)

    def blind_updates(self, word, shift_a, freq_init):
        """Updates from the release to the re-arm, on a loop locked at word, and the slips counted."""
        registers = {FREQ_INIT: freq_init & 0xFFFFFF, SLIP_CFG: 0x1000 | shift_a}
        cleared = self.settings({CTRL: 0xB, **registers})
        released = self.settings(registers)
        detector = SlipDetector()
        for n in range(10):
            detector.update((n * word) & 0xFFFFFF, word & 0xFFFFFF, cleared)
        counts = 0
        for n in range(1, 100000):
            counts += detector.update(((n + 9) * word) & 0xFFFFFF, word & 0xFFFFFF, released)
            if detector.armed:
                return n, counts
        return None, counts

    def test_blind_time_after_a_release(self):
        # with FREQ_INIT equal to the word, d_n = d_0 (1 - 2**-A)**n with d_0 the word, so the
        # detector re-arms at the first update with |d| < pi/8: 2**A * ln(|d_0| / 2**20) + 1
        for shift_a, word, updates in ((12, 0x400000, 5679), (12, -0x400000, 5679), (12, 0x300000, 4501),
                                       (12, 0x600000, 7340), (10, 0x400000, 1420), (8, 0x400000, 356)):
            measured = self.blind_updates(word, shift_a, word)
            self.assertEqual(measured, (updates, 0), (shift_a, word))
            self.assertLess(abs(updates - 1 - 2 ** shift_a * math.log(abs(word) / (1 << 20))), 1.0)

    def test_freq_init_away_from_the_word(self):
        # fa moves from FREQ_INIT * 256 to the word with 2**B, so the mismatch acts as a frequency
        # step at the release: 240 units per pair on either side stays within pi/8 of lag, 480
        # below the word holds the lag near pi/8 until fa has converged, and 1024 above it
        # gives a lag beyond pi/4 after the re-arm, which counts
        word = 0x400000
        for mismatch, updates in ((240, 3877), (-240, 11595), (-480, 49153), (1024, 1946)):
            self.assertEqual(self.blind_updates(word, 12, word + mismatch), (updates, 0), mismatch)
        cleared = self.settings({CTRL: 0xB, FREQ_INIT: word + 1024})
        released = self.settings({FREQ_INIT: word + 1024})
        detector = SlipDetector()
        counts = [detector.update((n * word) & 0xFFFFFF, word, cleared if n < 10 else released)
                  for n in range(6100)]
        self.assertEqual((counts.index(1) - 9, sum(counts)), (6058, 1))


class WordNearPiPerPair(unittest.TestCase):
    """The loop locked at a word near pi per pair: fw changes sign in step 5 and the detector
    counts slips that did not happen (specification, "Slip detector")."""

    def closed_loop(self, word, seed=1, pairs=30000, first=400, acquire=2000):
        stream = Stream(first + pairs)
        per_pair = (word & 0x7FFFFF) / float(1 << 24)
        stream.place(Stimulus(2 * pairs, seed=seed, frequency=per_pair / 2.0), continuous(first, first + pairs))
        script = Script()
        script.release_resets()
        script.write(3, SLIP_CFG, 0x100A)
        script.acquire(3, word)
        script.write(pclk_cycle_after(clk_time(first + acquire)), CTRL, 0x3)
        script.apply(pclk_cycle_after(clk_time(first + acquire)))
        script.end()
        model, result = run_top(first + pairs, stream, script)
        return result["count"], result["true_slips"], result["lock"]

    def test_near_pi_per_pair_counts_false_slips(self):
        # 0x80029F: pi per pair plus 671 units, within 2,560 (4 * N_TILES * KP) of pi per pair
        count, true_slips, lock = self.closed_loop(0x80029F)
        self.assertEqual((true_slips, lock), (0, 1))
        self.assertGreater(count, 1000)

    def test_beyond_the_proportional_term_counts_nothing(self):
        # 0x800A29: 2,601 units above pi per pair, so fw keeps its sign
        self.assertEqual(self.closed_loop(0x800A29), (0, 0, 1))


class SnapshotAge(unittest.TestCase):
    """A STATUS or SLIP_COUNT answer is the core's state of at most 9 pclk cycles earlier, and the
    first snapshot with a cleared count loads 4 to 9 pclk edges after the clearing write."""

    def test_age_and_clear_window(self):
        cycles = 120000
        script = Script()
        script.release_resets()
        writes = []
        m = 60
        while m * PCLK_PERIOD < (cycles - 300) * CLK_PERIOD:
            writes.append(script.write(m, SLIP_COUNT, 1))
            m += 17
        script.end()
        model, _ = run_top(cycles, Stream(cycles), script)
        sends, loads = model.snapshot_sends, model.snapshot_loads
        pairs, j = [], 0
        for load, _data in loads:
            while j + 1 < len(sends) and clk_time(sends[j + 1][0]) < pclk_time(load):
                j += 1
            pairs.append((sends[j][0], load))
        ages = [(pclk_time(pairs[i + 1][1]) - clk_time(pairs[i][0])) / PCLK_PERIOD
                for i in range(3, len(pairs) - 1)]
        self.assertLess(max(ages), 9.0)
        windows = []
        for write in writes:
            cleared = next(k for k in model.clear_events if clk_time(k) > pclk_time(write.completed))
            load = next(load for send, load in pairs if send > cleared)
            windows.append(load - write.completed)
        self.assertEqual((len(windows), min(windows), max(windows)), (660, 4, 9))


class SlipCountClear(unittest.TestCase):
    def setUp(self):
        cycles = 300
        script = Script()
        script.release_resets()
        script.end()
        self.model, _ = run_top(cycles, Stream(cycles), script)
        self.assertEqual(self.model.core_rst, 0)
        self.model.in_valid = np.zeros(cycles + 10, dtype=np.int64)
        self.model.out_valid = np.zeros(cycles + 10, dtype=np.int64)
        self.model.out_data = [0] * (cycles + 10)
        self.model.count = 3
        self.k = cycles

    def edge(self, slip, clear):
        """One clk edge at which a loop update with or without a slip lands and the clear may arrive."""
        model = self.model
        model.scheduled[self.k] = {"nco": model.nco_reg, "slip": slip, "lock": model.lock}
        model.creq_c2 = clear  # second flop of the clear request synchroniser
        model.clk_edge(self.k)
        self.k += 1
        return model.count

    def test_slip_and_clear_apart(self):
        self.assertEqual(self.edge(1, 0), 4)
        self.assertEqual(self.edge(0, 1), 0)
        self.assertEqual(self.edge(0, 0), 0)
        self.assertEqual(self.edge(1, 0), 1)

    def test_clear_wins_in_the_same_cycle(self):
        self.assertEqual(self.edge(1, 1), 0)
        self.assertEqual(self.model.clr_ack, 1)
        self.assertEqual(self.edge(0, 0), 0)
        self.assertEqual(self.model.clr_ack, 0)
        self.assertEqual(self.edge(1, 0), 1)


class ApplyUnderResets(unittest.TestCase):
    def setUp(self):
        self.cycles = 3000
        self.stream = Stream(self.cycles)
        self.stream.place(Stimulus(2 * self.cycles, seed=9), continuous(150, self.cycles))

    def test_rst_n_alone(self):
        script = Script()
        script.release_resets()
        script.write(10, KP, 44)
        script.apply(0)
        script.write(100, KI, 60)
        script.apply(0)
        script.rst_n(0, 0)
        script.rst_n(0, 1)
        script.after(3)
        busy = script.read(200, APPLY)
        script.end()
        model, _ = run_top(self.cycles, self.stream, script)
        self.assertEqual((busy.prdata, busy.pslverr), (0, 0))
        self.assertEqual(model.apply_ack, 0)
        self.assertEqual([(a["settings"].kp, a["settings"].ki) for a in model.applies],
                         [(44, 48), (44, 60), (44, 60)])
        self.assertEqual(model.settings.ki, 60)

    def test_presetn_alone(self):
        script = Script()
        script.release_resets()
        script.write(10, KP, 44)
        script.apply(0)
        script.presetn(60, 0)
        script.presetn(0, 1)
        script.write(100, KI, 60)
        script.apply(0)
        script.presetn(0, 0)
        script.presetn(0, 1)
        busy = script.read(200, APPLY)
        kp = script.read(0, KP)
        script.end()
        model, _ = run_top(self.cycles, self.stream, script)
        self.assertEqual((busy.prdata, busy.pslverr), (0, 0))
        self.assertEqual(kp.prdata, SHADOW_RESET[KP])
        self.assertEqual([(a["settings"].kp, a["settings"].ki) for a in model.applies],
                         [(44, 48), (40, 60)])
        self.assertEqual(model.apply_req, 0)


PCLK_NAMES = ("apply_req", "clr_req", "snap_ack", "apb_rst", "ps2", "cir2", "ack_p2", "cack_p2")
CLK_NAMES = ("apply_ack", "clr_ack", "snap_req", "core_rst", "prs_c2")
SENDERS = ("apply_req", "clr_req", "snap_ack", "apply_ack", "clr_ack", "snap_req")


def traced_run(cycles, build, start_state=None):
    """Idle run with flop traces: the values after every pclk and every clk edge."""
    script = Script()
    script.release_resets()
    lines = build(script)
    script.end()
    model = TopModel(16)
    for name, value in (start_state or {}).items():
        setattr(model, name, value)
    pclk_trace = {}
    clk_trace = {}
    pclk_edge = model.pclk_edge
    clk_edge = model.clk_edge

    def traced_pclk_edge(m):
        pclk_edge(m)
        state = {name: getattr(model, name) for name in PCLK_NAMES}
        state["busy"] = 1 if (model.apply_req or model.ack_p2) else 0
        state["ki"] = model.shadows[KI]
        pclk_trace[m] = state

    def traced_clk_edge(k):
        clk_edge(k)
        clk_trace[k] = {name: getattr(model, name) for name in CLK_NAMES}

    model.pclk_edge = traced_pclk_edge
    model.clk_edge = traced_clk_edge
    stream = Stream(cycles)
    model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    return model, lines, pclk_trace, clk_trace


def first_cycle_after(trace, start, name, value):
    return next(m for m in sorted(trace) if m >= start and trace[m][name] == value)


class HandshakesOverResets(unittest.TestCase):
    """Sending flops clear only while both domains are in reset."""

    def test_presetn_during_an_apply(self):
        def build(script):
            script.write(60, KI, 60)
            apply = script.apply(0)
            low = script.presetn(0, 0, at_completion=True)
            script.presetn(0, 1)
            return [apply, low, script.read(0, KI), script.read(0, KP)]

        model, (apply, low, ki, kp), pclk, _ = traced_run(1500, build)
        self.assertEqual(low.start, apply.completed)
        first_reset = first_cycle_after(pclk, low.start, "apb_rst", 1)
        self.assertEqual(pclk[first_reset]["busy"], 1)

        # the apply completes with the shadows it was issued with
        self.assertEqual([a["settings"].ki for a in model.applies], [60])
        self.assertEqual(len(model.acknowledges), 1)
        busy_end = first_cycle_after(pclk, first_reset, "busy", 0)
        self.assertTrue(all(pclk[m]["ki"] == 60 for m in range(apply.completed, busy_end + 1)))

        # the request falls only once its acknowledge is seen, after the reset began
        fall = first_cycle_after(pclk, apply.completed, "apply_req", 0)
        self.assertGreater(fall, first_reset)
        self.assertEqual(pclk[fall - 1]["ack_p2"], 1)

        # the shadows take their reset values after busy has cleared
        resets = [m for m in model.shadow_resets if m > low.start]
        self.assertTrue(resets)
        self.assertEqual(resets[0], busy_end + 1)
        self.assertEqual(pclk[busy_end + 1]["ki"], SHADOW_RESET[KI])

        # the domain stays in reset past the synchroniser while busy
        held = [m for m in range(first_reset, busy_end + 2) if pclk[m]["apb_rst"] and pclk[m - 1]["ps2"]]
        self.assertTrue(held)
        self.assertEqual(first_cycle_after(pclk, first_reset, "apb_rst", 0), busy_end + 1)
        self.assertEqual((ki.prdata, ki.pslverr, ki.waited), (SHADOW_RESET[KI], 0, 1))
        self.assertEqual(ki.completed, busy_end + 3)
        self.assertEqual(kp.prdata, SHADOW_RESET[KP])

    def apply_and_reset(self, reset_cycle=None):
        def build(script):
            script.write(60, KI, 60)
            apply = script.apply(0)
            if reset_cycle is None:
                script.rst_n(0, 0, at_completion=True)
            else:
                script.rst_n(reset_cycle, 0)
            script.rst_n(0, 1)
            return [apply, script.read(200, APPLY)]

        return traced_run(3000, build)

    def test_rst_n_before_the_apply_finished(self):
        model, (_, busy), _, clk = self.apply_and_reset()
        released = [k for k in sorted(clk) if k > 100 and not clk[k]["core_rst"] and clk[k - 1]["core_rst"]]
        self.assertEqual(len(released), 1)
        q = released[0]
        self.assertEqual([(a["R"], a["settings"].ki) for a in model.applies][1:], [(q + 32 + 10, 60)])
        self.assertEqual(len(model.acknowledges), 1)
        self.assertEqual(model.settings.ki, 60)
        self.assertEqual((busy.prdata, busy.pslverr), (0, 0))

    def test_rst_n_after_the_acknowledge(self):
        model, _, _, _ = self.apply_and_reset(reset_cycle=1000)
        acknowledge = model.acknowledges[0]
        low = next(m for m in range(2000) if reset_time(m) > clk_time(acknowledge))
        self.assertLessEqual(pclk_time(low), clk_time(acknowledge))

        # the acknowledge already set completes its four phases: no second apply
        model, (_, busy), _, clk = self.apply_and_reset(reset_cycle=low)
        self.assertEqual(model.acknowledges, [acknowledge])
        self.assertEqual(len(model.applies), 1)
        self.assertTrue(any(clk[k]["core_rst"] and clk[k]["apply_ack"] for k in clk))
        self.assertEqual((busy.prdata, busy.pslverr), (0, 0))
        self.assertEqual((model.apply_req, model.apply_ack), (0, 0))
        self.assertEqual(model.settings.ki, SHADOW_RESET[KI])

    def test_short_rst_n_pulse_mid_snapshot(self):
        reference, _, _, reference_clk = traced_run(5000, lambda script: [])

        # rst_n falls while the request is high
        def request_high(m):
            k = next(k for k in sorted(reference_clk) if clk_time(k) > reset_time(m))
            return reference_clk[k]["snap_req"] and reference_clk[k + 1]["snap_req"]

        low = next(m for m in range(200, 300) if request_high(m))
        model, _, _, clk = traced_run(5000, lambda script: [script.rst_n(low, 0), script.rst_n(low + 1, 1),
                                                            script.rst_n(low + 100, 0),
                                                            script.rst_n(low + 108, 1)])
        starts = [k for k in sorted(clk) if k > 0 and clk[k]["core_rst"] and not clk[k - 1]["core_rst"]]
        self.assertEqual(len(starts), 2)
        self.assertEqual(clk[starts[0]]["snap_req"], 1)

        # the handshake keeps its period
        self.assertEqual([k for k, _ in model.snapshot_sends], [k for k, _ in reference.snapshot_sends])

        # the core sends the reset values of the status during the reset
        in_reset = [data for k, data in model.snapshot_sends if clk[k - 1]["core_rst"]]
        self.assertTrue(in_reset)
        self.assertTrue(all(data == (0, 0, 0) for data in in_reset))

        # the held data stays unchanged while the pclk side takes it
        for m, _ in model.snapshot_loads:
            self.assertFalse([k for k, _ in model.snapshot_sends if pclk_time(m - 2) <= clk_time(k) <= pclk_time(m)])

    def test_clear_across_presetn(self):
        def build(script):
            clear = script.write(60, SLIP_COUNT, 0)
            low = script.presetn(0, 0, at_completion=True)
            script.presetn(0, 1)
            return [clear, low, script.write(0, SLIP_COUNT, 0)]

        model, (clear, low, again), pclk, _ = traced_run(1500, build)
        first_reset = first_cycle_after(pclk, low.start, "apb_rst", 1)
        self.assertEqual(pclk[first_reset]["clr_req"], 1)

        # the request falls only once its acknowledge is seen
        fall = first_cycle_after(pclk, clear.completed, "clr_req", 0)
        self.assertGreater(fall, first_reset)
        self.assertEqual(pclk[fall - 1]["cack_p2"], 1)
        self.assertEqual(len(model.clear_events), 2)
        self.assertLess(clk_time(model.clear_events[0]), pclk_time(first_reset))
        self.assertEqual((again.pslverr, again.waited), (0, 1))

    def test_clear_across_rst_n(self):
        def build(script):
            clear = script.write(60, SLIP_COUNT, 0)
            script.rst_n(0, 0, at_completion=True)
            script.rst_n(0, 1)
            return [clear, script.write(200, SLIP_COUNT, 0)]

        model, (clear, again), _, clk = traced_run(3000, build)
        self.assertTrue(any(clk[k]["core_rst"] and clk[k]["clr_ack"] for k in clk))

        # one clear for each write, none made again after the reset
        self.assertEqual(len(model.clear_events), 2)
        self.assertLess(clk_time(model.clear_events[0]), pclk_time(clear.completed + 1))
        self.assertGreater(clk_time(model.clear_events[1]), pclk_time(again.completed))
        self.assertEqual((again.pslverr, again.waited), (0, 0))

    def both_resets(self, start_state=None):
        def build(script):
            script.write(60, KI, 60)
            clear = script.write(0, SLIP_COUNT, 0)
            script.rst_n(0, 0, at_completion=True)
            script.apply(0)
            script.presetn(0, 0, at_completion=True)
            script.rst_n(0, 1)
            script.after(4)
            script.presetn(0, 1)
            return [clear, script.read(300, APPLY), script.read(0, KI), script.read(0, STATUS)]

        return traced_run(4000, build, start_state)

    def test_both_resets_clear_everything(self):
        model, (clear, busy, ki, status), pclk, clk = self.both_resets()
        self.assertEqual((clear.pslverr, clear.waited), (0, 0))
        both = [m for m in pclk if m > 60 and pclk[m - 1]["apb_rst"] and pclk[m - 1]["cir2"]]
        self.assertTrue(both)
        self.assertEqual(pclk[both[0] - 1]["apply_req"], 1)
        for m in both:
            self.assertTrue(all(pclk[m][name] == 0 for name in ("apply_req", "clr_req", "snap_ack")), m)
        clk_both = [k for k in clk if k > 0 and clk[k - 1]["core_rst"] and clk[k - 1]["prs_c2"]]
        self.assertTrue(clk_both)
        for k in clk_both:
            self.assertTrue(all(clk[k][name] == 0 for name in ("apply_ack", "clr_ack", "snap_req")), k)
        self.assertEqual(model.applies, [])
        self.assertEqual(model.acknowledges, [])
        self.assertEqual((busy.prdata, ki.prdata, status.prdata), (0, SHADOW_RESET[KI], 0x1))
        self.assertEqual(model.settings.ki, SHADOW_RESET[KI])

    def test_power_on_from_any_sender_state(self):
        ones = {name: 1 for name in SENDERS}
        ones.update(req_c1=1, req_c2=1, creq_c1=1, creq_c2=1, sack_c1=1, sack_c2=1,
                    ack_p1=1, ack_p2=1, cack_p1=1, cack_p2=1, sreq_p1=1, sreq_p2=1)
        model, (_, busy, ki, status), _, _ = self.both_resets(ones)
        self.assertEqual(model.applies, [])
        self.assertEqual((busy.prdata, ki.prdata, status.prdata), (0, SHADOW_RESET[KI], 0x1))


def run_script(cycles, build):
    """Run an idle stream with the lines that build() adds after the reset release.

    Returns the model, the lines that build() returned, and APPLY busy and the
    status copy as they are after each pclk edge.
    """
    script = Script()
    script.release_resets()
    lines = build(script)
    script.end()
    model = TopModel(16)
    after_edge = {}
    pclk_edge = model.pclk_edge

    def traced_edge(m):
        pclk_edge(m)
        after_edge[m] = (1 if (model.apply_req or model.ack_p2) else 0, model.status)

    model.pclk_edge = traced_edge
    stream = Stream(cycles)
    model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    return model, lines, after_edge


class ReadsAtTheEdge(unittest.TestCase):
    """PRDATA comes from the flops as they are before the edge that ends the setup phase."""

    def apply_then_read(self, read_cycle=None):
        def build(script):
            script.write(60, KP, 44)
            script.apply(0)
            return [script.read(read_cycle, APPLY)] if read_cycle is not None else []

        return run_script(1500, build)

    def status_read(self, read_cycle):
        return run_script(1500, lambda script: [script.read(read_cycle, STATUS)])

    def answer(self, run, read_cycle):
        _, lines, _ = run
        self.assertEqual(lines[0].start, read_cycle)
        return lines[0].prdata, lines[0].pslverr

    def test_apply_busy_at_its_end(self):
        _, _, after_edge = self.apply_then_read()
        end = next(m for m in range(70, len(after_edge)) if after_edge[m - 1][0] and not after_edge[m][0])
        self.assertEqual(self.answer(self.apply_then_read(end), end), (1, 0))
        self.assertEqual(self.answer(self.apply_then_read(end + 1), end + 1), (0, 0))

    def test_status_at_a_snapshot_load(self):
        _, _, after_edge = run_script(1500, lambda script: [])
        first_ready = next(m for m in sorted(after_edge) if after_edge[m][1][2])
        self.assertEqual(self.answer(self.status_read(first_ready), first_ready), (0x0, 0))
        self.assertEqual(self.answer(self.status_read(first_ready + 1), first_ready + 1), (0x1, 0))


class StatusOverCoreReset(unittest.TestCase):
    def reset_then_read(self, low, high, read_cycle):
        def build(script):
            before = script.read(low - 10, STATUS)
            script.rst_n(low, 0)
            if high is not None:
                script.rst_n(high, 1)
            return [before, script.read(read_cycle, STATUS)]

        model, (before, read), _ = run_script(4000, build)
        self.assertEqual((before.prdata, before.pslverr), (0x1, 0))
        self.assertEqual(read.start, read_cycle)
        return model, (read.prdata, read.pslverr)

    def test_first_read_after_the_flag_clears(self):
        # a one-cycle pulse ends with the snapshot handshake mid-phase, a long one with it idle
        for low, high in ((300, 301), (300, 310)):
            _, answer = self.reset_then_read(low, high, high + 2)
            self.assertEqual(answer, (0x4, 1), (low, high))
            _, answer = self.reset_then_read(low, high, high + 3)
            self.assertEqual(answer, (0x0, 0), (low, high))

    def test_snapshot_held_over_a_core_reset(self):
        model, _, _ = run_script(4000, lambda script: [])
        load = next(m for m, _ in model.snapshot_loads if m > 300)

        # rst_n falls in the pclk cycle before a load, so the core has cleared
        # when the copy loads, and the flag is not yet set at the read.
        model, answer = self.reset_then_read(load - 1, None, load + 1)
        self.assertIn((load, (0, 0, 1)), model.snapshot_loads)
        self.assertEqual(answer, (0x1, 0))


class CoreResetPulse(unittest.TestCase):
    """rst_n pulses timed from clk (script operation 0x14), with or without a rising edge in them."""

    def pulse(self, clk_cycle, offset_ps, width_ps, reads=()):
        q0, held = pulse_edges(clk_cycle, offset_ps, width_ps)

        def build(script):
            script.rst_n_pulse(clk_cycle, offset_ps, width_ps)
            # from the edge where a flag that saw the reset would refuse the access
            first = pclk_cycle_after(clk_time(q0)) + 2
            return [script.read(first if i == 0 else 0, STATUS) for i in reads]

        model, lines, _ = run_script(clk_cycle + 600, build)
        q = next(k for k in model.core_releases if k > q0)
        return model, q0, held, q, lines

    def test_rst_lasts_two_cycles_and_one_per_edge_held(self):
        for offset_ps, width_ps, held in ((100, 300, 0), (250, 1, 0), (480, 880, 0), (200, 500, 1),
                                          (200, 2000, 2)):
            _, q0, n, q, _ = self.pulse(400, offset_ps, width_ps)
            self.assertEqual((n, q - q0), (held, held + 2), (offset_ps, width_ps))

    def test_flag_bound(self):
        # rst lasts n + 2 cycles for n rising edges held; from nine edges on (a pulse of
        # 8,469 ps or more) that is longer than a pclk cycle, so the flag sets
        self.assertGreater(11 * CLK_PERIOD, PCLK_PERIOD)
        self.assertLess(10 * CLK_PERIOD, PCLK_PERIOD)
        for width_ps, seen in ((8000, False), (8468, False), (8469, True)):
            clk_cycle = next(k for k in range(300, 10300)
                             if not flag_sees(pulse_edges(k, 471, 8468)[0], pulse_edges(k, 471, 8468)[1] + 2))
            model, _, held, _, _ = self.pulse(clk_cycle, 471, width_ps)
            self.assertEqual(len(model.flag_clears) > 1, seen, width_ps)
            self.assertEqual(held, 8 if width_ps < 8469 else 9)

    def test_missed_reset_keeps_the_status_copy(self):
        # a pulse that no pclk edge sees: STATUS is not refused and shows ready from before the
        # reset until a snapshot taken after it has loaded
        clk_cycle = next(k for k in range(400, 420) if not flag_sees(pulse_edges(k, 100, 300)[0], 2))
        model, q0, _, q, lines = self.pulse(clk_cycle, 100, 300, reads=range(12))
        self.assertEqual(len(model.flag_clears), 1)
        answers = [line.prdata for line in lines]
        self.assertEqual({line.pslverr for line in lines}, {0})
        self.assertEqual(answers[0], 0x1)
        # the first snapshot taken after the reset shows the post-reset load (ready low), at
        # most 89 ns after rst_n falls
        cleared = lines[answers.index(0x0)].start
        self.assertEqual(set(answers[:answers.index(0x0)]), {0x1})
        self.assertLessEqual(pclk_time(cleared - 1) - pulse_times(clk_cycle, 100, 300)[0], 890000)


class LatencyCandidates(unittest.TestCase):
    def test_all_differ(self):
        cycles = 1300
        stream = Stream(cycles)
        stimulus = Stimulus(2 * cycles, seed=10)
        stimulus.add_phase(2 * 800, np.full(1, math.radians(1.5)))
        stream.place(stimulus, continuous(150, cycles))
        outputs = []
        for latency in range(10, 25):
            script = Script()
            script.release_resets()
            script.end()
            _, result = run_top(cycles, stream, script, latency)
            outputs.append(list(result["out_data"]))
        for a in range(len(outputs)):
            for b in range(a + 1, len(outputs)):
                self.assertNotEqual(outputs[a], outputs[b], (a + 10, b + 10))


if __name__ == "__main__":
    unittest.main()
