diff --git a/rtl/rqp_apb_regs.sv b/rtl/rqp_apb_regs.sv
index 7bf629d..812d945 100644
--- a/rtl/rqp_apb_regs.sv
+++ b/rtl/rqp_apb_regs.sv
@@ -33,6 +33,7 @@ module rqp_apb_regs (
   input  logic        bist_refused,
 
   input  logic        special_event,
+  input  logic        zero_event,
   input  logic        status_idle,
   input  logic        status_set_active,
   input  logic        status_bist_busy,
@@ -41,7 +42,9 @@ module rqp_apb_regs (
   output logic        gate_enable
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h5251_5001;
+  // Bits 7:0 count the metal revision: 0x01 for the base layers, 0x02 from
+  // the metal-only change that added ERROR.zero.
+  localparam logic [31:0] ID_VALUE     = 32'h5251_5002;
   localparam logic [13:0] HIDDEN_RESET = 14'd4096;
 
   // The registers reset one flop after the synchronizer, and pready also
@@ -107,6 +110,7 @@ module rqp_apb_regs (
   logic [13:0] hidden_value;
   logic        error_special;
   logic        error_refused;
+  logic        error_zero;
   logic [17:0] bist_fail_p;
   logic [3:0]  status_p;
   logic        config_applied;
@@ -147,7 +151,7 @@ module rqp_apb_regs (
       ADDR_HIDDEN:    read_value = {18'd0, hidden_value};
       ADDR_STATUS:    read_value = {26'd0, bist_done_p && (bist_fail_p == '0), bist_done_p,
                                     status_p[2], status_p[1], status_p[0], config_applied};
-      ADDR_ERROR:     read_value = {30'd0, error_refused, error_special};
+      ADDR_ERROR:     read_value = {29'd0, error_zero, error_refused, error_special};
       ADDR_BIST_FAIL: read_value = {14'd0, bist_fail_p};
       default:        read_value = 32'd0;
     endcase
@@ -179,6 +183,7 @@ module rqp_apb_regs (
   logic bist_start_write;
   logic special_seen;
   logic refused_seen;
+  logic zero_seen;
 
   assign ctrl_change      = write && (word == ADDR_CTRL) && pstrb[0] && (pwdata[0] != ctrl_enable);
   assign hidden_change    = write && (word == ADDR_HIDDEN) && (hidden_write != hidden_value);
@@ -203,6 +208,7 @@ module rqp_apb_regs (
     if (!prst_n) begin
       error_special <= 1'b0;
       error_refused <= 1'b0;
+      error_zero    <= 1'b0;
     end else begin
       if (special_seen) begin
         error_special <= 1'b1;
@@ -214,6 +220,11 @@ module rqp_apb_regs (
       end else if (write && word == ADDR_ERROR && pstrb[0] && pwdata[1]) begin
         error_refused <= 1'b0;
       end
+      if (zero_seen) begin
+        error_zero <= 1'b1;
+      end else if (write && word == ADDR_ERROR && pstrb[0] && pwdata[2]) begin
+        error_zero <= 1'b0;
+      end
     end
   end
 
@@ -385,6 +396,39 @@ module rqp_apb_regs (
 
   assign special_seen = special_toggle_p ^ special_toggle_last;
 
+  // A scale of 0 crosses as a toggle too. The toggle runs on the free core
+  // clock, as the status flops do, so the handshake gate keeps its enable.
+  // A core reset alone clears the toggle about when the pclk side sees that
+  // reset, so a change is taken only while the handshake reset is released.
+  logic zero_toggle;
+  logic zero_toggle_p;
+  logic zero_toggle_last;
+
+  always_ff @(posedge clk) begin
+    if (!handshake_rst_c_n) begin
+      zero_toggle <= 1'b0;
+    end else if (zero_event) begin
+      zero_toggle <= ~zero_toggle;
+    end
+  end
+
+  rqp_sync u_zero_sync (
+    .clk   (pclk),
+    .rst_n (handshake_rst_p_n),
+    .d     (zero_toggle),
+    .q     (zero_toggle_p)
+  );
+
+  always_ff @(posedge pclk) begin
+    if (!handshake_rst_p_n) begin
+      zero_toggle_last <= 1'b0;
+    end else begin
+      zero_toggle_last <= zero_toggle_p;
+    end
+  end
+
+  assign zero_seen = handshake_rst_p_n & (zero_toggle_p ^ zero_toggle_last);
+
   // Status leaves the core from flops, so no logic glitch reaches the
   // synchronizer.
   logic [3:0] status_c;
diff --git a/rtl/rqp_scale.sv b/rtl/rqp_scale.sv
index 65da291..4cfa0c6 100644
--- a/rtl/rqp_scale.sv
+++ b/rtl/rqp_scale.sv
@@ -21,6 +21,7 @@ module rqp_scale (
   input  logic            scale_ready,
 
   output logic            special_event,
+  output logic            zero_event,
   output logic            gate_enable,
   output logic            branch_enable
 );
@@ -153,6 +154,10 @@ module rqp_scale (
   end
 
   // Scale, reciprocal and broadcast registers
+  // A scale of 0 (all-zero token or flushed scale) is reported in the cycle
+  // after it is formed, once, from the scale register and its valid.
+  assign zero_event = scale_q_valid & (scale_q == 16'h0000);
+
   always_ff @(posedge gclk) begin
     if (absmax_valid) begin
       scale_q <= scale_value;
diff --git a/rtl/rqp_top.sv b/rtl/rqp_top.sv
index d997e7f..050e0b5 100644
--- a/rtl/rqp_top.sv
+++ b/rtl/rqp_top.sv
@@ -207,6 +207,7 @@ module rqp_top (
   logic        loader_empty;
   logic        rob_empty;
   logic        special_event;
+  logic        zero_event;
   logic        scale_accept;
   logic        out_token_done;
   logic [3:0]  tokens_in_flight;
@@ -377,6 +378,7 @@ module rqp_top (
     .scale_valid   (scale_valid),
     .scale_ready   (scale_ready),
     .special_event (special_event),
+    .zero_event    (zero_event),
     .gate_enable   (scale_gate_enable),
     .branch_enable (scale_branch_enable)
   );
@@ -474,6 +476,7 @@ module rqp_top (
     .bist_answer       (bist_answer),
     .bist_refused      (bist_refused),
     .special_event     (special_event),
+    .zero_event        (zero_event),
     .status_idle       (~enable & drained),
     .status_set_active (set_available),
     .status_bist_busy  (test_active),
