--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -33,6 +33,7 @@
   output logic [LANES*32-1:0] cfg_lane_aa,
   output logic [LANES*12-1:0] cfg_lane_thresh,
   output logic                cfg_wifi_en,
+  output logic                cfg_ltf_alone,
   output logic [7:0]          cfg_t128,
   output logic [7:0]          cfg_t512,
   output logic [24:0]         cfg_rmin128,
@@ -178,6 +179,7 @@
   // registers
   logic [LANES-1:0] lane_enable;
   logic             wifi_enable;
+  logic             ltf_alone;
   logic             priority_wifi;
   logic [5:0]       event_flags;
   logic [5:0]       irq_enable;
@@ -196,6 +198,7 @@
     if (arst) begin
       lane_enable <= '0;
       wifi_enable <= 1'b0;
+      ltf_alone <= 1'b0;
       priority_wifi <= 1'b0;
       irq_enable <= 6'd0;
       inject_bit <= 2'd0;
@@ -209,7 +212,10 @@
     end else if (write_effect) begin
       case (write_address)
         ADDRESS_LANE_EN: lane_enable <= LANES'(merge(32'(lane_enable), write_data, write_strobe));
-        ADDRESS_WIFI_CTRL: wifi_enable <= write_strobe[0] ? write_data[0] : wifi_enable;
+        ADDRESS_WIFI_CTRL: begin
+          wifi_enable <= write_strobe[0] ? write_data[0] : wifi_enable;
+          ltf_alone <= write_strobe[0] ? write_data[1] : ltf_alone;
+        end
         ADDRESS_ARB_CTRL: priority_wifi <= write_strobe[0] ? write_data[0] : priority_wifi;
         ADDRESS_IRQ_EN: irq_enable <= write_strobe[0] ? write_data[5:0] : irq_enable;
         ADDRESS_INJECT: begin
@@ -281,7 +287,7 @@
     case (read_address)
       ADDRESS_ID: read_value = {16'h5044, 12'd0, 4'(LANES)};
       ADDRESS_LANE_EN: read_value[LANES-1:0] = lane_enable;
-      ADDRESS_WIFI_CTRL: read_value[0] = wifi_enable;
+      ADDRESS_WIFI_CTRL: read_value[1:0] = {ltf_alone, wifi_enable};
       ADDRESS_ARB_CTRL: read_value[0] = priority_wifi;
       ADDRESS_EVENT: read_value[5:0] = event_flags;
       ADDRESS_IRQ_EN: read_value[5:0] = irq_enable;
@@ -312,6 +318,7 @@
   // configuration
   assign cfg_lane_en = lane_enable;
   assign cfg_wifi_en = wifi_enable;
+  assign cfg_ltf_alone = ltf_alone;
   assign cfg_prio = priority_wifi;
   assign cfg_t128 = wifi_thresh[7:0];
   assign cfg_t512 = wifi_thresh[15:8];
--- a/rtl/pdet.sv
+++ b/rtl/pdet.sv
@@ -90,6 +90,7 @@
   logic [24:0]         cfg_rmin512;
   logic [10:0]         cfg_stf_len;
   logic [10:0]         cfg_ltf_len;
+  logic                cfg_ltf_alone;
   logic [8:0]          cfg_veto;
   logic                cfg_prio;
   logic                inj_arm;
@@ -221,6 +222,7 @@
     .cfg_rmin512(cfg_rmin512),
     .cfg_stf_len(cfg_stf_len),
     .cfg_ltf_len(cfg_ltf_len),
+    .cfg_ltf_alone(cfg_ltf_alone),
     .cfg_veto(cfg_veto),
     .wifi_det(wifi_det),
     .wifi_det_time(wifi_det_time),
@@ -314,6 +316,7 @@
     .cfg_rmin512(cfg_rmin512),
     .cfg_stf_len(cfg_stf_len),
     .cfg_ltf_len(cfg_ltf_len),
+    .cfg_ltf_alone(cfg_ltf_alone),
     .cfg_veto(cfg_veto),
     .cfg_prio(cfg_prio),
     .inj_arm(inj_arm),
--- a/rtl/wifi_det.sv
+++ b/rtl/wifi_det.sv
@@ -14,6 +14,7 @@
   input  logic [24:0] cfg_rmin512,
   input  logic [10:0] cfg_stf_len,
   input  logic [10:0] cfg_ltf_len,
+  input  logic        cfg_ltf_alone,
   input  logic [8:0]  cfg_veto,
   output logic        wifi_det,
   output logic [31:0] wifi_det_time,
@@ -410,7 +411,8 @@
   assign run128 = valid[9] & qualified128;
   assign run512 = valid[9] & qualified512 & ~qualified128;
   assign detect = run128 && (12'(count128) + 12'd1 == 12'(cfg_stf_len));
-  assign long_field = run512 && (12'(count512) + 12'd1 == 12'(cfg_ltf_len)) && ltf_window != '0;
+  // WIFI_CTRL bit 1 reports the long field outside the window too, as without the window.
+  assign long_field = run512 && (12'(count512) + 12'd1 == 12'(cfg_ltf_len)) && (ltf_window != '0 || cfg_ltf_alone);
 
   always_ff @(posedge gated_clk) begin
     if (clear) begin
