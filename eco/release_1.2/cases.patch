--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -287,6 +287,20 @@
             assert not hits and not self.input_saturations, (self.name, hits, self.input_saturations)
         self.hits = dict(pm.clamp_hits)
 
+    def full_scale_negative(self):
+        """Output LLRs that release 1.1 sends as -128 and release 1.2 as -127, and their CCEs."""
+        llrs = cces = 0
+        for log in self.detector.cce_log:
+            if log["status"] != "decided":
+                continue
+            count = 0
+            for word in log["ll_words"]:
+                beat = word >> (16 * log["class"])
+                count += sum(pm.to_signed(beat >> shift, 8) == -128 for shift in (0, 8))
+            llrs += count
+            cces += count > 0
+        return llrs, cces
+
     def summary(self):
         decided = [item for item in self.detector.outputs if item[0] == "cce"]
         counters = self.detector.counters
@@ -297,9 +311,11 @@
         facts = "%d CCEs, %d decided, %d aborted, %d fallback, %d dropped" % (
             len(self.truth), counters["decided"], counters["aborted"], counters["fallback"],
             counters["dropped_re"])
+        clamped, clamped_cces = self.full_scale_negative()
         return {"name": self.name, "line": "%s: %s (%s)" % (self.name, self.description, facts),
                 "matched": matched, "known": len(known), "hits": self.hits,
-                "saturations": self.input_saturations, "cces": len(self.truth)}
+                "saturations": self.input_saturations, "cces": len(self.truth),
+                "clamped": clamped, "clamped_cces": clamped_cces}
 
 
 # SCENARIO HELPERS
@@ -639,6 +655,21 @@
     return case
 
 
+def case_llr_full_scale():
+    case = Case("llr_full_scale", "strong QPSK at 25 dB with LLR scales 255 and 200, so that LLRs of "
+                "either sign saturate and every -128 leaves as -127")
+    case.load_both(config(nid_serving=1500, nid_neighbor=1501, slot=21, bundle=0, llr_scale=255),
+                   config(nid_serving=1500, nid_neighbor=1501, slot=21, bundle=2, llr_scale=200))
+    sets = [(0, Coreset(60, 12, 0, 1, 2)), (1, Coreset(80, 12, 0, 2, 6))]
+    for index in range(12):
+        context, coreset = sets[index % 2]
+        case.cce(context, coreset.cce_regs(index // 2 % coreset.cces), neighbor=index // 2 % 4,
+                 snr_db=25.0, sir_db=6.0, idle="light")
+    clamped, cces = case.full_scale_negative()
+    assert clamped >= 100 and cces >= 6, (clamped, cces)
+    return case
+
+
 def case_workload():
     case = Case("workload_sustained", "48 CCEs back to back with no idle cycles, bundles of 2 and 3 "
                 "through both contexts, for the throughput figure")
@@ -680,6 +711,7 @@
     case_pruned,
     case_ties,
     case_clamps,
+    case_llr_full_scale,
     case_workload,
 ]
 
@@ -741,10 +773,16 @@
     for summary in summaries:
         line = summary["line"]
         if args.stats:
-            line += " | class %d/%d, input saturation %d, clamps %s" % (
+            line += " | class %d/%d, input saturation %d, clamps %s, output -128 %d in %d CCEs" % (
                 summary["matched"], summary["known"], summary["saturations"],
-                dict(sorted(summary["hits"].items())))
+                dict(sorted(summary["hits"].items())), summary["clamped"],
+                summary["clamped_cces"])
         print(line)
+    clamped = sum(summary["clamped"] for summary in summaries)
+    clamped_cces = sum(summary["clamped_cces"] for summary in summaries)
+    clamped_cases = sum(summary["clamped"] > 0 for summary in summaries)
+    print("gen_cases: %d output LLRs of -128 leave as -127, in %d CCEs of %d cases" % (
+        clamped, clamped_cces, clamped_cases))
     print("gen_cases: %d cases, %d bytes" % (len(summaries), size))
     if size > CASE_BYTES_LIMIT:
         print("gen_cases: cases exceed %d bytes" % CASE_BYTES_LIMIT)
