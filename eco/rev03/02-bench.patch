diff --git a/tb/rqp_tb.sv b/tb/rqp_tb.sv
index bc824bf..557cde8 100644
--- a/tb/rqp_tb.sv
+++ b/tb/rqp_tb.sv
@@ -18,11 +18,12 @@ module rqp_tb;
   localparam logic [11:0] ADDR_BIST_FAIL = 12'h01C;
   localparam logic [11:0] ADDR_UNMAPPED  = 12'h020;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5251_5002;
-  localparam logic [7:0]  ID_REVISION    = 8'h02;
+  localparam logic [31:0] ID_VALUE       = 32'h5251_5003;
+  localparam logic [7:0]  ID_REVISION    = 8'h03;
   localparam int          HIDDEN_RESET   = 4096;
 
   localparam int ERROR_SPECIAL = 0;
+  localparam int ERROR_REFUSED = 1;
   localparam int ERROR_ZERO    = 2;
 
   localparam int STATUS_APPLIED    = 0;
@@ -328,13 +329,15 @@ module rqp_tb;
     group_name   = "";
   end
 
-  // A fault also counts as a check, so the failed count never exceeds the checks
+  // A fault also counts as a check, so the failed count never exceeds the checks.
+  // Each group prints its own first faults, so a fault repeated by every
+  // step of one sweep does not hide those of the next.
   function automatic void fail(input string message);
     checks++;
     group_checks++;
     errors++;
     group_errors++;
-    if (errors <= 40)
+    if (group_errors <= 4)
       $display("MISMATCH %.3f ns [%s] %s", $realtime, group_name, message);
   endfunction
 
@@ -431,6 +434,7 @@ module rqp_tb;
   logic [15:0]  held_scale_data;
 
   longint last_act_cycle;
+  longint last_scale_cycle;
   longint last_transfer_cycle;
   longint last_coef_cycle;
   longint last_set_cycle;
@@ -463,6 +467,21 @@ module rqp_tb;
     return $realtime - zero_scale_time < ZERO_LATENCY_NS;
   endfunction
 
+  // STATUS.done as the ports predict it, cleared by a core reset. The
+  // coefficient port opens again when a memory test ends, so its rising
+  // ready marks the end of the test.
+  bit     memory_done;
+  bit     memory_running;
+  logic   coef_ready_last;
+  longint coef_ready_rise_cycle;
+
+  initial begin
+    memory_done           = 1'b0;
+    memory_running        = 1'b0;
+    coef_ready_last       = 1'b0;
+    coef_ready_rise_cycle = 0;
+  end
+
   initial begin
     cycle            = 0;
     model_on         = 1'b0;
@@ -499,6 +518,7 @@ module rqp_tb;
     full_stall_cycles = 0;
     scale_ready_dropped = 1'b0;
     last_act_cycle    = 0;
+    last_scale_cycle  = 0;
     last_transfer_cycle = cycle;
     last_coef_cycle   = 0;
     last_set_cycle    = 0;
@@ -637,6 +657,7 @@ module rqp_tb;
     end
     entry    = scale_queue.pop_front();
     expected = expected_scale(entry);
+    last_scale_cycle = cycle;
     check(scale_data === expected,
           $sformatf("scale of %s token %0d set %0d: seen 0x%04h, expected 0x%04h",
                     case_name[entry.slot], entry.token, entry.set, scale_data, expected));
@@ -692,7 +713,12 @@ module rqp_tb;
   // count against the reset rule once the grace period has passed.
   always @(posedge clk) begin
     cycle++;
+    if (coef_ready === 1'b1 && coef_ready_last !== 1'b1)
+      coef_ready_rise_cycle = cycle;
+    coef_ready_last = coef_ready;
     if (!rst_n) begin
