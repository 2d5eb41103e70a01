Python model of header bit 31, the saturation flag of release 1.3.

SlotRun sets the flag of the accumulating interval when an addition into a
direct lag or a map word clamps, clears it with the interval's first sample
and writes it into bit 31 of the record header. header_fields names the bit
saturated. test_saturation.py checks the limits, each kind of clamp and the
interval that the flag belongs to, and test_vectors.py reads the bit by
its new name.

--- a/model/roc/slot.py
+++ b/model/roc/slot.py
@@ -29,6 +29,7 @@
 HEADER_PARTIAL = 28
 HEADER_OVERRUN = 29
 HEADER_FIRST = 30
+HEADER_SATURATED = 31
 
 
 # ----------------------------------------------------------------------------
@@ -92,14 +93,16 @@
 # Records
 # ----------------------------------------------------------------------------
 
-def header_word(slot, bank, sequence, count, partial, overrun, first):
+def header_word(slot, bank, sequence, count, partial, overrun, first,
+                saturated=False):
     return ((slot & 0x3)
             | (bank & 0x3) << HEADER_BANK
             | (sequence & 0xFF) << HEADER_SEQUENCE
             | (count & 0xFFFF) << HEADER_COUNT
             | int(partial) << HEADER_PARTIAL
             | int(overrun) << HEADER_OVERRUN
-            | int(first) << HEADER_FIRST)
+            | int(first) << HEADER_FIRST
+            | int(saturated) << HEADER_SATURATED)
 
 
 def header_fields(word):
@@ -111,7 +114,7 @@
         "partial": (word >> HEADER_PARTIAL) & 1,
         "overrun": (word >> HEADER_OVERRUN) & 1,
         "first": (word >> HEADER_FIRST) & 1,
-        "reserved": word >> 31,
+        "saturated": (word >> HEADER_SATURATED) & 1,
     }
 
 
@@ -186,6 +189,7 @@
         self.bank = 0
         self.waiting = deque()
         self.overrun_pending = False
+        self.saturated = False
 
         # results
         self.records = []
@@ -242,11 +246,15 @@
 
         # direct lags and map
         load = self.interval_count == 0
