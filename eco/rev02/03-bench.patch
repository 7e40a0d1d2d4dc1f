diff --git a/design.json b/design.json
index bcfb946..8a1c81e 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=bist",
       "+test=stall +seed=3",
       "+test=single",
-      "+test=order"
+      "+test=order",
+      "+test=zero"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/rqp_tb.sv b/tb/rqp_tb.sv
index 637d446..bc824bf 100644
--- a/tb/rqp_tb.sv
+++ b/tb/rqp_tb.sv
@@ -18,9 +18,13 @@ module rqp_tb;
   localparam logic [11:0] ADDR_BIST_FAIL = 12'h01C;
   localparam logic [11:0] ADDR_UNMAPPED  = 12'h020;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5251_5001;
+  localparam logic [31:0] ID_VALUE       = 32'h5251_5002;
+  localparam logic [7:0]  ID_REVISION    = 8'h02;
   localparam int          HIDDEN_RESET   = 4096;
 
+  localparam int ERROR_SPECIAL = 0;
+  localparam int ERROR_ZERO    = 2;
+
   localparam int STATUS_APPLIED    = 0;
   localparam int STATUS_IDLE       = 1;
   localparam int STATUS_SET_ACTIVE = 2;
@@ -73,15 +77,24 @@ module rqp_tb;
   end
 
   // pclk runs at 10 ns with an offset that never lines up with clk
+  localparam real     PCLK_PERIOD     = 10.0;
+  localparam real     PCLK_OFFSET     = 3.217;
+  localparam real     PCLK_FIRST_RISE = PCLK_OFFSET + PCLK_PERIOD / 2.0;
+
   initial begin
     pclk = 1'b0;
-    #3.217;
+    #(PCLK_OFFSET);
     forever begin
-      #5.0;
+      #(PCLK_PERIOD / 2.0);
       pclk = ~pclk;
     end
   end
 
+  // First pclk rise strictly after a time, half a time step allowed
+  function automatic real next_pclk_rise(input real after);
+    return PCLK_FIRST_RISE + PCLK_PERIOD * ($floor((after - PCLK_FIRST_RISE + 0.0005) / PCLK_PERIOD) + 1.0);
+  endfunction
+
   // The design's own assertions stay off until the first reset has reached
   // every register, because a netlist run may start from any state.
   initial begin
@@ -426,6 +439,30 @@ module rqp_tb;
   int     first_beat_set   [MAX_TOKENS];
   longint out_last_cycle   [MAX_TOKENS];
 