+      memory_done    = 1'b0;
+      memory_running = 1'b0;
       core_reset_edges++;
       if (core_reset_edges >= RESET_GRACE_CLK) begin
         if (act_ready !== 1'b0)
@@ -1253,6 +1279,8 @@ module rqp_tb;
     check(status[STATUS_BIST_DONE] === 1'b1, $sformatf("%s: memory test not done after %0d reads", what, polls));
     check(status[STATUS_BIST_BUSY] === 1'b0, $sformatf("%s: bist_busy with bist_done", what));
     memory_test_window = 1'b0;
+    memory_running     = 1'b0;
+    memory_done        = status[STATUS_BIST_DONE];
   endtask
 
   task automatic wait_bist_started(input string what);
@@ -1264,6 +1292,8 @@ module rqp_tb;
       polls++;
     end while (status[STATUS_BIST_BUSY] !== 1'b1 && polls < 40);
     check(status[STATUS_BIST_BUSY] === 1'b1, $sformatf("%s: bist_busy not seen (0x%08h)", what, status));
+    memory_running = 1'b1;
+    memory_done    = 1'b0;
   endtask
 
   // Loads a set and streams tokens after it, then waits for all of them
@@ -1574,18 +1604,403 @@ module rqp_tb;
   // ----------------------------------------------------------------
   // Resets
   // ----------------------------------------------------------------
-  task automatic check_after_reset(input string what, input logic enable, input int hidden);
+  // Every register of the map against the value the interface gives it.
+  // STATUS is judged once the resent pair has been taken, and ERROR under
+  // a mask, because an event caught in its crossing may be lost.
+  task automatic check_registers(input string what, input logic enable, input int hidden,
+                                 input logic [2:0] error, input logic [2:0] error_mask);
     logic [31:0] status;
+    logic [31:0] expected;
+    logic [31:0] caps;
+    logic        failed;
     int          polls;
+
     polls = 0;
     do begin
       read_status(status);
       polls++;
     end while (status[STATUS_APPLIED] !== 1'b1 && polls < 200);
-    check(status[STATUS_APPLIED] === 1'b1, $sformatf("%s: configuration not applied (0x%08h)", what, status));
-    check(status[STATUS_IDLE] === !enable, $sformatf("%s: STATUS.idle %b with enable %b", what, status[STATUS_IDLE], enable));
-    apb_expect(ADDR_CTRL, {31'd0, enable}, 32'h0000_0001, 1'b0, {what, ": CTRL"});
-    apb_expect(ADDR_HIDDEN, 32'(hidden), 32'h0000_3FFF, 1'b0, {what, ": HIDDEN"});
+    expected = {26'd0, memory_done, memory_done, memory_running, active_valid || pending_valid, !enable, 1'b1};
+    check(status === expected, $sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
+
+    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, {what, ": ID"});
+    apb_read(ADDR_CAPS, caps, failed);
+    check(!failed && caps[31:8] === 24'h000044 && (caps[7:0] === 8'd16 || caps[7:0] === 8'd8),
+          $sformatf("%s: CAPS 0x%08h", what, caps));
+    apb_expect(ADDR_CTRL, {31'd0, enable}, 32'hFFFF_FFFF, 1'b0, {what, ": CTRL"});
+    apb_expect(ADDR_HIDDEN, 32'(hidden), 32'hFFFF_FFFF, 1'b0, {what, ": HIDDEN"});
+    apb_expect(ADDR_ERROR, {29'd0, error}, {29'h1FFF_FFFF, error_mask}, 1'b0, {what, ": ERROR"});
+    apb_expect(ADDR_BIST_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, {what, ": BIST_CTRL"});
+    apb_expect(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, 1'b0, {what, ": BIST_FAIL"});
+  endtask
+
+  task automatic check_after_reset(input string what, input logic enable, input int hidden);
+    check_registers(what, enable, hidden, 3'b000, 3'b111);
+  endtask
+
+  // ----------------------------------------------------------------
+  // Crossings against each reset
+  // ----------------------------------------------------------------
+  // Resets of the settled sweep start at 16 points 0.625 ns apart after a
+  // pclk rise.
+  localparam int  OFFSET_STEPS   = 16;
+  localparam real OFFSET_STEP_NS = PCLK_PERIOD / OFFSET_STEPS;
+  localparam real OFFSET_LEAD_NS = 0.31;
+
+  // Reset starts in clk cycles from the cycle in which the scale of the
+  // token with the event leaves, so that they cover the toggle flip and
+  // the two synchronizer stages behind it.
+  localparam int TOGGLE_FIRST = -13;
+  localparam int TOGGLE_STEPS = 20;
+
+  // Reset starts in clk cycles from the pclk rise that raises the
+  // memory-test request, up to the return of its acknowledge to 0
+  localparam int START_FIRST    = -4;
+  localparam int START_STEPS    = 64;
+  localparam int ACCEPTED_PITCH = 3;
+
+  // Reset starts in clk cycles from the end of a memory test
+  localparam int END_FIRST = -8;
+  localparam int END_STEPS = 8;
+  localparam int END_PITCH = 6;
+
+  // A running test is used for a refused start only while it has this many
+  // cycles behind it, so that it cannot end during the step.
+  localparam int TEST_REUSE_CYCLES = 900;
+
+  // Tokens of the special case: two with a scale of 0, then two with an
+  // infinity or NaN
+  localparam int ZERO_TOKEN    = 0;
+  localparam int SPECIAL_TOKEN = 2;
+
+  function automatic string reset_name(input int kind);
+    return kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both resets");
+  endfunction
+
+  // The sources are idle here, so the reset leaves them alone. The task
+  // returns as the reset ends, and an access called then starts in the
+  // first pclk cycle after it.
+  task automatic pulse_reset(input int kind);
+    if (kind != 1)
+      rst_n = 1'b0;
+    if (kind != 0)
+      presetn = 1'b0;
+    #(reset_ns);
+    rst_n   = 1'b1;
+    presetn = 1'b1;
+  endtask
+
+  task automatic clear_errors(input string what);
+    apb_write(ADDR_ERROR, 32'h0000_0007, 4'b0001, 1'b0, what);
+    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, {what, ", read back"});
+    zero_expected = 1'b0;
+  endtask
+
+  task automatic event_set_ready(input int slot);
+    if ((active_valid && active_slot == slot) || (pending_valid && pending_slot == slot))
+      return;
+    coef_send(slot, 0, 1);
+    wait_coef_done(4000, "set of the event tokens");
+  endtask
+
+  task automatic memory_test(input string what);
+    logic [31:0] status;
+    apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, what);
+    wait_bist_started(what);
+    model_discard_sets();
+    wait_bist_done(what, status);
+    check(status[STATUS_BIST_PASS] === 1'b1, $sformatf("%s: STATUS.pass 0 (0x%08h)", what, status));
+  endtask
+
+  // ERROR read in the first pclk cycle after the reset. The full check
+  // reads it again more than 20 pclk periods later.
+  task automatic error_after_reset(input string what, input logic [2:0] expected, input logic [2:0] mask,
+                                   output logic [2:0] seen);
+    logic [31:0] data;
+    logic        failed;
+    apb_read(ADDR_ERROR, data, failed);
+    seen = data[2:0];
+    check(!failed && data[31:3] === 29'd0 && (data[2:0] & mask) === (expected & mask),
+          $sformatf("%s: first access read ERROR 0x%08h, expected 0x%0h under mask 0x%0h", what, data, expected, mask));
+  endtask
+
+  // ----------------------------------------------------------------
+  // Settled crossings at 16 offsets
+  // ----------------------------------------------------------------
+  // Before each reset both toggles have flipped once (odd) or twice
+  // (even), a memory-test start has been refused, and a set is active.
+  // The odd case clears ERROR first, so any bit after rst_n alone is a
+  // false event, and the even case keeps all three bits, which rst_n alone
+  // must not clear.
+  task automatic offset_step(input int slot, input int kind, input int offset, input bit odd);
+    string      what;
+    logic [2:0] expected;
+    logic [2:0] seen;
+    int         admitted;
+
+    what = $sformatf("%s at offset %0d, %s events", reset_name(kind), offset, odd ? "odd" : "even");
+    event_set_ready(slot);
+    admitted = tokens_admitted;
+    act_send(slot, odd ? ZERO_TOKEN + 1 : ZERO_TOKEN, odd ? 2 : 4);
+    wait_admitted(admitted + 1, 4000, what);
+    apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": start while busy"});
+    wait_drained(6 * case_d[slot] + 4000, what);
+    repeat (8) @(posedge pclk);
+    apb_expect(ADDR_ERROR, 32'h0000_0007, 32'hFFFF_FFFF, 1'b0, {what, ": ERROR before the reset"});
+    memory_test_window = 1'b0;
+    if (odd)
+      clear_errors({what, ": clear before the reset"});
+    expected = (kind == 0 && !odd) ? 3'b111 : 3'b000;
+
+    @(posedge pclk);
+    #(OFFSET_LEAD_NS + offset * OFFSET_STEP_NS);
+    pulse_reset(kind);
+    error_after_reset(what, expected, 3'b111, seen);
+    check_registers(what, kind == 0, kind == 0 ? case_d[slot] : HIDDEN_RESET, expected, 3'b111);
+    if (expected != 3'b000)
+      clear_errors({what, ": clear after the reset"});
+    if (kind != 0)
+      configure(case_d[slot], 1'b1);
+  endtask
+
+  task automatic offset_sweep(input int slot, input int kind);
+    group_begin($sformatf("%s at %0d offsets, crossings settled", reset_name(kind), OFFSET_STEPS));
+    memory_test("memory test before the offsets");
+    for (int offset = 0; offset < OFFSET_STEPS; offset++) begin
+      offset_step(slot, kind, offset, 1'b1);
+      offset_step(slot, kind, offset, 1'b0);
+    end
+    group_end();
+  endtask
+
+  // ----------------------------------------------------------------
+  // Event toggles in flight
+  // ----------------------------------------------------------------
+  // Even steps send one event token, so the toggle rises in flight. Odd
+  // steps send two, the first settled, cleared and judged, so the toggle
+  // falls in flight. After rst_n alone the flag may hold either value,
+  // because an event that reaches the pclk side with the reset is dropped
+  // with it, and which one arrives first depends on the phase of the two
+  // clocks. The flag must then hold still, and the other two bits stay 0.
+  // presetn clears the flag, and an event lost to the core's handshake
+  // reset never reappears.
+  task automatic toggle_sweep(input int slot, input int kind, input bit special);
+    string      name;
+    string      what;
+    int         flag;
+    int         token;
+    int         lead [2];
+    int         kept [2];
+    int         lost [2];
+    string      pattern [2];
+    int         taken;
+    int         count;
+    longint     target;
+    real        scale_time;
+    logic [2:0] seen;
+    logic [2:0] mask;
+
+    name  = special ? "ERROR.special" : "ERROR.zero";
+    flag  = special ? ERROR_SPECIAL : ERROR_ZERO;
+    token = special ? SPECIAL_TOKEN + 1 : ZERO_TOKEN + 1;
+    group_begin($sformatf("%s across the %s toggle", reset_name(kind), special ? "special" : "zero"));
+
+    // Scale of the last token after its last beat, with no reset
+    for (int pair = 0; pair < 2; pair++) begin
+      event_set_ready(slot);
+      act_send(slot, token - pair, 1 + pair);
+      wait_drained(4 * case_d[slot] + 4000, "calibration tokens");
+      lead[pair] = int'(last_scale_cycle - last_act_cycle);
+      kept[pair]    = 0;
+      lost[pair]    = 0;
+      pattern[pair] = "";
+      repeat (8) @(posedge pclk);
+      apb_expect(ADDR_ERROR, 32'(1 << flag), 32'hFFFF_FFFF, 1'b0, {name, " after the calibration tokens"});
+      clear_errors("clear after the calibration tokens");
+    end
+    $display("  scale leaves %0d and %0d cycles after the last beat", lead[0], lead[1]);
+
+    for (int step = 0; step < TOGGLE_STEPS; step++) begin
+      int pair;
+      int offset;
+      pair   = step % 2;
+      offset = TOGGLE_FIRST + step;
+      what   = $sformatf("%s %0d cycles from the scale, %s in flight", reset_name(kind), offset,
+                         pair ? "second event" : "first event");
+      event_set_ready(slot);
+      taken = scales_out;
+      act_send(slot, token - pair, 1 + pair);
+      if (pair) begin
+        wait (scales_out != taken);
+        scale_time = $realtime;
+        repeat (8) @(posedge pclk);
+        apb_expect(ADDR_ERROR, 32'(1 << flag), 32'hFFFF_FFFF, 1'b0, {what, ": first event"});
+        clear_errors({what, ": clear of the first event"});
+      end
+      wait_act_done(2 * case_d[slot] + 4000, what);
+      target = last_act_cycle + lead[pair] + offset;
+      check(cycle < target, $sformatf("bench: %s reached at cycle %0d, after its target %0d", what, cycle, target));
+      while (cycle < target)
+        @(posedge clk);
+      if (offset > 0)
+        check(last_scale_cycle == last_act_cycle + lead[pair],
+              $sformatf("bench: %s, scale left %0d cycles after the last beat", what, last_scale_cycle - last_act_cycle));
+      #0.13;
+      pulse_reset(kind);
+
+      mask = kind == 0 ? ~3'(1 << flag) : 3'b111;
+      error_after_reset(what, 3'b000, mask, seen);
+      if (seen[flag] === 1'b1)
+        kept[pair]++;
+      else
+        lost[pair]++;
+      pattern[pair] = {pattern[pair], seen[flag] === 1'b1 ? "1" : "0"};
+      check_registers(what, kind == 0, kind == 0 ? case_d[slot] : HIDDEN_RESET, seen, 3'b111);
+      if (seen != 3'b000)
+        clear_errors({what, ": clear after the reset"});
+      if (kind != 0)
+        configure(case_d[slot], 1'b1);
+    end
+
+    // A last event crosses whole after the sweep
+    event_set_ready(slot);
+    act_send(slot, token, 1);
+    wait_drained(3 * case_d[slot] + 4000, "token after the sweep");
+    repeat (8) @(posedge pclk);
+    apb_expect(ADDR_ERROR, 32'(1 << flag), 32'hFFFF_FFFF, 1'b0, {name, " after the sweep"});
+    clear_errors("clear after the sweep");
+    $display("  %s from %0d cycles in steps of 2: first event %s, second event %s",
+             name, TOGGLE_FIRST, pattern[0], pattern[1]);
+    // The first starts reset the core before the event and the last come
+    // after the toggle has crossed, so both outcomes must appear.
+    if (kind == 0) begin
+      check(lost[0] > 0 && lost[1] > 0, "case not reached: no reset start came before the event");
+      check(kept[0] > 0 && kept[1] > 0,
+            $sformatf("%s of an event lost by every reset start up to %0d cycles after its scale left",
+                      name, TOGGLE_FIRST + TOGGLE_STEPS - 1));
+    end
+    group_end();
+  endtask
+
+  // ----------------------------------------------------------------
+  // Memory-test start in flight
+  // ----------------------------------------------------------------
+  // A refused start meets a test that is still running, an accepted one
+  // an idle core. The registers stay at CTRL = 0 and HIDDEN = 4096, the
+  // values presetn gives them. After rst_n alone ERROR.refused may hold
+  // either value, because the core reset clears the acknowledge and the
+  // result it holds while they cross.
+  longint test_cycle_started;
+
+  task automatic start_step(input int kind, input bit refused, input int offset, inout string pattern);
+    string       what;
+    real         raised;
+    logic [2:0]  seen;
+    logic [2:0]  mask;
+    logic [31:0] status;
+
+    what = $sformatf("%s %0d cycles from a %s start", reset_name(kind), offset, refused ? "refused" : "accepted");
+    if (memory_running && (!refused || cycle - test_cycle_started > TEST_REUSE_CYCLES))
+      wait_bist_done({what, ": earlier test"}, status);
+    if (refused && !memory_running) begin
+      apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": test to refuse against"});
+      wait_bist_started({what, ": test to refuse against"});
+      model_discard_sets();
+      test_cycle_started = cycle;
+    end
+
+    // The design takes the write at the third pclk rise of the access
+    @(posedge pclk);
+    raised = $realtime + 3.0 * PCLK_PERIOD;
+    fork
+      apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": start"});
+      begin
+        #(raised - $realtime + offset * period_ns + 0.13);
+        pulse_reset(kind);
+      end
+    join
+
+    mask = (kind == 0 && refused) ? 3'b101 : 3'b111;
+    error_after_reset(what, 3'b000, mask, seen);
+    pattern = {pattern, seen[ERROR_REFUSED] === 1'b1 ? "1" : "0"};
+
+    // presetn alone leaves the core running, and an accepted start that
+    // reached it runs a test
+    if (kind == 1 && !memory_running) begin
+      repeat (4) @(posedge pclk);
+      read_status(status);
+      if (status[STATUS_BIST_BUSY] === 1'b1) begin
+        memory_running = 1'b1;
+        memory_done    = 1'b0;
+      end
+    end
+    if (!memory_running)
+      memory_test_window = 1'b0;
+
+    check_registers(what, 1'b0, HIDDEN_RESET, seen, 3'b111);
+    if (seen != 3'b000)
+      clear_errors({what, ": clear after the reset"});
+  endtask
+
+  task automatic start_sweep(input int kind, input bit refused);
+    string pattern;
+    pattern = "";
+    group_begin($sformatf("%s across a %s memory-test start", reset_name(kind), refused ? "refused" : "accepted"));
+    for (int offset = START_FIRST; offset < START_FIRST + START_STEPS; offset += refused ? 1 : ACCEPTED_PITCH)
+      start_step(kind, refused, offset, pattern);
+    $display("  ERROR.refused from %0d cycles: %s", START_FIRST, pattern);
+    if (kind == 0 && refused)
+      check(pattern[0] == "0" && pattern[pattern.len() - 1] == "1",
+            "case not reached: the sweep does not span the whole handshake");
+    if (memory_running) begin
+      logic [31:0] status;
+      wait_bist_done("test after the sweep", status);
+    end
+    group_end();
+  endtask
+
+  // ----------------------------------------------------------------
+  // End of a memory test in flight
+  // ----------------------------------------------------------------
+  // The end is taken from the rise of coef_ready, which the test holds
+  // low. presetn alone lets the test finish, and the done bit and the fail
+  // bits are taken again from the core after it.
+  task automatic end_sweep(input int kind);
+    longint      written;
+    int          length;
+    logic [31:0] status;
+    logic [2:0]  seen;
+
+    group_begin($sformatf("%s across the end of a memory test", reset_name(kind)));
+    apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, "calibration test");
+    written = cycle;
+    wait_bist_started("calibration test");
+    model_discard_sets();
+    wait_bist_done("calibration test", status);
+    length = int'(coef_ready_rise_cycle - written);
+    $display("  coef_ready rises %0d cycles after the start is written", length);
+
+    for (int step = 0; step < END_STEPS; step++) begin
+      string what;
+      int    offset;
+      offset = END_FIRST + step * END_PITCH;
+      what   = $sformatf("%s %0d cycles from the end of a test", reset_name(kind), offset);
+      apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": start"});
+      written = cycle;
+      wait_bist_started(what);
+      model_discard_sets();
+      while (cycle < written + length + offset)
+        @(posedge clk);
+      #0.13;
+      pulse_reset(kind);
+      error_after_reset(what, 3'b000, 3'b111, seen);
+      if (kind == 1)
+        wait_bist_done({what, ": test over presetn"}, status);
+      else
+        memory_test_window = 1'b0;
+      check_registers(what, 1'b0, HIDDEN_RESET, 3'b000, 3'b111);
+    end
+    group_end();
   endtask
 
   task automatic test_resets();
@@ -1596,8 +2011,10 @@ module rqp_tb;
     int          polls;
     realtime     reset_start;
     string       kinds [3];
+    int          event_slot;
 
     load_case("resets", slot);
+    load_case("special", event_slot);
     length = case_d[slot] / 4;
     power_on();
     configure(case_d[slot], 1'b1);
@@ -1708,6 +2125,32 @@ module rqp_tb;
       check(tokens_out == count_before + 1, $sformatf("%s sweep: token did not leave", kinds[kind]));
       group_end();
     end
+
+    // Every crossing between clk and pclk against each reset
+    check(case_d[event_slot] == case_d[slot] && case_special[event_slot][3:0] == 4'b1100
+          && scale_mem[case_scale_base[event_slot] + ZERO_TOKEN] == 16'h0000
+          && scale_mem[case_scale_base[event_slot] + ZERO_TOKEN + 1] == 16'h0000,
+          "bench: special case without two scales of 0 and then two Inf or NaN tokens");
+    for (int kind = 0; kind < 3; kind++)
+      offset_sweep(event_slot, kind);
+    for (int kind = 0; kind < 3; kind++) begin
+      toggle_sweep(event_slot, kind, 1'b1);
+      toggle_sweep(event_slot, kind, 1'b0);
+    end
+
+    apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable before the memory-test sweeps");
+    wait_applied("disable before the memory-test sweeps");
+    apb_write(ADDR_HIDDEN, 32'(HIDDEN_RESET), 4'hF, 1'b0, "HIDDEN reset value");
+    wait_applied("HIDDEN reset value");
+    for (int kind = 0; kind < 3; kind++) begin
+      start_sweep(kind, 1'b1);
+      start_sweep(kind, 1'b0);
+      end_sweep(kind);
+    end
+
+    // No scale of 0 is left in flight, so ERROR.zero is predicted again
+    clear_errors("clear at the end of the sweeps");
+    zero_unknown = 1'b0;
   endtask
 
   // ----------------------------------------------------------------
@@ -2418,7 +2861,7 @@ module rqp_tb;
     seed = 32'(seed_value);
     random_state = 32'd0;
     if (test_name == "resets")
-      watchdog_us = 250.0;
+      watchdog_us = 2000.0;
     else if (test_name == "random")
       watchdog_us = 200.0;
     else
