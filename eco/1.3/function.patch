diff --git a/model/loop.py b/model/loop.py
index b78996e..a3d891b 100644
--- a/model/loop.py
+++ b/model/loop.py
@@ -37,7 +37,7 @@ class SlipDetector:
         if settings.int_clear:
             self.th = phr
             self.fa = settings.freq_init * 256
-            self.armed = 1
+            self.armed = 0
             return 0
         counted = 0
         if self.armed and abs(d) > (1 << 21):
diff --git a/model/mutations.py b/model/mutations.py
index a130388..8a5e0fd 100644
--- a/model/mutations.py
+++ b/model/mutations.py
@@ -105,12 +105,21 @@ MUTATIONS = [
     ("loop.py", "rnd(signed(fw, PHASE_BITS) * 256 - self.fa, settings.shift_b)",
      "rnd(signed(fw, PHASE_BITS) * 512 - self.fa, settings.shift_b)",
      ["DetectorLimits.test_frequency_average_stays_inside_its_rails"]),
-    ("loop.py", "            self.armed = 1\n            return 0\n",
+    ("loop.py", "            self.armed = 0\n            return 0\n",
      "            self.armed = int(abs(d) <= (1 << 21)) if self.armed else int(abs(d) < (1 << 20))\n"
      "            return 0\n",
-     ["DetectorLimits.test_int_clear_arms_the_detector", "gen:detect:the int_clear release counted"]),
+     ["DetectorLimits.test_int_clear_disarms_the_detector"]),
+    # the arming of release 1.1: the first update after a fast release counts a slip
+    ("loop.py", "            self.armed = 0\n            return 0\n", "            self.armed = 1\n            return 0\n",
+     ["DetectorLimits.test_int_clear_disarms_the_detector",
+      "DetectorLimits.test_release_of_a_fast_int_clear_counts_nothing",
+      "DetectorLimits.test_blind_time_after_a_release", "DetectorLimits.test_freq_init_away_from_the_word",
+      "gen:detect:the int_clear release counted",
+      "gen:freq:the int_clear release with FREQ_INIT"]),
     ("loop.py", "            self.th = phr\n", "            self.th = (phr + rnd(settings.freq_init * 256, 8)) & PHASE_MASK\n",
-     ["DetectorLimits.test_release_of_a_fast_int_clear_counts_once"]),
+     ["DetectorLimits.test_blind_time_after_a_release"]),
+    ("loop.py", "            self.fa = settings.freq_init * 256\n", "            self.fa = signed(fw, PHASE_BITS) * 256\n",
+     ["DetectorLimits.test_freq_init_away_from_the_word"]),
     # the checks of the detect and flat runs, each on a case that is broken or not reached
     ("loop.py", "self.lock = int(self.run >= settings.lock_pairs or",
      "self.lock = int(self.run >= settings.lock_pairs + 65536 or", ["gen:detect:not locked before the railed"]),
@@ -139,9 +148,14 @@ MUTATIONS = [
      "self.lock = int(self.run >= min(settings.lock_pairs, 16) or",
      ["gen:detect:locked before the pending APPLY switched"]),
     ("loop.py", "if self.armed and abs(d) > (1 << 21):", "if self.armed and abs(d) > (1 << 21) + (1 << 19):",
-     ["gen:detect:the slow slip after the"]),
+     ["gen:detect:the slow slip after the", "gen:freq:the first excursion counted at"]),
     ("top_runs.py", "if len({(x - q) % 2 for q, x in arrivals.values()}) == 2:",
      "if len({(x - q) % 2 for q, x in arrivals.values()}) >= 1:", ["gen:detect:of one parity"]),
