--- a/tb/odawara_pdcch_tb.sv
+++ b/tb/odawara_pdcch_tb.sv
@@ -99,6 +99,7 @@
   // RUN SETTINGS
   string test_name = "function";
   string case_name = "";
+  string case_dir = "tests/cases";
   int    stall_pct = 0;
   int    burst_cycles = 0;
   int    stall_limit = 60000;
@@ -212,7 +213,7 @@
   function automatic bit load_case(string name);
     string folder;
     int line;
-    folder = {"tests/cases/", name};
+    folder = {case_dir, "/", name};
     for (int i = 0; i < RE_LINES; i++) re_mem[i] = '1;
     for (int i = 0; i < APB_LINES; i++) apb_mem[i] = '1;
     for (int i = 0; i < OUT_LINES; i++) out_mem[i] = '1;
@@ -1438,7 +1439,7 @@
     if (name == "workload") return "workload_sustained";
     if (name == "function") begin
       return {"basic_b2_1sym,basic_b2_2sym,basic_b3_3sym,basic_b6_1sym,basic_b6_2sym,basic_b6_3sym,",
-              "classes_high_snr,snr_low,snr_mid,snr_high"};
+              "classes_high_snr,snr_low,snr_mid,snr_high,llr_full_scale"};
     end
     if (name == "stall") begin
       return {"contexts_and_commits,commit_inside_cce,coreset0_ref_rb,coreset_late_symbols,",
@@ -1483,6 +1484,7 @@
     void'($value$plusargs("stall=%d", stall_pct));
     void'($value$plusargs("burst=%d", burst_cycles));
     void'($value$plusargs("stall_limit=%d", stall_limit));
+    void'($value$plusargs("case_dir=%s", case_dir));
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     cases = default_cases(test_name);
     void'($value$plusargs("cases=%s", cases));
