--- a/model/fec_model.py
+++ b/model/fec_model.py
@@ -275,6 +275,19 @@
         return len(checked.decode.errors)
     return 0
 
+
+def lane_symbol_errors(checked):
+    """Symbols counted by SYMBOL_ERRORS_LANE0..3 for one checked codeword.
+
+    Each symbol that SYMBOL_ERRORS counts goes to the lane that carried it,
+    symbol i on lane i mod 4.
+    """
+    counts = [0] * LANES
+    if checked.corrected:
+        for position, _ in checked.decode.errors:
+            counts[position % LANES] += 1
+    return tuple(counts)
+
 # =============================================================================
 # Beats, lane words and striping
 # =============================================================================
@@ -587,6 +600,11 @@
     Register(0x0A, "SEQ_ERRORS",      "RO", "core", 0x0,  (Field("count", 31, 0),)),
 )
 
+# Symbol counters of lanes 0 to 3, from release 1.1
+TOP_REGISTERS += tuple(
+    Register(0x0B + lane, "SYMBOL_ERRORS_LANE%d" % lane, "RO", "core", 0x0, (Field("count", 31, 0),))
+    for lane in range(LANES))
+
 
 def node_registers(node):
     if node == NODE_TOP:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -176,6 +176,111 @@
         self.assertEqual(fec.check_codeword(heavy, bypass=True)[:3], (0, 1, heavy))
 
 # =============================================================================
+# Lane symbol counters
+# =============================================================================
+
+
+def lane_counts(rng, errors):
+    received = fec.apply_errors(make_cases.random_codeword(rng), errors)
+    return fec.lane_symbol_errors(fec.check_codeword(received))
+
+
+class LaneCounterTest(unittest.TestCase):
+
+    def test_single_error_on_each_lane(self):
+        rng = make_cases.Random64(16)
+        for lane in range(fec.LANES):
+            for position in (lane, 4 * 25 + lane, fec.K + lane):
+                expected = [0] * fec.LANES
+                expected[lane] = 1
+                counts = lane_counts(rng, [(position, rng.nonzero_symbol())])
+                self.assertEqual(counts, tuple(expected), "position %d" % position)
+
+    def test_two_errors_on_one_lane(self):
+        rng = make_cases.Random64(17)
+        for lane in range(fec.LANES):
+            errors = random_pair(rng, lane, lane)
+            counts = lane_counts(rng, errors)
+            self.assertEqual(counts[lane], 2)
+            self.assertEqual(sum(counts), 2)
+
+    def test_two_errors_on_two_lanes(self):
+        rng = make_cases.Random64(18)
+        for first in range(fec.LANES):
+            for second in range(fec.LANES):
+                if first != second:
+                    counts = lane_counts(rng, random_pair(rng, first, second))
+                    expected = [0] * fec.LANES
+                    expected[first] = expected[second] = 1
+                    self.assertEqual(counts, tuple(expected))
+
+    def test_uncorrectable_and_clean_add_nothing(self):
+        rng = make_cases.Random64(19)
+        sent = make_cases.random_codeword(rng)
+        patterns = [make_cases.landing_errors(rng, 3, 1, 1), make_cases.landing_errors(rng, 4, 0, 1)]
+        for reason in (fec.REASON_SINGLE_ZERO, fec.REASON_DEGENERATE, fec.REASON_NO_ROOTS):
+            patterns.append(make_cases.pattern_for_syndrome(rng, make_cases.targeted_syndrome(rng, reason)))
+        for errors in patterns:
+            checked = fec.check_codeword(fec.apply_errors(sent, errors))
+            self.assertEqual(checked.uncorrectable, 1)
+            self.assertEqual(fec.lane_symbol_errors(checked), (0, 0, 0, 0))
+        self.assertEqual(fec.lane_symbol_errors(fec.check_codeword(sent)), (0, 0, 0, 0))
+        single = fec.apply_errors(sent, [(5, 1)])
+        self.assertEqual(fec.lane_symbol_errors(fec.check_codeword(single)), (0, 1, 0, 0))
+        self.assertEqual(fec.lane_symbol_errors(fec.check_codeword(single, cut=True)), (0, 0, 0, 0))
+
+    def test_bypass_counts_the_same(self):
+        rng = make_cases.Random64(20)
+        for _ in range(200):
+            received = fec.apply_errors(make_cases.random_codeword(rng),
+                                        make_cases.random_errors(rng, rng.between(1, 2)))
+            plain = fec.check_codeword(received)
+            bypass = fec.check_codeword(received, bypass=True)
+            self.assertEqual(fec.lane_symbol_errors(bypass), fec.lane_symbol_errors(plain))
+            self.assertEqual(sum(fec.lane_symbol_errors(bypass)), fec.symbol_errors(bypass))
+
+    def test_lanes_sum_to_symbol_errors_over_the_cases(self):
+        for name, _, _ in make_cases.CASES:
+            for _, _, received in make_cases.received_words(name):
+                checked = fec.check_codeword(received)
+                counts = fec.lane_symbol_errors(checked)
+                self.assertEqual(sum(counts), fec.symbol_errors(checked))
+
+                # The bench counts the symbols that the checked word changes
+                changed = [0] * fec.LANES
+                if checked.corrected:
+                    for position in range(fec.N):
+                        if checked.data[position] != received[position]:
+                            changed[position % fec.LANES] += 1
+                self.assertEqual(counts, tuple(changed))
+
+    def test_cases_reach_every_lane(self):
+        single_lanes = set()
+        double_shapes = set()
+        uncorrectable = 0
+        for name, _, _ in make_cases.CASES:
+            for _, _, received in make_cases.received_words(name):
+                checked = fec.check_codeword(received)
+                counts = fec.lane_symbol_errors(checked)
+                uncorrectable += checked.uncorrectable
+                if sum(counts) == 1:
+                    single_lanes.add(counts.index(1))
+                elif sum(counts) == 2:
+                    double_shapes.add(max(counts))
+        self.assertEqual(single_lanes, set(range(fec.LANES)))
+        self.assertEqual(double_shapes, {1, 2})
+        self.assertGreater(uncorrectable, 0)
+
+
+def random_pair(rng, first_lane, second_lane):
+    """Two errors at distinct positions on the lanes given."""
+    while True:
+        first = 4 * rng.below(fec.N // 4) + first_lane
+        second = 4 * rng.below(fec.N // 4) + second_lane
+        if first != second:
+            return [(first, rng.nonzero_symbol()), (second, rng.nonzero_symbol())]
+
+# =============================================================================
 # Striping, partial syndromes and lane stream
 # =============================================================================
 
@@ -305,6 +410,16 @@
         with self.assertRaises(ValueError):
             fec.node_registers(5)
 
+    def test_lane_counter_registers(self):
+        for lane in range(fec.LANES):
+            register = fec.find_register(fec.NODE_TOP, 0x0B + lane)
+            self.assertEqual(register.name, "SYMBOL_ERRORS_LANE%d" % lane)
+            self.assertEqual((register.access, register.domain, register.reset), ("RO", "core", 0x0))
+            self.assertFalse(fec.request_refused(fec.NODE_TOP, 0x0B + lane, False))
+            self.assertTrue(fec.request_refused(fec.NODE_TOP, 0x0B + lane, True))
+            self.assertTrue(fec.request_refused(lane, 0x0B + lane, False))
+        self.assertTrue(fec.request_refused(fec.NODE_TOP, 0x0F, False))
+
     def test_latency_constants(self):
         latency = fec.LATENCY
         self.assertEqual(latency["chk_last_beat"] - latency["spec_beat"], latency["chk_after_spec"])
