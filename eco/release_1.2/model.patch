--- a/model/pdcch_model.py
+++ b/model/pdcch_model.py
@@ -20,6 +20,7 @@
 PASS_CLASS = (1, 2, 3, 3)
 PASS_LANES = (5, 16, 32, 32)
 LANES = 32
+LLR_OUT_LOW = -127
 
 # Every named clamp that bites is counted here, so the vector generator can
 # tell ordinary cases from cases that saturate on purpose.
@@ -378,6 +379,13 @@
     return word
 
 
+def output_beat(beat):
+    """A beat as it leaves on llr_data. Release 1.2 sends a byte of -128 as -127."""
+    llr0 = max(to_signed(beat, 8), LLR_OUT_LOW)
+    llr1 = max(to_signed(beat >> 8, 8), LLR_OUT_LOW)
+    return to_unsigned(llr0, 8) | to_unsigned(llr1, 8) << 8
+
+
 def likelihood(m_c, penalty):
     return min(m_c) + penalty
 
@@ -668,7 +676,7 @@
             words.append(llr_word(minima, cfg["llr_scale"]))
 
         winner, margin = decide(lambdas, cfg["class_enable"])
-        beats = [(word >> (16 * winner)) & 0xFFFF for word in words]
+        beats = [output_beat((word >> (16 * winner)) & 0xFFFF) for word in words]
         self.outputs.append(("cce", winner, margin, beats))
         self.cce_log.append({"status": "decided", "context": cce["context"], "cfg": cfg,
                              "regs": cce["regs"], "bundles": cce["bundles"],
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -254,6 +254,26 @@
     assert pm.decide([-5000, 50, 65, 200], 0xC) == (2, 8)
 
 
+def test_output_clamp():
+    # -128 leaves as -127 in either byte, every other value as it is
+    assert pm.output_beat(0x8080) == 0x8181
+    assert pm.output_beat(0x7F80) == 0x7F81
+    assert pm.output_beat(0x8001) == 0x8101
+    assert pm.output_beat(0x817F) == 0x817F
+    assert pm.output_beat(0x0000) == 0x0000
+    assert pm.output_beat(0xFFFF) == 0xFFFF
+    for value in range(-127, 128):
+        byte = pm.to_unsigned(value, 8)
+        assert pm.output_beat(byte | byte << 8) == byte | byte << 8
+
+    # the LL word keeps the saturated -128, only the beat changes
+    minima = [[100000, 0, 100000, 0]] * 4
+    assert pm.llr_pair(minima[0], 255) == (0, -128)
+    word = pm.llr_word(minima, 255)
+    assert word >> 8 & 0xFF == 0x80
+    assert pm.output_beat(word & 0xFFFF) == 0x8100
+
+
 # DETECTOR
 
 def _config(**fields):
@@ -328,9 +348,10 @@
     assert detector.counters["decided"] == 2 and detector.counters["aborted"] == 2
     assert detector.apb_read(pm.ADDR_COUNT0) == 2 | 2 << 16
 
-    # the LLR beats are the winner's bytes of the LL words
+    # the LLR beats are the winner's bytes of the LL words, clamped at the output
     log = detector.cce_log[0]
-    assert detector.outputs[0][3] == [w >> (16 * log["class"]) & 0xFFFF for w in log["ll_words"]]
+    assert detector.outputs[0][3] == [pm.output_beat(w >> (16 * log["class"]) & 0xFFFF)
+                                      for w in log["ll_words"]]
 
 
 def test_commit_takes_effect_at_cce_start():
