diff --git a/rtl/rqp_apb_regs.sv b/rtl/rqp_apb_regs.sv
index 812d945..8501c55 100644
--- a/rtl/rqp_apb_regs.sv
+++ b/rtl/rqp_apb_regs.sv
@@ -43,8 +43,9 @@ module rqp_apb_regs (
 );
 
   // Bits 7:0 count the metal revision: 0x01 for the base layers, 0x02 from
-  // the metal-only change that added ERROR.zero.
-  localparam logic [31:0] ID_VALUE     = 32'h5251_5002;
+  // the metal-only change that added ERROR.zero, 0x03 from the one that
+  // masks ERROR.special during the handshake reset.
+  localparam logic [31:0] ID_VALUE     = 32'h5251_5003;
   localparam logic [13:0] HIDDEN_RESET = 14'd4096;
 
   // The registers reset one flop after the synchronizer, and pready also
@@ -394,7 +395,9 @@ module rqp_apb_regs (
     end
   end
 
-  assign special_seen = special_toggle_p ^ special_toggle_last;
+  // A core reset alone clears the toggle about when the pclk side sees that
+  // reset, so a change is taken only while the handshake reset is released.
+  assign special_seen = handshake_rst_p_n & (special_toggle_p ^ special_toggle_last);
 
   // A scale of 0 crosses as a toggle too. The toggle runs on the free core
   // clock, as the status flops do, so the handshake gate keeps its enable.
