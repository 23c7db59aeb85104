"""Break the model on purpose and check that each unit test and run check catches it.

Reads the model package; copies it into a temporary folder, applies one
mutation at a time there, runs the named tests and prints one line per
mutation. A test named gen:RUN:TEXT runs the generator for that top run in
the copy and must fail with TEXT in its message. Writes nothing in the
checkout. Exits non-zero when a mutation is not caught.
Usage: python3 model/mutations.py [FIRST_INDEX]
"""

import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

# (file, original text, broken text, tests that must fail)
MUTATIONS = [
    ("fixed.py", "* 2048 + 0.5))", "* 2048 + 0.4))", ["SineCosineTable.test_quarter_wave"]),
    ("fixed.py", "QUARTER = [min(2047, ", "QUARTER = [min(2048, ", ["SineCosineTable.test_no_minus_2048"]),
    ("fixed.py", "        return -QUARTER[1024 - r], -QUARTER[r]\n",
     "        return -QUARTER[1024 - r], -QUARTER[max(r - 1, 0)]\n", ["SineCosineTable.test_symmetry"]),
    ("fixed.py", "q_out = sat(rnd(q * c - i * s, 11), 14)", "q_out = sat(rnd(q * c + i * s, 11), 14)",
     ["Rotation.test_rotation_by_minus_phase"]),
    ("loop.py", "e = unwrap(offset_0) + unwrap(offset_1)", "e = -(unwrap(offset_0) + unwrap(offset_1))",
     ["Rotation.test_positive_residual_positive_offset_and_correction"]),
    ("fixed.py", "(x >> 8) * 256 + 128", "(x >> 8) * 256 + 127", ["Slicer.test_both_modes"]),
    ("fixed.py", "        return sat(x - point, 7)\n", "        return x - point\n", ["Slicer.test_saturation"]),
    ("window.py", "rounded = usat(rnd(exact, 3), 16)", "rounded = usat(exact >> 3, 16)",
     ["Window.test_against_brute_force"]),
    ("window.py", "slot = self.symbol_index % WINDOW", "slot = self.symbol_index % (WINDOW - 1)",
     ["Window.test_against_brute_force"]),
    ("top.py", "if rounded[p, j] < rounded[best, j]:", "if rounded[p, j] <= rounded[best, j]:",
     ["Reduction.test_ties_to_lowest_index", "FlatInput.test_zero_input", "FlatInput.test_railed_input",
      "gen:detect:phase error inside the railed stretch"]),
    ("fixed.py", "        return -(p + 1)\n", "        return -p\n", ["Reduction.test_outward_offset_order"]),
    ("loop.py", "and sum_0 <= settings.lock_threshold and sum_1 <= settings.lock_threshold)", ")",
     ["FlatInput.test_zero_input", "FlatInput.test_zero_input_never_locks"]),
    ("loop.py", "self.lock = int(self.run >= settings.lock_pairs or (self.lock and self.miss < LOCK_LOSS_PAIRS))",
     "self.lock = int(self.run >= settings.lock_pairs)",
     ["LockDetector.test_outlier_keeps_lock", "LockDetector.test_bad_pairs_must_be_consecutive"]),
    ("loop.py", "self.lock = int(self.run >= settings.lock_pairs or (",
     "self.lock = int(self.miss < LOCK_LOSS_PAIRS or (", ["FlatInput.test_zero_input_never_locks"]),
    ("loop.py", "self.lock = int(self.run >= settings.lock_pairs or (",
     "self.lock = int(self.run > settings.lock_pairs or (", ["LockDetector.test_outlier_keeps_lock"]),
    ("loop.py", "self.lock = int(self.run >= settings.lock_pairs or (self.lock and self.miss < LOCK_LOSS_PAIRS))",
     "self.lock = int(self.miss < LOCK_LOSS_PAIRS) if self.lock else int(self.run >= settings.lock_pairs)",
     ["LockDetector.test_zero_lock_pairs_keeps_lock"]),
    ("loop.py", "LOCK_LOSS_PAIRS = 128", "LOCK_LOSS_PAIRS = 129", ["LockDetector.test_128_bad_pairs_lose_lock"]),
    ("loop.py", "LOCK_LOSS_PAIRS = 128", "LOCK_LOSS_PAIRS = 127", ["LockDetector.test_128_bad_pairs_lose_lock"]),
    ("loop.py", "MISS_MAX = 255", "MISS_MAX = 127", ["LockDetector.test_128_bad_pairs_lose_lock"]),
    ("loop.py", "self.miss = 0 if good else", "self.miss = self.miss if good else",
     ["LockDetector.test_bad_pairs_must_be_consecutive"]),
    ("loop.py", "if self.armed and abs(d) > (1 << 21):", "if self.armed and abs(d) > (1 << 22):",
     ["SlipDetectorTest.test_slip_over_500_pairs", "SlipDetectorTest.test_slip_over_2000_pairs"]),
    ("loop.py", "rnd(d, settings.shift_a)", "rnd(d, settings.shift_a + 2)",
     ["SlipDetectorTest.test_slow_drift_is_not_a_slip"]),
    ("loop.py", "elif not self.armed and abs(d) < (1 << 20):", "elif not self.armed and abs(d) < (1 << 22):",
     ["SlipDetectorTest.test_hysteresis"]),
    ("top.py", "if self.fsm is None and not self.apply_ack and self.req_c2:",
     "if self.fsm is None and not self.apply_ack and self.req_c2 and not req_c2_prev:",
     ["ApplyUnderResets.test_rst_n_alone", "HandshakesOverResets.test_rst_n_before_the_apply_finished",
      "gen:detect:a line of the script never started"]),
    ("top.py", "        if in_reset_prev and not busy_prev:\n", "        if False:\n",
     ["ApplyUnderResets.test_presetn_alone"]),
    ("top.py", "target = k + self.loop_latency", "target = k + DEFAULT_LATENCY",
     ["LatencyCandidates.test_all_differ"]),
    ("top.py", "        if clear_now:\n            self.count = 0\n",
     "        if clear_now:\n            self.count = 1 if updates and updates.get(\"slip\") else 0\n",
     ["SlipCountClear.test_clear_wins_in_the_same_cycle"]),
    ("top.py", "        if clear_now:\n            self.count = 0\n", "        if clear_now:\n            pass\n",
     ["SlipCountClear.test_slip_and_clear_apart"]),
    ("top.py", "            return 0, busy\n", "            return 0, 1 if (self.apply_req or self.ack_p2) else 0\n",
     ["ReadsAtTheEdge.test_apply_busy_at_its_end"]),
    ("top.py", "            count, lock, ready = status\n", "            count, lock, ready = self.status\n",
     ["ReadsAtTheEdge.test_status_at_a_snapshot_load"]),
    ("top.py", "            self.status = (0, 0, 0)\n        elif sreq_p2_prev and not snap_ack_prev:",
     "            pass\n        if sreq_p2_prev and not snap_ack_prev:",
     ["StatusOverCoreReset.test_first_read_after_the_flag_clears"]),
    ("top.py", "        self.scheduled = {}\n        self.loop.reset()\n",
     "        self.scheduled = {}\n        self.snap_data = (0, 0, 0)\n        self.loop.reset()\n",
     ["StatusOverCoreReset.test_snapshot_held_over_a_core_reset"]),
    # the earlier reset rules, one piece at a time
    ("top.py", "        both_prev = in_reset_prev and cir_prev\n", "        both_prev = in_reset_prev\n",
     ["HandshakesOverResets.test_presetn_during_an_apply", "HandshakesOverResets.test_clear_across_presetn"]),
    ("top.py", "        if in_reset_prev and not busy_prev:\n", "        if in_reset_prev:\n",
     ["HandshakesOverResets.test_presetn_during_an_apply"]),
    ("top.py", "        self.apb_rst = 1 if (not self.ps2 or (in_reset_prev and busy_prev)) else 0\n",
     "        self.apb_rst = 0 if self.ps2 else 1\n", ["HandshakesOverResets.test_presetn_during_an_apply"]),
    ("top.py", "        both_prev = core_rst_prev and self.prs_c2\n", "        both_prev = core_rst_prev\n",
     ["HandshakesOverResets.test_rst_n_after_the_acknowledge",
      "HandshakesOverResets.test_short_rst_n_pulse_mid_snapshot", "HandshakesOverResets.test_clear_across_rst_n"]),
    # senders that no reset clears
    ("top.py", "        both_prev = in_reset_prev and cir_prev\n", "        both_prev = 0\n",
     ["HandshakesOverResets.test_both_resets_clear_everything",
      "HandshakesOverResets.test_power_on_from_any_sender_state"]),
    ("top.py", "        both_prev = core_rst_prev and self.prs_c2\n", "        both_prev = 0\n",
     ["HandshakesOverResets.test_both_resets_clear_everything"]),
    # limits of the loop and the detectors
    ("loop.py", "            self.integ = sat(total, 32)\n", "            self.integ = total\n",
     ["DetectorLimits.test_integrator_rails"]),
    ("loop.py", "RUN_MAX = 65535", "RUN_MAX = 65536", ["DetectorLimits.test_run_counter_holds"]),
    ("loop.py", "rnd(signed(fw, PHASE_BITS) * 256 - self.fa, settings.shift_b)",
     "rnd(signed(fw, PHASE_BITS) * 512 - self.fa, settings.shift_b)",
     ["DetectorLimits.test_frequency_average_stays_inside_its_rails"]),
    ("loop.py", "            self.armed = 0\n            return 0\n",
     "            self.armed = int(abs(d) <= (1 << 21)) if self.armed else int(abs(d) < (1 << 20))\n"
     "            return 0\n",
     ["DetectorLimits.test_int_clear_disarms_the_detector"]),
    # the arming of release 1.1: the first update after a fast release counts a slip
    ("loop.py", "            self.armed = 0\n            return 0\n", "            self.armed = 1\n            return 0\n",
     ["DetectorLimits.test_int_clear_disarms_the_detector",
      "DetectorLimits.test_release_of_a_fast_int_clear_counts_nothing",
      "DetectorLimits.test_blind_time_after_a_release", "DetectorLimits.test_freq_init_away_from_the_word",
      "gen:detect:the int_clear release counted",
      "gen:freq:the int_clear release with FREQ_INIT"]),
    ("loop.py", "            self.th = phr\n", "            self.th = (phr + rnd(settings.freq_init * 256, 8)) & PHASE_MASK\n",
     ["DetectorLimits.test_blind_time_after_a_release"]),
    ("loop.py", "            self.fa = settings.freq_init * 256\n", "            self.fa = signed(fw, PHASE_BITS) * 256\n",
     ["DetectorLimits.test_freq_init_away_from_the_word"]),
    # the checks of the detect and flat runs, each on a case that is broken or not reached
    ("loop.py", "self.lock = int(self.run >= settings.lock_pairs or",
     "self.lock = int(self.run >= settings.lock_pairs + 65536 or", ["gen:detect:not locked before the railed"]),
    ("loop.py", "and sum_0 <= settings.lock_threshold and sum_1 <= settings.lock_threshold)",
     "and sum_0 <= (settings.lock_threshold | 0x40) and sum_1 <= (settings.lock_threshold | 0x40))",
     ["gen:detect:lock held over the railed stretch"]),
    ("top_runs.py", "s.acquire(pclk_of_clk(4000), 0x7FFFFF)", "s.acquire(pclk_of_clk(4000), 0x3FFFFF)",
     ["gen:detect:integrator rails"]),
    ("top_runs.py", 'first_access.cycle = places[name + "_flag"] + 1', 'first_access.cycle = places[name + "_flag"] + 5',
     ["gen:detect:reached the core outside the load"]),
    ("top_runs.py", "PENDING_LOCK_CFG = 0x18000010", "PENDING_LOCK_CFG = 0x18000020",
     ["gen:detect:the pending APPLY switched at another pair"]),
    ("top.py", 'if self.fsm is not None and k == self.fsm["C"] + 2:\n            self.fsm = None',
     'if self.fsm is not None and k == self.fsm["C"] + 3:\n            self.fsm = None',
     ["gen:detect:was not served at Q + N_PH + 10"]),
    ("top.py", 'if self.fsm is not None and k == self.fsm["C"] and not self.fsm["real"]:',
     'if self.fsm is not None and k == self.fsm["C"] + 1 and not self.fsm["real"]:',
     ["gen:detect:updates before the pending APPLY switched"]),
    ("top_runs.py", "resume = c_apply + 600", "resume = c_apply + 400",
     ["gen:detect:the tracker froze after the stream resumed"]),
    ("top.py", "        if real:\n            self.copy_pending = True\n",
     "        if real:\n            self.copy_pending = True\n        elif self.req_c2:\n"
     "            self.pending = (c_cycle, settings_from_shadows(self.shadows, self.n_tiles))\n",
     ["gen:detect:a slip counted while the tracker was frozen"]),
    ("loop.py", "self.lock = int(self.run >= settings.lock_pairs or",
     "self.lock = int(self.run >= min(settings.lock_pairs, 16) or",
     ["gen:detect:locked before the pending APPLY switched"]),
    ("loop.py", "if self.armed and abs(d) > (1 << 21):", "if self.armed and abs(d) > (1 << 21) + (1 << 19):",
     ["gen:detect:the slow slip after the", "gen:freq:the first excursion counted at"]),
    ("top_runs.py", "if len({(x - q) % 2 for q, x in arrivals.values()}) == 2:",
     "if len({(x - q) % 2 for q, x in arrivals.values()}) >= 1:", ["gen:detect:of one parity"]),
    ("top_runs.py", "FREQ_SECOND_EXCURSION = 22600", "FREQ_SECOND_EXCURSION = 21400",
     ["gen:freq:had not re-armed when the second excursion began"]),
    ("top_runs.py", "second.add_phase(2 * (FREQ_SECOND_EXCURSION - FREQ_SECOND_PART), excursion_ramp(",
     "second.add_phase(2 * (FREQ_SECOND_EXCURSION - FREQ_SECOND_PART), 0.5 * excursion_ramp(",
     ["gen:freq:the second excursion counted at"]),
    # the integrator hold while unlocked, and the lock flag that the integrator reads
    ("loop.py", "if settings.int_clear or not lock_seen:", "if settings.int_clear:",
     ["IntegratorHold.test_held_until_lock", "IntegratorHold.test_back_to_back_reads_the_update_before",
      "IntegratorHold.test_held_again_after_loss_of_lock", "IntegratorHold.test_reset_clears_both_flags",
      "IntegratorHold.test_lock_visibility_in_the_top", "gen:reset_core:expected 0x3"]),
    ("loop.py", "lock_seen = self.lock_before if back_to_back else self.lock", "lock_seen = self.lock",
     ["IntegratorHold.test_back_to_back_reads_the_update_before", "IntegratorHold.test_lock_visibility_in_the_top"]),
    ("loop.py", "lock_seen = self.lock_before if back_to_back else self.lock", "lock_seen = self.lock_before",
     ["IntegratorHold.test_held_until_lock", "IntegratorHold.test_lock_visibility_in_the_top"]),
    ("top.py", "back_to_back = self.last_update == k - 1", "back_to_back = False",
     ["IntegratorHold.test_lock_visibility_in_the_top"]),
    ("loop.py", "        self.lock_before = 0  # lock after the update before the last\n",
     "        self.lock_before = getattr(self, \"lock_before\", 0)\n",
     ["IntegratorHold.test_reset_clears_both_flags"]),
    ("top_runs.py", "s.write(pclk_of_clk(7000) - 28, LOCK_CFG, 0x80000400)",
     "s.write(pclk_of_clk(7000) + 28, LOCK_CFG, 0x80000400)", ["gen:flat:the threshold switched after"]),
    ("top_runs.py", "long_end = long_start + 65700", "long_end = long_start + 60000",
     ["gen:flat:the lock run counter did not reach"]),
]


