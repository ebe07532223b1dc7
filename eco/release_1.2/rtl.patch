--- a/rtl/pdcch_cls_output.sv
+++ b/rtl/pdcch_cls_output.sv
@@ -224,6 +224,13 @@
     end
   end
 
+  // OUTPUT CLAMP
+  // The decoder negates LLRs in sign and magnitude, so -128 leaves as -127.
+  logic [15:0] data_clamped;
+
+  assign data_clamped[7:0] = (fifo_head.data[7:0] == 8'h80) ? 8'h81 : fifo_head.data[7:0];
+  assign data_clamped[15:8] = (fifo_head.data[15:8] == 8'h80) ? 8'h81 : fifo_head.data[15:8];
+
   // OUTPUT REGISTERS
   logic data_clk;
 
@@ -235,7 +242,7 @@
   );
 
   always_ff @(posedge data_clk) begin
-    llr_data <= fifo_head.data;
+    llr_data <= data_clamped;
   end
 
   always_ff @(posedge clk) begin