-        self.direct_sums = self._accumulate(
+        if load:
+            self.saturated = False
+        self.direct_sums, clamped = self._accumulate(
             self.direct_sums, self.direct_line, direct_mixed, load)
+        self.saturated |= clamped
         for b in range(BINS):
-            self.map_sums[b] = self._accumulate(
+            self.map_sums[b], clamped = self._accumulate(
                 self.map_sums[b], self.specular_line, bin_mixed[b], load)
+            self.saturated |= clamped
 
         for polynomial in self.polynomials:
             polynomial.step()
@@ -259,11 +267,14 @@
 
     @staticmethod
     def _accumulate(sums, replicas, mixed, load):
+        """New sums, and whether any addition clamped."""
         mixed_i, mixed_q = mixed
         if load:
-            return [(r * mixed_i, r * mixed_q) for r in replicas]
-        return [(sat16(sum_i + r * mixed_i), sat16(sum_q + r * mixed_q))
-                for (sum_i, sum_q), r in zip(sums, replicas)]
+            return [(r * mixed_i, r * mixed_q) for r in replicas], False
+        exact = [(sum_i + r * mixed_i, sum_q + r * mixed_q)
+                 for (sum_i, sum_q), r in zip(sums, replicas)]
+        result = [(sat16(sum_i), sat16(sum_q)) for sum_i, sum_q in exact]
+        return result, result != exact
 
     # ------------------------------------------------------------------
     def stop(self):
@@ -291,7 +302,8 @@
             return []
 
         header = header_word(self.config.slot, self.bank, sequence, count,
-                             partial, self.overrun_pending, first)
+                             partial, self.overrun_pending, first,
+                             self.saturated)
         record = [header]
         record += [pack_iq(*pair) for pair in self.direct_sums]
         for b in range(BINS):
--- a/tests/model/test_saturation.py
+++ b/tests/model/test_saturation.py
@@ -0,0 +1,137 @@
+# ----------------------------------------------------------------------------
+# test_saturation.py
+# Header saturation flag of the slot records
+# ----------------------------------------------------------------------------
+
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+import roc  # noqa: E402
+
+PRN_INDEX = 0
+QUARTER = 1 << 30
+
+
+def chip_of(value):
+    return roc.ca_code(PRN_INDEX + 1).index(value, 100)
+
+
+def entry(direct_turn=0, specular_turn=0, chip_value=0):
+    """Codes held on one chip, carriers stepping by the turns given."""
+    chip = chip_of(chip_value)
+    middle = (chip << 32) + (1 << 31)
+    return [middle, 0, 0, 0, middle, 0, 0, 0,
+            direct_turn, 0, 0, 0, specular_turn, 0, 0, 0]
+
+
+def run_of(interval, words, release_banks=True):
+    config = roc.SlotConfig(1, PRN_INDEX, interval, 0)
+    return roc.SlotRun(config, [words] * 6, start_epoch=0,
+                       release_banks=release_banks)
+
+
+def feed(run, samples):
+    records = []
+    for i, q in samples:
+        records += run.sample(i, q, 0, run.samples == 0)
+    return records
+
+
+def flag(record):
+    return roc.header_fields(record[0])["saturated"]
+
+
+# ----------------------------------------------------------------------------
+# Clamp limits
+# ----------------------------------------------------------------------------
+
+def test_header_bit_31():
+    word = roc.header_word(2, 1, 7, 300, 0, 0, 0, saturated=True)
+    assert word >> 31 == 1
+    assert roc.header_fields(word)["saturated"] == 1
+    assert roc.header_word(2, 1, 7, 300, 0, 0, 0) >> 31 == 0
+
+
+def test_exact_limit_does_not_clamp():
+    # at zero phase, -128 on both rails mixes to -128 in-phase, so every
+    # sum reaches exactly -32768 after 256 samples and clamps in sample 257
+    assert roc.mix(-128, -128, 0) == (-128, -96)
+    for interval, expected in ((256, 0), (257, 1)):
+        records = feed(run_of(interval, entry()), [(-128, -128)] * interval)
+        assert len(records) == 1
+        assert flag(records[0]) == expected
+        assert roc.unpack_iq(records[0][1]) == (-32768, -96 * interval)
+
+
+def test_upper_limit():
+    # 127 on both rails mixes to +127, which passes 32767 in sample 259
+    assert roc.mix(127, 127, 0)[0] == 127
+    for interval, expected in ((258, 0), (259, 1)):
+        records = feed(run_of(interval, entry()), [(127, 127)] * interval)
+        assert flag(records[0]) == expected
+    assert roc.unpack_iq(records[0][1])[0] == 32767
+
+
+def test_quadrature_alone():
+    # the in-phase rail cancels, the quadrature sum clamps
+    mixed = roc.mix(16, -128, 0)
+    assert mixed == (-2, -114)
+    records = feed(run_of(300, entry()), [(16, -128)] * 300)
+    assert flag(records[0]) == 1
+    i, q = roc.unpack_iq(records[0][1])
+    assert q == -32768 and -32768 < i < 0
+
+
+def test_direct_lag_alone_and_map_word_alone():
+    samples = [(-128, -128)] * 300
+    direct = feed(run_of(300, entry(specular_turn=QUARTER)), samples)[0]
+    assert flag(direct) == 1
+    assert roc.unpack_iq(direct[1])[0] == -32768
+    assert all(abs(roc.unpack_iq(word)[0]) < 1000 for word in direct[9:])
+
+    specular = feed(run_of(300, entry(direct_turn=QUARTER)), samples)[0]
+    assert flag(specular) == 1
+    assert all(abs(roc.unpack_iq(word)[0]) < 1000 for word in specular[1:9])
+    assert roc.unpack_iq(specular[9])[0] == -32768
+
+    clean = feed(run_of(300, entry(QUARTER, QUARTER)), samples)[0]
+    assert flag(clean) == 0
+
+
+# ----------------------------------------------------------------------------
+# The flag belongs to its interval
+# ----------------------------------------------------------------------------
+
+def test_clean_interval_after_clamped_one():
+    run = run_of(300, entry())
+    records = feed(run, [(-128, -128)] * 300 + [(5, -3)] * 300)
+    assert [flag(record) for record in records] == [1, 0]
+
+
+def test_partial_interval_keeps_its_last_clamp():
+    run = run_of(400, entry())
+    records = feed(run, [(-128, -128)] * 257)
+    records += run.stop()
+    assert len(records) == 1
+    fields = roc.header_fields(records[0][0])
+    assert fields["partial"] == 1 and fields["count"] == 257
+    assert fields["saturated"] == 1
+
+    run = run_of(400, entry())
+    records = feed(run, [(-128, -128)] * 256) + run.stop()
+    assert flag(records[0]) == 0
+
+
+def test_discarded_interval_passes_no_flag():
+    run = run_of(300, entry(), release_banks=False)
+    records = feed(run, [(-10, 20)] * 900)
+    assert [flag(record) for record in records] == [0, 0, 0]
+    assert feed(run, [(-128, -128)] * 300) == []
+    assert run.discards == [roc.Discard(3, 300)]
+
+    run.release_bank()
+    records = feed(run, [(-10, 20)] * 300)
+    fields = roc.header_fields(records[0][0])
+    assert fields["overrun"] == 1 and fields["sequence"] == 4
+    assert fields["saturated"] == 0
diff --git a/tests/model/test_vectors.py b/tests/model/test_vectors.py
index 07cacd1..c652db8 100644
--- a/tests/model/test_vectors.py
+++ b/tests/model/test_vectors.py
@@ -71,4 +71,4 @@ def test_records_are_basic_scenario():
             assert fields == {"slot": slot, "bank": number,
                               "sequence": number, "count": 32, "partial": 0,
                               "overrun": 0, "first": int(number == 0),
-                              "reserved": 0}
+                              "saturated": 0}
