--- a/rtl/wifi_det.sv
+++ b/rtl/wifi_det.sv
@@ -101,6 +101,7 @@
   logic [10:0] count512;
   logic        detect;
   logic        long_field;
+  logic [11:0] ltf_window;
   logic [31:0] expected_index;
 
   logic        angle_valid;
@@ -409,7 +410,7 @@
   assign run128 = valid[9] & qualified128;
   assign run512 = valid[9] & qualified512 & ~qualified128;
   assign detect = run128 && (12'(count128) + 12'd1 == 12'(cfg_stf_len));
-  assign long_field = run512 && (12'(count512) + 12'd1 == 12'(cfg_ltf_len));
+  assign long_field = run512 && (12'(count512) + 12'd1 == 12'(cfg_ltf_len)) && ltf_window != '0;
 
   always_ff @(posedge gated_clk) begin
     if (clear) begin
@@ -429,6 +430,20 @@
     end
   end
 
+  // long field window
+  // A long field is reported only in the 2,560 samples after a detection, the length of
+  // both training fields, because a preamble's long field follows its short one. Several
+  // BLE packets on the air together can pass the 512-lag metric without a short field.
+  always_ff @(posedge gated_clk) begin
+    if (clear) begin
+      ltf_window <= '0;
+    end else if (detect) begin
+      ltf_window <= 12'd2560;
+    end else if (valid[9] && ltf_window != '0) begin
+      ltf_window <= ltf_window - 1'b1;
+    end
+  end
+
   // detection time
   // The index is loaded with the first sample and then follows the samples
   // leaving the compare stage.