+    ("top_runs.py", "FREQ_SECOND_EXCURSION = 22600", "FREQ_SECOND_EXCURSION = 21400",
+     ["gen:freq:had not re-armed when the second excursion began"]),
+    ("top_runs.py", "second.add_phase(2 * (FREQ_SECOND_EXCURSION - FREQ_SECOND_PART), excursion_ramp(",
+     "second.add_phase(2 * (FREQ_SECOND_EXCURSION - FREQ_SECOND_PART), 0.5 * excursion_ramp(",
+     ["gen:freq:the second excursion counted at"]),
     ("top_runs.py", "s.write(pclk_of_clk(7000) - 28, LOCK_CFG, 0x80000400)",
      "s.write(pclk_of_clk(7000) + 28, LOCK_CFG, 0x80000400)", ["gen:flat:the threshold switched after"]),
     ("top_runs.py", "long_end = long_start + 65700", "long_end = long_start + 60000",
diff --git a/model/test_model.py b/model/test_model.py
index bfa5ad5..01a5daa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -289,27 +289,80 @@ class DetectorLimits(unittest.TestCase):
         self.assertEqual(detector.update(0x200000 + 8192, 0, settings), 1)
         self.assertEqual(detector.armed, 0)
 
-    def test_int_clear_arms_the_detector(self):
+    def test_int_clear_disarms_the_detector(self):
+        # armed or not before it, the clear leaves the detector disarmed: a jump beyond pi/4 at
+        # the release is not counted, and the same jump counts once the difference is back
+        # within pi/8
         settings = self.settings()
         cleared = self.settings({CTRL: 0xB})
-        for clear, counts in ((True, 1), (False, 0)):
+        jump = 0x200000 + 8192
+        for disarmed_before in (False, True):
             detector = SlipDetector()
-            self.disarm(detector, settings)
-            phr = 0x200000 + 8192
-            detector.update(phr, 0, cleared if clear else settings)
-            self.assertEqual(detector.update((phr + 0x200000 + 8192) & 0xFFFFFF, 0, settings), counts)
-
-    def test_release_of_a_fast_int_clear_counts_once(self):
+            detector.update(0, 0, settings)
+            phr = 0
+            if disarmed_before:
+                self.disarm(detector, settings)
+                phr = jump
+            detector.update(phr, 0, cleared)
+            self.assertEqual(detector.armed, 0)
+            phr = (phr + jump) & 0xFFFFFF
+            counts = [detector.update(phr, 0, settings) for _ in range(3000)]
+            self.assertEqual((sum(counts), detector.armed), (0, 1))
+            phr = (phr + jump) & 0xFFFFFF
+            self.assertEqual(detector.update(phr, 0, settings), 1)
+
+    def test_release_of_a_fast_int_clear_counts_nothing(self):
         # th is set to phr without the advance, so the first update after int_clear sees the
-        # whole frequency word of pi/2 per pair as the difference
+        # whole frequency word of pi/2 per pair as the difference; the detector is disarmed
+        # until it is back within pi/8, and a slip after that counts once
         cleared = self.settings({CTRL: 0xB, FREQ_INIT: 0x400000})
         released = self.settings({FREQ_INIT: 0x400000})
         detector = SlipDetector()
         counts = []
-        for n in range(40):
-            phr = (n * 0x400000 + 300 * (n % 3)) & 0xFFFFFF
+        for n in range(7000):
+            phr = (n * 0x400000 + 300 * (n % 3) + (0x200000 + 8192 if n >= 6500 else 0)) & 0xFFFFFF
             counts.append(detector.update(phr, 0x400000, cleared if n < 10 else released))
-        self.assertEqual(counts, [0] * 10 + [1] + [0] * 29)
+        self.assertEqual(counts.index(1), 6500)
+        self.assertEqual(sum(counts), 1)
+
+    def blind_updates(self, word, shift_a, freq_init):
+        """Updates from the release to the re-arm, on a loop locked at word, and the slips counted."""
+        registers = {FREQ_INIT: freq_init & 0xFFFFFF, SLIP_CFG: 0x1000 | shift_a}
+        cleared = self.settings({CTRL: 0xB, **registers})
+        released = self.settings(registers)
+        detector = SlipDetector()
+        for n in range(10):
+            detector.update((n * word) & 0xFFFFFF, word & 0xFFFFFF, cleared)
+        counts = 0
+        for n in range(1, 100000):
+            counts += detector.update(((n + 9) * word) & 0xFFFFFF, word & 0xFFFFFF, released)
+            if detector.armed:
+                return n, counts
+        return None, counts
+
+    def test_blind_time_after_a_release(self):
+        # with FREQ_INIT equal to the word, d_n = d_0 (1 - 2**-A)**n with d_0 the word, so the
+        # detector re-arms at the first update with |d| < pi/8: 2**A * ln(|d_0| / 2**20) + 1
+        for shift_a, word, updates in ((12, 0x400000, 5679), (12, -0x400000, 5679), (12, 0x300000, 4501),
+                                       (12, 0x600000, 7340), (10, 0x400000, 1420), (8, 0x400000, 356)):
+            measured = self.blind_updates(word, shift_a, word)
+            self.assertEqual(measured, (updates, 0), (shift_a, word))
+            self.assertLess(abs(updates - 1 - 2 ** shift_a * math.log(abs(word) / (1 << 20))), 1.0)
+
+    def test_freq_init_away_from_the_word(self):
+        # fa moves from FREQ_INIT * 256 to the word with 2**B, so the mismatch acts as a frequency
+        # step at the release: 240 units per pair on either side stays within pi/8 of lag, 480
+        # below the word holds the lag near pi/8 until fa has converged, and 1024 above it
+        # gives a lag beyond pi/4 after the re-arm, which counts
+        word = 0x400000
+        for mismatch, updates in ((240, 3877), (-240, 11595), (-480, 49153), (1024, 1946)):
+            self.assertEqual(self.blind_updates(word, 12, word + mismatch), (updates, 0), mismatch)
+        cleared = self.settings({CTRL: 0xB, FREQ_INIT: word + 1024})
+        released = self.settings({FREQ_INIT: word + 1024})
+        detector = SlipDetector()
+        counts = [detector.update((n * word) & 0xFFFFFF, word, cleared if n < 10 else released)
+                  for n in range(6100)]
+        self.assertEqual((counts.index(1) - 9, sum(counts)), (6058, 1))
 
 
 class SlipCountClear(unittest.TestCase):
diff --git a/model/top_runs.py b/model/top_runs.py
index cd92c2d..0af0e67 100644
--- a/model/top_runs.py
+++ b/model/top_runs.py
@@ -129,8 +129,10 @@ class TopRun:
         self.script.release_resets()
         self.figures = {}
 
-    def simulate(self, latency=DEFAULT_LATENCY):
+    def simulate(self, latency=DEFAULT_LATENCY, watch=None):
         model = TopModel(N_TILES, latency)
+        if watch:
+            watch(model)
         for line in self.script.lines:
             line.start = line.completed = line.prdata = line.pslverr = line.waited = None
         result = model.run(self.cycles, self.stream.valid, self.stream.data, self.script.lines,
@@ -593,27 +595,97 @@ def run_flat(cycles=73000):
     return run, result, None
 
 
-def run_freq(cycles=16000):
+FREQ_OFFSET = 5e-5  # cycles per symbol
+QUADRANT_WORD = 0x400000  # pi/2 per pair: the NCO turns every pair by a quadrant, which the slicer does not see
+FREQ_EXCURSION_PAIRS = 2500
+FREQ_SECOND_PART = 16000
+FREQ_SECOND_EXCURSION = 22600
+
+
+def excursion_ramp(pairs):
+    return np.linspace(0.0, math.radians(70.0), 2 * pairs)
+
+
+def arming_watch(arming):
+    """A watch for simulate() that records the detector's arming after each loop update."""
+    def watch(model):
+        detector = model.loop.slip
+        update = detector.update
+
+        def watched(phr, fw, settings):
+            counted = update(phr, fw, settings)
+            arming.append(detector.armed)
+            return counted
+        detector.update = watched
+    return watch
+
+
+def run_freq(cycles=25600):
+    """Two int_clear releases on one carrier with a large frequency offset.
+
+    First part: FREQ_INIT 2 % above the offset, released; then a 70° carrier excursion over 2,500
+    pairs, which the loop follows and the detector counts once. Second part: SLIP_COUNT cleared,
+    int_clear with FREQ_INIT a quadrant per pair above the first, released. The loop stays locked,
+    because the extra pi/2 per pair turns every pair by a whole quadrant, and the release counts no
+    slip. The detector re-arms after about 2**A * ln(4) pairs (5,679 with A 12 and FREQ_INIT at
+    the loop's word, 5,296 here); the same excursion then moves the recovered phase by 70°. Its lag passes pi/4 once, the tracker moves by pi/2 to
+    a lag near -pi/4, and the lag returns within pi/8 without passing pi/4 again, so it counts once.
+    """
     run = TopRun("freq", cycles)
-    frequency = 5e-5
-    pairs = cycles - 400
-    stimulus = Stimulus(2 * pairs, seed=109, frequency=frequency)
-    excursion_pair = 10000
-    ramp = np.linspace(0.0, math.radians(70.0), 2 * 2500)
-    stimulus.add_phase(2 * excursion_pair, ramp)
-    run.stream.place(stimulus, continuous(400, cycles))
+    first = Stimulus(2 * (FREQ_SECOND_PART - 400), seed=109, frequency=FREQ_OFFSET)
+    first_excursion = 10400
+    first.add_phase(2 * (first_excursion - 400), excursion_ramp(FREQ_EXCURSION_PAIRS))
+    run.stream.place(first, continuous(400, FREQ_SECOND_PART))
+    # the same carrier goes on, with its phase and the first excursion carried over
+    second = Stimulus(2 * (cycles - FREQ_SECOND_PART), seed=117, frequency=FREQ_OFFSET,
+                      phase0=first.phase[-1] + 2 * math.pi * FREQ_OFFSET)
+    second.add_phase(2 * (FREQ_SECOND_EXCURSION - FREQ_SECOND_PART), excursion_ramp(FREQ_EXCURSION_PAIRS))
+    run.stream.place(second, continuous(FREQ_SECOND_PART, cycles))
+
     s = run.script
-    s.acquire(6, freq_init_for(frequency * 1.02))
+    s.acquire(6, freq_init_for(FREQ_OFFSET * 1.02))
     s.write(pclk_of_clk(2400), CTRL, 0x3)
     s.apply(0)
-    expect(s.read(pclk_of_clk(400 + excursion_pair) - 10, SLIP_COUNT), prdata=0)
+    expect(s.read(pclk_of_clk(first_excursion) - 10, SLIP_COUNT), prdata=0)
     expect(s.read(0, STATUS), prdata=0x3)
-    final_reads(run, status=None)
+    first_count = expect(s.read(pclk_of_clk(FREQ_SECOND_PART) - 40, SLIP_COUNT), prdata=1)
+    s.write(0, SLIP_COUNT, 0)
+    fast_word = QUADRANT_WORD + freq_init_for(FREQ_OFFSET * 1.02)
+    s.acquire(pclk_of_clk(FREQ_SECOND_PART), fast_word)
+    s.write(pclk_of_clk(FREQ_SECOND_PART + 400), CTRL, 0x3)
+    release = s.apply(0)
+    release_count = expect(s.read(pclk_of_clk(FREQ_SECOND_PART + 1000), SLIP_COUNT), prdata=0)
+    expect(s.read(0, STATUS), prdata=0x3)
+    last = pclk_of_clk(cycles) - 40
+    expect(s.read(last, STATUS), prdata=0x3)
+    final_count = expect(s.read(last + 6, SLIP_COUNT), prdata=1)
     s.end()
-    model, result = run.simulate()
-    standard_checks(run, model, result)
-    check(result["count"] == 1, f"freq: the excursion counted {result['count']} times")
+    arming = []
+    model, result = run.simulate(watch=arming_watch(arming))
+
+    # first part: no slip at the release, one for the excursion
+    first_slips = [k for k in model.slip_events if k < clk_of_pclk(first_count.start)]
+    check(len(first_slips) == 1 and first_slips[0] > first_excursion and first_count.prdata == 1,
+          f"freq: the first excursion counted at {first_slips}")
+
+    # second part: the release counts nothing while the detector is disarmed
+    switch = next(a for a in model.applies if a["R"] > clk_of_pclk(release.start))["C"]
+    released = [(k, armed) for (k, _), armed in zip(model.update_log, arming) if k >= switch]
+    release_slips = [k for k in model.slip_events if switch <= k < FREQ_SECOND_EXCURSION]
+    check(not release_slips and release_count.prdata == 0,
+          f"freq: the int_clear release with FREQ_INIT {fast_word:#x} counted slips at clk {release_slips}")
+    rearm = next((n for n, (_, armed) in enumerate(released) if armed), None)
+    check(rearm is not None and released[rearm][0] < FREQ_SECOND_EXCURSION,
+          "freq: the detector had not re-armed when the second excursion began")
+
+    # then a real excursion is counted once
+    second_slips = [k for k in model.slip_events if k >= FREQ_SECOND_EXCURSION]
+    check(len(second_slips) == 1 and final_count.prdata == 1,
+          f"freq: the second excursion counted at {second_slips}, SLIP_COUNT {final_count.prdata}")
     check(result["true_slips"] == 0, f"freq: true slips {result['true_slips']}")
+    standard_checks(run, model, result)
+    run.figures.update(rearm_updates=rearm + 1, rearm_clk=released[rearm][0], release_clk=switch,
+                       slips=len(model.slip_events))
     return run, result, None
 
 
@@ -716,7 +788,7 @@ def detect_build(places):
     s.acquire(pclk_of_clk(3200), 0x400000)
     s.write(pclk_of_clk(3500), CTRL, 0x3)
     marks["release"] = s.apply(0)
-    marks["release_count"] = expect(s.read(pclk_of_clk(3900), SLIP_COUNT), prdata=1)
+    marks["release_count"] = expect(s.read(pclk_of_clk(3900), SLIP_COUNT), prdata=0)
     s.acquire(pclk_of_clk(4000), 0x7FFFFF)
     s.write(pclk_of_clk(4300), CTRL, 0x3)
     s.apply(0)
@@ -817,12 +889,13 @@ def run_detect():
     check(marks["railed_status"].prdata == 0x1, "detect: lock held over the railed stretch")
 
     # int_clear sets the tracker without the advance, so the first update after its release
-    # sees the whole frequency word of pi/2 per pair and counts one slip
+    # sees the whole frequency word of pi/2 per pair; the clear leaves the detector disarmed,
+    # so that update counts nothing
     rails = model.loop.integrator_rails
     check(rails["upper"] > 0 and rails["lower"] > 0, f"detect: integrator rails {rails}")
     release = next(a for a in model.applies if a["R"] > clk_of_pclk(marks["release"].start))
     first_slips = [k for k in model.slip_events if release["C"] <= k < clk_of_pclk(marks["release_count"].start)]
-    check(first_slips == [release["C"] + DEFAULT_LATENCY] and marks["release_count"].prdata == 1,
+    check(not first_slips and marks["release_count"].prdata == 0,
           f"detect: the int_clear release counted at {first_slips}")
 
     # every APPLY that waits over a post-reset load is served at Q + N_PH + 10
diff --git a/rtl/cpr_loop.sv b/rtl/cpr_loop.sv
index 42dd2a9..c5dc9e2 100644
--- a/rtl/cpr_loop.sv
+++ b/rtl/cpr_loop.sv
@@ -15,6 +15,8 @@ module cpr_loop (
   // PAIR ERROR
   input  logic        err_valid,
   input  logic [11:0] err,
+  // LOCK DETECTOR
+  input  logic        lock,
   // FREQUENCY WORD
   output logic        freq_valid,
   output logic [23:0] freq_word
@@ -126,8 +128,11 @@ module cpr_loop (
 
   assign integrator_sum = {integrator[31], integrator} + {{5{integral[27]}}, integral};
 
+  // While the loop is out of lock the integrator is held at FREQ_INIT, as
+  // with int_clear. Integrating the clipped error of a pull-in from beyond
+  // the test-phase window can run the loop away to a false frequency.
   always_comb begin
-    if (int_clear)
+    if (int_clear || !lock)
       integrator_next = {freq_init, 8'd0};
     else if (integrator_sum > 33'sh0_7FFF_FFFF)
       integrator_next = 32'sh7FFF_FFFF;
diff --git a/rtl/cpr_reduce.sv b/rtl/cpr_reduce.sv
index e5aad74..28f4918 100644
--- a/rtl/cpr_reduce.sv
+++ b/rtl/cpr_reduce.sv
@@ -13,6 +13,7 @@ module cpr_reduce #(
   /* verilator lint_on UNUSEDSIGNAL */
   // TILE RESULTS
   input  logic                     res_valid,
+  input  logic                     tile_rst_n,
   input  logic [64*N_TILES-1:0]    res_wsum,
   input  logic [112*N_TILES-1:0]   res_sym,
   // WINNERS
@@ -70,17 +71,26 @@ module cpr_reduce #(
   end
 
   // VALID BITS
+  // The tiles clear their outputs two edges after the centre, and a core reset
+  // can last only two cycles. The first level therefore also stays in reset
+  // while the tiles' reset is asserted, so that it never takes a result that
+  // was in flight in the tiles before the reset.
   logic valid_level2;
   logic valid_level4;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || !tile_rst_n)
       valid_level2 <= 1'b0;
+    else
+      valid_level2 <= res_valid;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       valid_level4 <= 1'b0;
       winner_valid <= 1'b0;
     end
     else begin
-      valid_level2 <= res_valid;
       valid_level4 <= valid_level2;
       winner_valid <= valid_level4;
     end
diff --git a/rtl/cpr_slip.sv b/rtl/cpr_slip.sv
index ae348cc..043cb77 100644
--- a/rtl/cpr_slip.sv
+++ b/rtl/cpr_slip.sv
@@ -275,7 +275,7 @@ module cpr_slip #(
     if (int_clear) begin
       tracker_phase_next = recovered_phase;
       freq_average_next  = {freq_init, 8'd0};
-      armed_next         = 1'b1;
+      armed_next         = 1'b0;
     end
     else begin
       tracker_phase_next = moved_phase + freq_advance + phase_correction;
diff --git a/rtl/cpr_top.sv b/rtl/cpr_top.sv
index b19040b..ab10c45 100644
--- a/rtl/cpr_top.sv
+++ b/rtl/cpr_top.sv
@@ -354,6 +354,7 @@ module cpr_top #(
     .set_load      (switch_delay[10]),
     .set_offset    (set_offset),
     .res_valid     (res_valid[0]),
+    .tile_rst_n    (tile_rst_n),
     .res_wsum      (res_wsum),
     .res_sym       (res_sym),
     .winner_valid  (winner_valid),
@@ -404,6 +405,7 @@ module cpr_top #(
     .set_freq_init       (set_freq_init),
     .err_valid           (err_valid),
     .err                 (err),
+    .lock                (st_lock),
     .freq_valid          (freq_valid),
     .freq_word           (freq_word)
   );
diff --git a/tests/faults/old_arming.patch b/tests/faults/old_arming.patch
new file mode 100644
index 0000000..0953372
--- /dev/null
+++ b/tests/faults/old_arming.patch
@@ -0,0 +1,15 @@
+deliberate test bug: the int_clear branch of the slip detector arms it again, as release 1.1 did,
+so the first update after a release at a frequency word above pi/4 per pair counts a slip.
+The bench's freq run (second part) and detect run must fail.
+
+--- a/rtl/cpr_slip.sv
++++ b/rtl/cpr_slip.sv
+@@ -275,7 +275,7 @@
+     if (int_clear) begin
+       tracker_phase_next = recovered_phase;
+       freq_average_next  = {freq_init, 8'd0};
+-      armed_next         = 1'b0;
++      armed_next         = 1'b1;
+     end
+     else begin
+       tracker_phase_next = moved_phase + freq_advance + phase_correction;