+  // ERROR.zero as the expected scales predict it. A reset that meets a
+  // scale of 0 still crossing to pclk may lose its event, so the flag is
+  // then no longer predicted.
+  localparam real ZERO_LATENCY_NS = 8.0 * PCLK_PERIOD;
+
+  bit     zero_expected;
+  bit     zero_unknown;
+  int     zero_scales;
+  real    zero_scale_time;
+
+  initial begin
+    zero_expected   = 1'b0;
+    zero_unknown    = 1'b0;
+    zero_scales     = 0;
+    zero_scale_time = -ZERO_LATENCY_NS;
+  end
+
+  function automatic bit zero_in_flight();
+    foreach (scale_queue[index])
+      if (expected_scale(scale_queue[index]) == 16'h0000)
+        return 1'b1;
+    return $realtime - zero_scale_time < ZERO_LATENCY_NS;
+  endfunction
+
   initial begin
     cycle            = 0;
     model_on         = 1'b0;
@@ -603,6 +640,11 @@ module rqp_tb;
     check(scale_data === expected,
           $sformatf("scale of %s token %0d set %0d: seen 0x%04h, expected 0x%04h",
                     case_name[entry.slot], entry.token, entry.set, scale_data, expected));
+    if (expected == 16'h0000) begin
+      zero_expected   = 1'b1;
+      zero_scales++;
+      zero_scale_time = $realtime;
+    end
     scales_out++;
     open_tokens--;
   endfunction
@@ -662,6 +704,8 @@ module rqp_tb;
         if (scale_valid !== 1'b0)
           fail("scale_valid not low during rst_n");
       end
+      if (model_on && zero_in_flight())
+        zero_unknown = 1'b1;
       model_clear();
       hold_armed = 1'b0;
     end else begin
@@ -709,6 +753,9 @@ module rqp_tb;
 
   always @(posedge pclk) begin
     if (!presetn) begin
+      if (model_on && zero_in_flight())
+        zero_unknown = 1'b1;
+      zero_expected = 1'b0;
       apb_reset_edges++;
       if (apb_reset_edges >= RESET_GRACE_PCLK && pready !== 1'b0)
         fail("pready not low during presetn");
@@ -804,6 +851,28 @@ module rqp_tb;
           $sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
   endtask
 
+  // Access whose access phase ends at the first pclk rise at or after
+  // not_before that the requester can still reach. The requester drives
+  // the setup phase at the next rise, and the design samples the access
+  // phase two rises later.
+  task automatic apb_access_at(input real not_before, input logic write, input logic [11:0] addr,
+                               input logic [31:0] data, input logic [3:0] strb,
+                               output logic [31:0] rdata, output real sampled, input string what);
+    real  earliest;
+    logic error;
+    logic completed;
+    earliest = next_pclk_rise($realtime) + 2.0 * PCLK_PERIOD;
+    sampled  = next_pclk_rise(not_before - 0.001);
+    if (sampled < earliest)
+      sampled = earliest;
+    if ($realtime < sampled - 3.0 * PCLK_PERIOD)
+      #(sampled - 2.5 * PCLK_PERIOD - $realtime);
+    u_apb.access(write, addr, data, strb, rdata, error, completed);
+    check(completed && !error, $sformatf("%s: access to 0x%03h completed %b, pslverr %b", what, addr, completed, error));
+    check($realtime > sampled + PCLK_PERIOD - 0.01 && $realtime < sampled + PCLK_PERIOD + 0.01,
+          $sformatf("bench: %s sampled before %.3f ns, intended at %.3f ns", what, $realtime - PCLK_PERIOD, sampled));
+  endtask
+
   task automatic read_status(output logic [31:0] status);
     logic error;
     apb_read(ADDR_STATUS, status, error);
@@ -1321,7 +1390,7 @@ module rqp_tb;
       apb_expect(ADDR_HIDDEN, 32'(case_d[slot]), 32'h0000_3FFF, 1'b0, "HIDDEN in idle");
       apb_write(ADDR_HIDDEN, 32'd1024, 4'hF, 1'b1, "HIDDEN write while enabled");
       apb_write(ADDR_ERROR, 32'd0, 4'hF, 1'b0, "ERROR write of zero");
-      apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0003, 1'b0, "ERROR in idle");
+      apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, "ERROR in idle");
       rounds++;
     end
     check(tokens_out == 2 && out_queue.size() == 0, "no output during idle");
@@ -1486,10 +1555,19 @@ module rqp_tb;
 
   // Every run ends with no Inf or NaN outstanding, because the special run
   // clears each flag it expects and the other cases hold only finite values.
-  task automatic check_no_special();
-    group_begin("ERROR.special at the end");
+  // ERROR.zero must follow the expected scales.
+  task automatic check_error_end();
+    logic [31:0] data;
+    logic        error;
+    group_begin("ERROR at the end");
     repeat (8) @(posedge pclk);
-    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0001, 1'b0, "ERROR.special after the last token");
+    apb_read(ADDR_ERROR, data, error);
+    check(!error && data[ERROR_SPECIAL] === 1'b0, $sformatf("ERROR.special after the last token (0x%08h)", data));
+    if (zero_unknown)
+      $display("  ERROR.zero not predicted, a reset met a scale of 0");
+    else
+      check(data[ERROR_ZERO] === zero_expected,
+            $sformatf("ERROR.zero %b after the last token, expected %b", data[ERROR_ZERO], zero_expected));
     group_end();
   endtask
 
@@ -1653,6 +1731,7 @@ module rqp_tb;
     wait_applied("reset configuration");
     read_lanes(lanes);
     apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
+    apb_expect(ADDR_ID, 32'(ID_REVISION), 32'h0000_00FF, 1'b0, "ID metal revision");
     apb_expect(ADDR_CAPS, {16'd0, 4'd4, 4'd4, 8'(lanes)}, 32'hFFFF_FFFF, 1'b0, "CAPS");
     apb_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, "CTRL");
     apb_expect(ADDR_HIDDEN, 32'(HIDDEN_RESET), 32'hFFFF_FFFF, 1'b0, "HIDDEN");
@@ -2120,6 +2199,213 @@ module rqp_tb;
     group_end();
   endtask
 
+  // ----------------------------------------------------------------
+  // Scales of 0 and ERROR.zero
+  // ----------------------------------------------------------------
+  // Sweep of the clear against the event. Each token of a scale of 0 takes
+  // one access in the third or fourth pclk rise after the scale has left,
+  // a read or a clear, and the start of each group of four tokens moves by
+  // two clk cycles, so the lead of the next pclk rise over the scale covers
+  // a whole pclk period.
+  localparam int ZERO_GROUPS = 6;
+  localparam int ZERO_ROLES  = 4;
+  localparam int ZERO_STEPS  = ZERO_GROUPS * ZERO_ROLES;
+
+  bit  sweep_write  [ZERO_STEPS];
+  int  sweep_rise   [ZERO_STEPS];
+  real sweep_lead   [ZERO_STEPS];
+  bit  sweep_result [ZERO_STEPS];
+
+  // Sends one token and returns once its scale has been taken
+  task automatic zero_token_scale(input int slot, input int token, output real scale_time);
+    int taken;
+    taken = scales_out;
+    act_send(slot, token, 1);
+    wait (scales_out != taken);
+    scale_time = $realtime;
+  endtask
+
+  task automatic zero_flag_after(input real scale_time, input logic expected, input string what);
+    logic [31:0] data;
+    real         sampled;
+    apb_access_at(scale_time + ZERO_LATENCY_NS, 1'b0, ADDR_ERROR, 32'd0, 4'd0, data, sampled, what);
+    check(data[ERROR_ZERO] === expected,
+          $sformatf("%s: ERROR.zero %b %.1f ns after the scale left, expected %b",
+                    what, data[ERROR_ZERO], sampled - scale_time, expected));
+  endtask
+
+  task automatic zero_clear(input string what);
+    apb_write(ADDR_ERROR, 32'h0000_0004, 4'b0001, 1'b0, what);
+    zero_expected = 1'b0;
+    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, {what, ", read back"});
+  endtask
+
+  task automatic test_zero();
+    int          slot;
+    int          zero_tokens [$];
+    int          nonzero;
+    int          coincident;
+    real         scale_time;
+    real         sampled;
+    logic [31:0] data;
+
+    load_case("zero", slot);
+    power_on();
+
+    group_begin("ID and ERROR after reset");
+    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
+    apb_expect(ADDR_ID, 32'(ID_REVISION), 32'h0000_00FF, 1'b0, "ID metal revision");
+    apb_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERROR after reset");
+    configure(case_d[slot], 1'b1);
+    coef_send(slot, 0, 1);
+    wait_coef_done(4000, "set 0");
+    group_end();
+
+    // Each token alone, its flag read 8 pclk periods after its scale left
+    group_begin("scales of 0 and nonzero scales");
+    nonzero = 0;
+    for (int token = 0; token < case_tokens[slot]; token++) begin
+      logic zero;
+      zero = scale_mem[case_scale_base[slot] + token] == 16'h0000;
+      zero_token_scale(slot, token, scale_time);
+      zero_flag_after(scale_time, zero,
+                      $sformatf("token %0d, scale 0x%04h", token, scale_mem[case_scale_base[slot] + token]));
+      if (zero) begin
+        zero_tokens.push_back(token);
+        apb_write(ADDR_ERROR, 32'h0000_0004, 4'b1110, 1'b0, "ERROR.zero clear without pstrb[0]");
+        apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "ERROR.zero kept without pstrb[0]");
+        apb_write(ADDR_ERROR, 32'h0000_0003, 4'b0001, 1'b0, "clear of the other ERROR bits");
+        apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "ERROR.zero kept by the other clears");
+        zero_clear($sformatf("ERROR.zero clear after token %0d", token));
+      end else begin
+        nonzero++;
+      end
+      wait_drained(3 * case_d[slot] + 4000, $sformatf("token %0d", token));
+    end
+    check(zero_tokens.size() >= 3 && nonzero >= 3,
+          $sformatf("bench: case has %0d tokens with a scale of 0 and %0d without", zero_tokens.size(), nonzero));
+    group_end();
+
+    // The access samples ERROR.zero at rise 3 or 4 after the scale left. A
+    // read there gives 1 only if the event came at an earlier rise, and the
+    // event comes no earlier for a smaller lead, so two reads bracket the
+    // event of a clear between them in lead. A clear with a read at its own
+    // rise that gave 0 at a larger lead, and a read at the next rise that
+    // gave 1 at a smaller lead, met its event in the same cycle.
+    group_begin("event and clear in the same cycle");
+    zero_clear("ERROR.zero clear before the sweep");
+    for (int step = 0; step < ZERO_STEPS; step++) begin
+      int role;
+      real rise;
+      role               = step % ZERO_ROLES;
+      sweep_write[step]  = role % 2;
+      sweep_rise[step]   = 3 + role / 2;
+      wait_cycles(2 * (step / ZERO_ROLES));
+      zero_token_scale(slot, zero_tokens[step % zero_tokens.size()], scale_time);
+      rise              = next_pclk_rise(scale_time);
+      sweep_lead[step]  = rise - scale_time;
+      rise             += (sweep_rise[step] - 1) * PCLK_PERIOD;
+      apb_access_at(rise, sweep_write[step], ADDR_ERROR, 32'h0000_0004, {3'd0, sweep_write[step]},
+                    data, sampled, $sformatf("sweep step %0d", step));
+      check(sampled > rise - 0.01 && sampled < rise + 0.01,
+            $sformatf("bench: sweep step %0d sampled at %.3f ns, not at rise %0d", step, sampled, sweep_rise[step]));
+      sweep_result[step] = data[ERROR_ZERO];
+      apb_access_at(scale_time + ZERO_LATENCY_NS, 1'b0, ADDR_ERROR, 32'd0, 4'd0, data, sampled, "flag after the sweep step");
+      if (sweep_write[step])
+        sweep_result[step] = data[ERROR_ZERO];
+      else
+        check(data[ERROR_ZERO] === 1'b1, $sformatf("sweep step %0d: ERROR.zero %b %.1f ns after the scale left",
+                                                   step, data[ERROR_ZERO], sampled - scale_time));
+      zero_clear($sformatf("ERROR.zero clear after sweep step %0d", step));
+      wait_drained(3 * case_d[slot] + 4000, $sformatf("sweep step %0d", step));
+    end
+
+    coincident = 0;
+    for (int step = 0; step < ZERO_STEPS; step++) begin
+      int lowest;
+      int highest;
+      if (!sweep_write[step])
+        continue;
+      lowest  = 0;
+      highest = 99;
+      for (int other = 0; other < ZERO_STEPS; other++) begin
+        if (sweep_write[other])
+          continue;
+        if (sweep_lead[other] >= sweep_lead[step] && !sweep_result[other] && sweep_rise[other] > lowest)
+          lowest = sweep_rise[other];
+        if (sweep_lead[other] <= sweep_lead[step] && sweep_result[other] && sweep_rise[other] - 1 < highest)
+          highest = sweep_rise[other] - 1;
+      end
+      check(lowest <= highest, $sformatf("bench: sweep step %0d, event not later for a smaller lead", step));
+      if (lowest >= sweep_rise[step])
+        check(sweep_result[step] === 1'b1,
+              $sformatf("sweep step %0d: clear at rise %0d, at or before its event at rise %0d or later, left ERROR.zero 0",
+                        step, sweep_rise[step], lowest));
+      else if (highest < sweep_rise[step])
+        check(sweep_result[step] === 1'b0,
+              $sformatf("sweep step %0d: clear at rise %0d, after its event at rise %0d or earlier, left ERROR.zero 1",
+                        step, sweep_rise[step], highest));
+      if (lowest == sweep_rise[step] && highest == sweep_rise[step])
+        coincident++;
+      $display("  sweep step %2d: clear at rise %0d, lead %.3f ns, event at rise %0d to %0d, ERROR.zero %b",
+               step, sweep_rise[step], sweep_lead[step], lowest, highest, sweep_result[step]);
+    end
+    check(coincident > 0, "case not reached: no clear shown in the cycle of its event");
+    $display("  %0d clears shown in the cycle of their event", coincident);
+    group_end();
+
+    // presetn alone clears the flag, and the next event sets it again
+    group_begin("presetn alone");
+    zero_token_scale(slot, zero_tokens[0], scale_time);
+    zero_flag_after(scale_time, 1'b1, "zero token before presetn");
+    wait_drained(3 * case_d[slot] + 4000, "zero token before presetn");
+    reset_pulse(1'b0, 1'b1, -1, 0, 0, -1, 0);
+    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, "first access after presetn");
+    configure(case_d[slot], 1'b1);
+    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, "ERROR after presetn and the resent pair");
+    zero_token_scale(slot, zero_tokens[1], scale_time);
+    zero_flag_after(scale_time, 1'b1, "zero token after presetn");
+    wait_drained(3 * case_d[slot] + 4000, "zero token after presetn");
+    group_end();
+
+    // rst_n alone keeps a set flag
+    group_begin("rst_n alone keeps ERROR.zero");
+    reset_pulse(1'b1, 1'b0, -1, 0, 0, -1, 0);
+    apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "first access after rst_n");
+    wait_applied("pair resent after rst_n");
+    repeat (16) @(posedge pclk);
+    apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "ERROR.zero kept over rst_n");
+    zero_clear("ERROR.zero clear after rst_n");
+    group_end();
+
+    // rst_n alone clears the core's toggle after one event. The pclk side
+    // sees that change about when it sees the reset, and three reset starts
+    // a third of a pclk period apart put the two in the same rise at least
+    // twice.
+    group_begin("rst_n alone after one event");
+    for (int start = 0; start < 3; start++) begin
+      coef_send(slot, 0, 1);
+      wait_coef_done(4000, "set after rst_n");
+      zero_token_scale(slot, zero_tokens[start + 1], scale_time);
+      zero_flag_after(scale_time, 1'b1, "zero token before rst_n");
+      zero_clear("ERROR.zero clear before rst_n");
+      wait_drained(3 * case_d[slot] + 4000, "zero token before rst_n");
+      @(posedge pclk);
+      #(0.61 + start * PCLK_PERIOD / 3.0);
+      reset_pulse(1'b1, 1'b0, -1, 0, 0, -1, 0);
+      apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, $sformatf("first access after rst_n start %0d", start));
+      wait_applied("pair resent after rst_n");
+      repeat (16) @(posedge pclk);
+      apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, $sformatf("ERROR.zero after rst_n start %0d", start));
+    end
+    coef_send(slot, 0, 1);
+    wait_coef_done(4000, "set after the last rst_n");
+    zero_token_scale(slot, case_tokens[slot] - 1, scale_time);
+    zero_flag_after(scale_time, 1'b0, "nonzero token after rst_n");
+    wait_drained(3 * case_d[slot] + 4000, "nonzero token after rst_n");
+    group_end();
+  endtask
+
   // ================================================================
   // Main
   // ================================================================
@@ -2156,9 +2442,10 @@ module rqp_tb;
       "stall":      test_stall();
       "single":     test_single();
       "order":      test_order();
+      "zero":       test_zero();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
-    check_no_special();
+    check_error_end();
     finish_bench();
   end
 
