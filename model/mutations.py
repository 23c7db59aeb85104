"""Break the model on purpose and check that each unit test catches it.

Reads the model package; copies it into a temporary folder, applies one
mutation at a time there, runs the named tests and prints one line per
mutation. Writes nothing in the checkout. Exits non-zero when a mutation
is not caught.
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
     ["Reduction.test_ties_to_lowest_index", "FlatInput.test_zero_input", "FlatInput.test_railed_input"]),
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
     ["ApplyUnderResets.test_rst_n_alone", "HandshakesOverResets.test_rst_n_before_the_apply_finished"]),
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
]


def main():
    missed = 0
    for index, (name, original, broken, tests) in enumerate(MUTATIONS):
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
                run = subprocess.run([sys.executable, "-m", "unittest", f"model.test_model.{test}"],
                                     cwd=root, capture_output=True, text=True)
                caught = run.returncode != 0
                missed += 0 if caught else 1
                print(f"mutation {index} ({name}): {test} {'fails as it must' if caught else 'PASSED: not caught'}",
                      flush=True)
    print(f"{len(MUTATIONS)} mutations, {missed} not caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