def caught_by(test, root):
    """Run one unit test, or the generator for one top run, in the broken copy."""
    if test.startswith("gen:"):
        _, name, text = test.split(":", 2)
        run = subprocess.run([sys.executable, os.path.join("model", "gen_cases.py"), "--top", "--runs", name],
                             cwd=root, capture_output=True, text=True)
        return run.returncode != 0 and text in run.stdout + run.stderr
    run = subprocess.run([sys.executable, "-m", "unittest", f"model.test_model.{test}"],
                         cwd=root, capture_output=True, text=True)
    return run.returncode != 0


def main():
    first = int(sys.argv[1]) if len(sys.argv) > 1 else 0
    missed = 0
    for index, (name, original, broken, tests) in enumerate(MUTATIONS):
        if index < first:
            continue
        with tempfile.TemporaryDirectory() as root:
            package = os.path.join(root, "model")
            shutil.copytree(HERE, package, ignore=shutil.ignore_patterns("__pycache__"))
            path = os.path.join(package, name)
            text = open(path).read()
            if text.count(original) != 1:
                print(f"mutation {index}: text not found once in {name}")
                missed += 1
                continue
            open(path, "w").write(text.replace(original, broken))
            for test in tests:
                caught = caught_by(test, root)
                missed += 0 if caught else 1
                print(f"mutation {index} ({name}): {test} {'fails as it must' if caught else 'PASSED: not caught'}",
                      flush=True)
    print(f"{len(MUTATIONS) - first} mutations, {missed} not caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
