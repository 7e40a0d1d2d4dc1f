// ------------------------------------------------------------------
// rqp_tb.sv  Self-checking top-level testbench of rqp_top
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_tb;

  // ================================================================
  // Register map
  // ================================================================
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CAPS      = 12'h004;
  localparam logic [11:0] ADDR_CTRL      = 12'h008;
  localparam logic [11:0] ADDR_HIDDEN    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_ERROR     = 12'h014;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h018;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h01C;
  localparam logic [11:0] ADDR_UNMAPPED  = 12'h020;

  localparam logic [31:0] ID_VALUE       = 32'h5251_5003;
  localparam logic [7:0]  ID_REVISION    = 8'h03;
  localparam int          HIDDEN_RESET   = 4096;

  localparam int ERROR_SPECIAL = 0;
  localparam int ERROR_REFUSED = 1;
  localparam int ERROR_ZERO    = 2;

  localparam int STATUS_APPLIED    = 0;
  localparam int STATUS_IDLE       = 1;
  localparam int STATUS_SET_ACTIVE = 2;
  localparam int STATUS_BIST_BUSY  = 3;
  localparam int STATUS_BIST_DONE  = 4;
  localparam int STATUS_BIST_PASS  = 5;

  // ================================================================
  // Bench limits
  // ================================================================
  localparam int SET_BEATS   = 1024;
  localparam int OPEN_LIMIT  = 4;
  localparam int ACT_WORDS   = 16384;
  localparam int COEF_WORDS  = 8192;
  localparam int OUT_WORDS   = 8192;
  localparam int SCALE_WORDS = 256;
  localparam int MAX_CASES   = 4;
  localparam int MAX_TOKENS  = 64;
  localparam int SWEEP_STEPS = 72;
  localparam int QUIET_LIMIT = 8000;

  // Takes of the full scale FIFO are swept over this window of cycles after
  // a token's last input beat, which holds the entry of its scale.
  localparam int SCALE_SWEEP_FIRST = 260;
  localparam int SCALE_SWEEP_STEPS = 32;

  // A port is judged from this many clk edges after its reset is asserted,
  // which covers the two-stage reset synchronizer and one pipeline stage.
  localparam int RESET_GRACE_CLK  = 6;
  localparam int RESET_GRACE_PCLK = 4;

  // ================================================================
  // Clocks and resets
  // ================================================================
  real  period_ns;
  real  reset_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk runs at 10 ns with an offset that never lines up with clk
  localparam real     PCLK_PERIOD     = 10.0;
  localparam real     PCLK_OFFSET     = 3.217;
  localparam real     PCLK_FIRST_RISE = PCLK_OFFSET + PCLK_PERIOD / 2.0;

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // First pclk rise strictly after a time, half a time step allowed
  function automatic real next_pclk_rise(input real after);
    return PCLK_FIRST_RISE + PCLK_PERIOD * ($floor((after - PCLK_FIRST_RISE + 0.0005) / PCLK_PERIOD) + 1.0);
  endfunction

  // The design's own assertions stay off until the first reset has reached
  // every register, because a netlist run may start from any state.
  initial begin
    $assertoff;
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  // ================================================================
  // Design ports
  // ================================================================
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic [63:0]  act_data;
  logic         act_valid;
  logic         act_ready;
  logic [127:0] coef_data;
  logic         coef_valid;
  logic         coef_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_last;
  logic [15:0]  scale_data;
  logic         scale_valid;
  logic         scale_ready;

  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  rqp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (pprot),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .act_data    (act_data),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .scale_data  (scale_data),
    .scale_valid (scale_valid),
    .scale_ready (scale_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ================================================================
  // Vector memories and case table
  // ================================================================
  logic [63:0]  act_mem   [ACT_WORDS];
  logic [127:0] coef_mem  [COEF_WORDS];
  logic [127:0] out_mem   [OUT_WORDS];
  logic [15:0]  scale_mem [SCALE_WORDS];

  string case_name       [MAX_CASES];
  int    case_d          [MAX_CASES];
  int    case_tokens     [MAX_CASES];
  int    case_sets       [MAX_CASES];
  int    case_special    [MAX_CASES];
  int    case_act_base   [MAX_CASES];
  int    case_coef_base  [MAX_CASES];
  int    case_out_base   [MAX_CASES];
  int    case_scale_base [MAX_CASES];
  int    case_link       [MAX_CASES];
  int    case_count;
  int    act_top;
  int    coef_top;
  int    out_top;
  int    scale_top;

  initial begin
    case_count = 0;
    act_top    = 0;
    coef_top   = 0;
    out_top    = 0;
    scale_top  = 0;
  end

  // ================================================================
  // Stream sources and array model
  // ================================================================
  logic [31:0] seed;

  logic        act_restart;
  logic [31:0] act_restart_index;
  logic [31:0] act_limit;
  logic        act_freeze;
  logic [9:0]  act_gap;
  logic [7:0]  act_pace;
  logic [31:0] act_index;

  logic        coef_restart;
  logic [31:0] coef_restart_index;
  logic [31:0] coef_limit;
  logic        coef_freeze;
  logic [9:0]  coef_gap;
  logic [31:0] coef_index;

  logic        out_stall;
  logic        scale_stall;
  logic [9:0]  out_gap;
  logic [9:0]  scale_gap;
  logic        scale_after_words;

  initial begin
    seed               = 32'd1;
    act_restart        = 1'b0;
    act_restart_index  = 32'd0;
    act_limit          = 32'd0;
    act_freeze         = 1'b0;
    act_gap            = 10'd0;
    act_pace           = 8'd0;
    coef_restart       = 1'b0;
    coef_restart_index = 32'd0;
    coef_limit         = 32'd0;
    coef_freeze        = 1'b0;
    coef_gap           = 10'd0;
    out_stall          = 1'b0;
    scale_stall        = 1'b0;
    out_gap            = 10'd0;
    scale_gap          = 10'd0;
    scale_after_words  = 1'b0;
  end

  rqp_stream_source u_act_source (
    .clk           (clk),
    .seed          (seed ^ 32'h1234_5678),
    .restart       (act_restart),
    .restart_index (act_restart_index),
    .limit         (act_limit),
    .freeze        (act_freeze),
    .gap_permille  (act_gap),
    .pace          (act_pace),
    .ready         (act_ready),
    .index         (act_index),
    .valid         (act_valid)
  );

  rqp_stream_source u_coef_source (
    .clk           (clk),
    .seed          (seed ^ 32'h9E37_79B9),
    .restart       (coef_restart),
    .restart_index (coef_restart_index),
    .limit         (coef_limit),
    .freeze        (coef_freeze),
    .gap_permille  (coef_gap),
    .pace          (8'd0),
    .ready         (coef_ready),
    .index         (coef_index),
    .valid         (coef_valid)
  );

  assign act_data  = act_mem[act_index % ACT_WORDS];
  assign coef_data = coef_mem[coef_index % COEF_WORDS];

  rqp_array_model u_array (
    .clk                (clk),
    .clear              (!rst_n),
    .seed               (seed ^ 32'h0BAD_CAFE),
    .out_stall          (out_stall),
    .scale_stall        (scale_stall),
    .out_gap_permille   (out_gap),
    .scale_gap_permille (scale_gap),
    .scale_after_words  (scale_after_words),
    .out_valid          (out_valid),
    .out_last           (out_last),
    .scale_valid        (scale_valid),
    .out_ready          (out_ready),
    .scale_ready        (scale_ready)
  );

  rqp_apb_master u_apb (
    .pclk    (pclk),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ================================================================
  // Checking and reporting
  // ================================================================
  int    errors;
  int    checks;
  int    group_errors;
  int    group_checks;
  string group_name;
  string test_name;

  initial begin
    errors       = 0;
    checks       = 0;
    group_errors = 0;
    group_checks = 0;
    group_name   = "";
  end

  // A fault also counts as a check, so the failed count never exceeds the checks.
  // Each group prints its own first faults, so a fault repeated by every
  // step of one sweep does not hide those of the next.
  function automatic void fail(input string message);
    checks++;
    group_checks++;
    errors++;
    group_errors++;
    if (group_errors <= 4)
      $display("MISMATCH %.3f ns [%s] %s", $realtime, group_name, message);
  endfunction

  function automatic void check(input bit ok, input string message);
    if (ok) begin
      checks++;
      group_checks++;
    end else begin
      fail(message);
    end
  endfunction

  function automatic void group_begin(input string name);
    group_name   = name;
    group_errors = 0;
    group_checks = 0;
  endfunction

  function automatic void group_end();
    if (group_errors == 0)
      $display("check %-28s ok     (%0d checks)", group_name, group_checks);
    else
      $display("check %-28s FAILED (%0d of %0d checks)", group_name, group_errors, group_checks);
  endfunction

  task automatic finish_bench();
    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // ================================================================
  // Watchdog
  // ================================================================
  real watchdog_us = 120.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("MISMATCH %.3f ns watchdog expired in group [%s]", $realtime, group_name);
    checks++;
    errors++;
    finish_bench();
  end

  // ================================================================
  // Port-order model
  // ================================================================
  typedef struct packed {
    logic [7:0]  slot;
    logic [15:0] token;
    logic [7:0]  set;
  } token_entry_t;

  token_entry_t out_queue[$];
  token_entry_t scale_queue[$];

  longint cycle;
  bit     model_on;
  int     core_reset_edges;
  int     apb_reset_edges;

  bit     active_valid;
  int     active_slot;
  int     active_set;
  bit     pending_valid;
  int     pending_slot;
  int     pending_set;
  longint pending_cycle;
  int     coef_count;

  int     act_in_token;
  int     act_token_length;
  int     open_tokens;
  int     open_max;
  int     out_beat;
  int     tokens_admitted;
  int     tokens_out;
  int     scales_out;
  int     sets_completed;
  int     full_stall_cycles;

  bit     scale_ready_dropped;
  bit     hold_armed;
  logic   held_out_valid;
  logic   held_out_ready;
  logic   held_out_last;
  logic [127:0] held_out_data;
  logic   held_scale_valid;
  logic   held_scale_ready;
  logic [15:0]  held_scale_data;

  longint last_act_cycle;
  longint last_scale_cycle;
  longint last_transfer_cycle;
  longint last_coef_cycle;
  longint last_set_cycle;
  longint last_claim_cycle;
  longint first_beat_cycle [MAX_TOKENS];
  int     first_beat_set   [MAX_TOKENS];
  longint out_last_cycle   [MAX_TOKENS];

  // ERROR.zero as the expected scales predict it. A reset that meets a
  // scale of 0 still crossing to pclk may lose its event, so the flag is
  // then no longer predicted.
  localparam real ZERO_LATENCY_NS = 8.0 * PCLK_PERIOD;

  bit     zero_expected;
  bit     zero_unknown;
  int     zero_scales;
  real    zero_scale_time;

  initial begin
    zero_expected   = 1'b0;
    zero_unknown    = 1'b0;
    zero_scales     = 0;
    zero_scale_time = -ZERO_LATENCY_NS;
  end

  function automatic bit zero_in_flight();
    foreach (scale_queue[index])
      if (expected_scale(scale_queue[index]) == 16'h0000)
        return 1'b1;
    return $realtime - zero_scale_time < ZERO_LATENCY_NS;
  endfunction

  // STATUS.done as the ports predict it, cleared by a core reset. The
  // coefficient port opens again when a memory test ends, so its rising
  // ready marks the end of the test.
  bit     memory_done;
  bit     memory_running;
  logic   coef_ready_last;
  longint coef_ready_rise_cycle;

  initial begin
    memory_done           = 1'b0;
    memory_running        = 1'b0;
    coef_ready_last       = 1'b0;
    coef_ready_rise_cycle = 0;
  end

  initial begin
    cycle            = 0;
    model_on         = 1'b0;
    core_reset_edges = 0;
    apb_reset_edges  = 0;
    hold_armed       = 1'b0;
    model_clear();
  end

  function automatic void model_discard_sets();
    active_valid  = 1'b0;
    active_slot   = 0;
    active_set    = 0;
    pending_valid = 1'b0;
    pending_slot  = 0;
    pending_set   = 0;
    pending_cycle = 0;
    coef_count    = 0;
  endfunction

  function automatic void model_clear();
    model_discard_sets();
    out_queue.delete();
    scale_queue.delete();
    act_in_token      = 0;
    act_token_length  = 0;
    open_tokens       = 0;
    open_max          = 0;
    out_beat          = 0;
    tokens_admitted   = 0;
    tokens_out        = 0;
    scales_out        = 0;
    sets_completed    = 0;
    full_stall_cycles = 0;
    scale_ready_dropped = 1'b0;
    last_act_cycle    = 0;
    last_scale_cycle  = 0;
    last_transfer_cycle = cycle;
    last_coef_cycle   = 0;
    last_set_cycle    = 0;
    last_claim_cycle  = 0;
  endfunction

  function automatic int act_slot_of(input int index);
    for (int slot = 0; slot < case_count; slot++)
      if (index >= case_act_base[slot] && index < case_act_base[slot] + case_tokens[slot] * case_d[slot] / 4)
        return slot;
    return -1;
  endfunction

  function automatic int coef_slot_of(input int index);
    for (int slot = 0; slot < case_count; slot++)
      if (index >= case_coef_base[slot] && index < case_coef_base[slot] + case_sets[slot] * SET_BEATS)
        return slot;
    return -1;
  endfunction

  function automatic bit sets_shared(input int slot, input int set_slot);
    return slot == set_slot || case_link[slot] == set_slot || case_link[set_slot] == slot;
  endfunction

  function automatic logic [127:0] expected_beat(input token_entry_t entry, input int beat);
    int slot;
    int beats;
    slot  = int'(entry.slot);
    beats = case_d[slot] / 32;
    return out_mem[case_out_base[slot] + (int'(entry.set) * case_tokens[slot] + int'(entry.token)) * beats + beat];
  endfunction

  function automatic logic [15:0] expected_scale(input token_entry_t entry);
    int slot;
    slot = int'(entry.slot);
    return scale_mem[case_scale_base[slot] + int'(entry.set) * case_tokens[slot] + int'(entry.token)];
  endfunction

  // ----------------------------------------------------------------
  // Coefficient port
  // ----------------------------------------------------------------
  function automatic void model_coef_beat();
    int slot;
    int offset;
    slot = coef_slot_of(int'(coef_index));
    if (slot < 0) begin
      fail($sformatf("bench: coefficient index %0d outside every case", coef_index));
      return;
    end
    offset = int'(coef_index) - case_coef_base[slot];
    if (offset % SET_BEATS != coef_count)
      fail($sformatf("bench: coefficient beat %0d offered as port beat %0d", offset % SET_BEATS, coef_count));
    if (pending_valid)
      fail("coef beat accepted while a completed set is still unclaimed");
    last_coef_cycle = cycle;
    coef_count++;
    if (coef_count == SET_BEATS) begin
      coef_count     = 0;
      pending_valid  = 1'b1;
      pending_slot   = slot;
      pending_set    = offset / SET_BEATS;
      pending_cycle  = cycle;
      last_set_cycle = cycle;
      sets_completed++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Activation port
  // ----------------------------------------------------------------
  function automatic void model_act_beat();
    int           slot;
    int           offset;
    int           length;
    int           token;
    int           beat;
    token_entry_t entry;

    slot = act_slot_of(int'(act_index));
    if (slot < 0) begin
      fail($sformatf("bench: activation index %0d outside every case", act_index));
      return;
    end
    offset = int'(act_index) - case_act_base[slot];
    length = case_d[slot] / 4;
    token  = offset / length;
    beat   = offset % length;
    last_act_cycle = cycle;

    if (act_in_token != 0) begin
      if (beat != act_in_token)
        fail($sformatf("bench: activation beat %0d offered as token beat %0d", beat, act_in_token));
    end else begin
      if (beat != 0)
        fail($sformatf("bench: token starts at beat %0d", beat));
      if (pending_valid && cycle > pending_cycle) begin
        active_valid  = 1'b1;
        active_slot   = pending_slot;
        active_set    = pending_set;
        pending_valid = 1'b0;
        last_claim_cycle = cycle;
      end
      if (!active_valid)
        fail($sformatf("token %0d of %s accepted with no coefficient set", token, case_name[slot]));
      if (open_tokens >= OPEN_LIMIT)
        fail($sformatf("token %0d of %s admitted with %0d tokens open", token, case_name[slot], open_tokens));
      if (active_valid && !sets_shared(slot, active_slot))
        fail($sformatf("bench: token of %s meets a set of %s", case_name[slot], case_name[active_slot]));
      entry.slot     = 8'(slot);
      entry.token    = 16'(token);
      entry.set      = 8'(active_set);
      out_queue.push_back(entry);
      scale_queue.push_back(entry);
      if (tokens_admitted < MAX_TOKENS) begin
        first_beat_cycle[tokens_admitted] = cycle;
        first_beat_set[tokens_admitted]   = active_set;
      end
      tokens_admitted++;
      open_tokens++;
      if (open_tokens > open_max)
        open_max = open_tokens;
      act_token_length = length;
    end
    act_in_token = (act_in_token + 1 == act_token_length) ? 0 : act_in_token + 1;
  endfunction

  // ----------------------------------------------------------------
  // Scale port
  // ----------------------------------------------------------------
  function automatic void model_scale_beat();
    token_entry_t entry;
    logic [15:0]  expected;
    if (scale_queue.size() == 0) begin
      fail($sformatf("scale 0x%04h with no open token", scale_data));
      return;
    end
    entry    = scale_queue.pop_front();
    expected = expected_scale(entry);
    last_scale_cycle = cycle;
    check(scale_data === expected,
          $sformatf("scale of %s token %0d set %0d: seen 0x%04h, expected 0x%04h",
                    case_name[entry.slot], entry.token, entry.set, scale_data, expected));
    if (expected == 16'h0000) begin
      zero_expected   = 1'b1;
      zero_scales++;
      zero_scale_time = $realtime;
    end
    scales_out++;
    open_tokens--;
  endfunction

  // ----------------------------------------------------------------
  // INT4 output port
  // ----------------------------------------------------------------
  function automatic void model_out_beat();
    token_entry_t entry;
    logic [127:0] expected;
    int           beats;
    if (out_queue.size() == 0) begin
      fail("output beat with no token in flight");
      return;
    end
    entry    = out_queue[0];
    beats    = case_d[entry.slot] / 32;
    expected = expected_beat(entry, out_beat);
    if (out_beat == 0 && scale_ready_dropped)
      check(scales_out > tokens_out || scale_valid,
            $sformatf("first word of token %0d left with no scale queued", tokens_out));
    else if (out_beat == 0)
      check(scales_out > tokens_out,
            $sformatf("first word of token %0d left before its scale with scale_ready held at 1", tokens_out));
    check(out_data === expected,
          $sformatf("%s token %0d set %0d beat %0d: seen %032h, expected %032h",
                    case_name[entry.slot], entry.token, entry.set, out_beat, out_data, expected));
    check(out_last === (out_beat == beats - 1),
          $sformatf("%s token %0d beat %0d of %0d: out_last %b",
                    case_name[entry.slot], entry.token, out_beat, beats, out_last));
    out_beat++;
    if (out_beat == beats) begin
      void'(out_queue.pop_front());
      out_beat = 0;
      if (tokens_out < MAX_TOKENS)
        out_last_cycle[tokens_out] = cycle;
      tokens_out++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------
  // Beats taken while rst_n is low belong to lost tokens, so they only
  // count against the reset rule once the grace period has passed.
  always @(posedge clk) begin
    cycle++;
    if (coef_ready === 1'b1 && coef_ready_last !== 1'b1)
      coef_ready_rise_cycle = cycle;
    coef_ready_last = coef_ready;
    if (!rst_n) begin
      memory_done    = 1'b0;
      memory_running = 1'b0;
      core_reset_edges++;
      if (core_reset_edges >= RESET_GRACE_CLK) begin
        if (act_ready !== 1'b0)
          fail("act_ready not low during rst_n");
        if (coef_ready !== 1'b0)
          fail("coef_ready not low during rst_n");
        if (out_valid !== 1'b0)
          fail("out_valid not low during rst_n");
        if (scale_valid !== 1'b0)
          fail("scale_valid not low during rst_n");
      end
      if (model_on && zero_in_flight())
        zero_unknown = 1'b1;
      model_clear();
      hold_armed = 1'b0;
    end else begin
      core_reset_edges = 0;
      if (model_on) begin
        if (coef_valid && coef_ready)
          model_coef_beat();
        if (act_valid && act_ready)
          model_act_beat();
        if (scale_valid && scale_ready)
          model_scale_beat();
        if (out_valid && out_ready)
          model_out_beat();
        if (act_valid && !act_ready && open_tokens >= OPEN_LIMIT)
          full_stall_cycles++;
        if (!scale_ready)
          scale_ready_dropped = 1'b1;
        if ((act_valid && act_ready) || (coef_valid && coef_ready) || (out_valid && out_ready)
            || (scale_valid && scale_ready))
          last_transfer_cycle = cycle;
        check_output_hold();
      end
    end
  end

  // An offered beat or scale must stay unchanged until it is taken
  function automatic void check_output_hold();
    if (hold_armed && held_out_valid && !held_out_ready
        && (out_valid !== 1'b1 || out_data !== held_out_data || out_last !== held_out_last))
      fail($sformatf("output beat changed while waiting: valid %b last %b data %032h, was %032h",
                     out_valid, out_last, out_data, held_out_data));
    if (hold_armed && held_scale_valid && !held_scale_ready
        && (scale_valid !== 1'b1 || scale_data !== held_scale_data))
      fail($sformatf("scale changed while waiting: valid %b data 0x%04h, was 0x%04h",
                     scale_valid, scale_data, held_scale_data));
    hold_armed       = 1'b1;
    held_out_valid   = out_valid;
    held_out_ready   = out_ready;
    held_out_last    = out_last;
    held_out_data    = out_data;
    held_scale_valid = scale_valid;
    held_scale_ready = scale_ready;
    held_scale_data  = scale_data;
  endfunction

  always @(posedge pclk) begin
    if (!presetn) begin
      if (model_on && zero_in_flight())
        zero_unknown = 1'b1;
      zero_expected = 1'b0;
      apb_reset_edges++;
      if (apb_reset_edges >= RESET_GRACE_PCLK && pready !== 1'b0)
        fail("pready not low during presetn");
    end else begin
      apb_reset_edges = 0;
    end
  end

  // ================================================================
  // Case loading
  // ================================================================
  task automatic load_case(input string name, output int slot);
    logic [31:0] info [4];
    string       prefix;
    int          act_words;
    int          out_words;

    prefix = {"tests/cases/", name};
    info[0] = 32'd0;
    info[1] = 32'd0;
    info[2] = 32'd0;
    info[3] = 32'd0;
    $readmemh({prefix, "_info.hex"}, info);

    slot                  = case_count;
    case_count++;
    case_name[slot]       = name;
    case_d[slot]          = int'(info[0]);
    case_tokens[slot]     = int'(info[1]);
    case_sets[slot]       = int'(info[2]);
    case_special[slot]    = int'(info[3]);
    case_link[slot]       = slot;
    act_words             = case_tokens[slot] * case_d[slot] / 4;
    out_words             = case_tokens[slot] * case_d[slot] / 32;

    if (case_d[slot] < 1024 || case_d[slot] % 128 != 0 || case_tokens[slot] < 1 || case_sets[slot] < 1
        || act_top + act_words > ACT_WORDS || coef_top + case_sets[slot] * SET_BEATS > COEF_WORDS
        || out_top + case_sets[slot] * out_words > OUT_WORDS
        || scale_top + case_sets[slot] * case_tokens[slot] > SCALE_WORDS) begin
      fail($sformatf("bench: case %s unreadable or too large (d %0d, tokens %0d, sets %0d)",
                     name, case_d[slot], case_tokens[slot], case_sets[slot]));
      finish_bench();
    end

    case_act_base[slot]   = act_top;
    case_coef_base[slot]  = coef_top;
    case_out_base[slot]   = out_top;
    case_scale_base[slot] = scale_top;
    $readmemh({prefix, "_act.hex"}, act_mem, act_top, act_top + act_words - 1);
    $readmemh({prefix, "_coef.hex"}, coef_mem, coef_top, coef_top + case_sets[slot] * SET_BEATS - 1);
    for (int set = 0; set < case_sets[slot]; set++) begin
      $readmemh($sformatf("%s_out_s%0d.hex", prefix, set), out_mem,
                out_top + set * out_words, out_top + (set + 1) * out_words - 1);
      $readmemh($sformatf("%s_scale_s%0d.hex", prefix, set), scale_mem,
                scale_top + set * case_tokens[slot], scale_top + (set + 1) * case_tokens[slot] - 1);
    end
    act_top   += act_words;
    coef_top  += case_sets[slot] * SET_BEATS;
    out_top   += case_sets[slot] * out_words;
    scale_top += case_sets[slot] * case_tokens[slot];
    $display("case %-8s d %0d, %0d tokens, %0d sets", name, case_d[slot], case_tokens[slot], case_sets[slot]);
  endtask

  // ================================================================
  // Register access
  // ================================================================
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    logic completed;
    u_apb.access(1'b0, addr, 32'd0, 4'd0, data, error, completed);
    if (!completed)
      fail($sformatf("read of 0x%03h got no pready", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic expect_error, input string what);
    logic [31:0] unused;
    logic        error;
    logic        completed;
    if (addr == ADDR_BIST_CTRL && data[0] && strb[0])
      memory_test_window = 1'b1;
    u_apb.access(1'b1, addr, data, strb, unused, error, completed);
    check(completed, $sformatf("%s: write to 0x%03h got no pready", what, addr));
    check(error === expect_error, $sformatf("%s: write to 0x%03h pslverr %b, expected %b", what, addr, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input logic expect_error, input string what);
    logic [31:0] data;
    logic        error;
    apb_read(addr, data, error);
    check(error === expect_error, $sformatf("%s: read of 0x%03h pslverr %b, expected %b", what, addr, error, expect_error));
    check((data & mask) === (expected & mask),
          $sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
  endtask

  // Access whose access phase ends at the first pclk rise at or after
  // not_before that the requester can still reach. The requester drives
  // the setup phase at the next rise, and the design samples the access
  // phase two rises later.
  task automatic apb_access_at(input real not_before, input logic write, input logic [11:0] addr,
                               input logic [31:0] data, input logic [3:0] strb,
                               output logic [31:0] rdata, output real sampled, input string what);
    real  earliest;
    logic error;
    logic completed;
    earliest = next_pclk_rise($realtime) + 2.0 * PCLK_PERIOD;
    sampled  = next_pclk_rise(not_before - 0.001);
    if (sampled < earliest)
      sampled = earliest;
    if ($realtime < sampled - 3.0 * PCLK_PERIOD)
      #(sampled - 2.5 * PCLK_PERIOD - $realtime);
    u_apb.access(write, addr, data, strb, rdata, error, completed);
    check(completed && !error, $sformatf("%s: access to 0x%03h completed %b, pslverr %b", what, addr, completed, error));
    check($realtime > sampled + PCLK_PERIOD - 0.01 && $realtime < sampled + PCLK_PERIOD + 0.01,
          $sformatf("bench: %s sampled before %.3f ns, intended at %.3f ns", what, $realtime - PCLK_PERIOD, sampled));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    check(!error, "STATUS read without pslverr");
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int budget, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[bit_index] !== value && polls < budget);
    check(status[bit_index] === value, $sformatf("%s: STATUS bit %0d not %b after %0d reads (0x%08h)",
                                                 what, bit_index, value, polls, status));
  endtask

  task automatic wait_applied(input string what);
    wait_status(STATUS_APPLIED, 1'b1, 200, what);
  endtask

  task automatic configure(input int hidden, input logic enable);
    apb_write(ADDR_HIDDEN, 32'(hidden), 4'hF, 1'b0, "HIDDEN");
    apb_write(ADDR_CTRL, {31'd0, enable}, 4'hF, 1'b0, "CTRL");
    wait_applied("configuration");
  endtask

  task automatic read_lanes(output int lanes);
    logic [31:0] caps;
    logic        error;
    apb_read(ADDR_CAPS, caps, error);
    lanes = int'(caps[7:0]);
    check(!error && (lanes == 16 || lanes == 8), $sformatf("CAPS lanes %0d", lanes));
  endtask

  // ================================================================
  // Stream control
  // ================================================================
  task automatic act_send(input int slot, input int first, input int count);
    int length;
    length = case_d[slot] / 4;
    @(posedge clk);
    act_restart_index <= 32'(case_act_base[slot] + first * length);
    act_limit         <= 32'(case_act_base[slot] + (first + count) * length);
    act_restart       <= 1'b1;
    @(posedge clk);
    act_restart       <= 1'b0;
  endtask

  task automatic coef_send(input int slot, input int first, input int count);
    @(posedge clk);
    coef_restart_index <= 32'(case_coef_base[slot] + first * SET_BEATS);
    coef_limit         <= 32'(case_coef_base[slot] + (first + count) * SET_BEATS);
    coef_restart       <= 1'b1;
    @(posedge clk);
    coef_restart       <= 1'b0;
  endtask

  function automatic bit act_done();
    return act_index >= act_limit && !act_valid && !act_restart;
  endfunction

  function automatic bit coef_done();
    return coef_index >= coef_limit && !coef_valid && !coef_restart;
  endfunction

  function automatic bit drained();
    return act_done() && out_queue.size() == 0 && scale_queue.size() == 0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_act_done(input int budget, input string what);
    int waited;
    waited = 0;
    while (!act_done() && waited < budget) begin
      @(posedge clk);
      waited++;
    end
    check(act_done(), $sformatf("%s: activation beats not all taken after %0d cycles (%0d of %0d)",
                                what, budget, act_index, act_limit));
  endtask

  task automatic wait_coef_done(input int budget, input string what);
    int waited;
    waited = 0;
    while (!coef_done() && waited < budget) begin
      @(posedge clk);
      waited++;
    end
    check(coef_done(), $sformatf("%s: coefficient beats not all taken after %0d cycles (%0d of %0d)",
                                 what, budget, coef_index, coef_limit));
  endtask

  // Gives up early once no port has moved for QUIET_LIMIT cycles, so a
  // lost token ends the run quickly.
  function automatic bit quiet_since(input longint entered);
    return cycle - (last_transfer_cycle > entered ? last_transfer_cycle : entered) >= QUIET_LIMIT;
  endfunction

  task automatic wait_drained(input int budget, input string what);
    int     waited;
    longint entered;
    waited  = 0;
    entered = cycle;
    while (!drained() && waited < budget && !quiet_since(entered)) begin
      @(posedge clk);
      waited++;
    end
    check(drained(), $sformatf("%s: %0d tokens still expected at the output, %0d scales, after %0d cycles",
                               what, out_queue.size(), scale_queue.size(), waited));
  endtask

  // Waits until the activation port has taken nothing for a while. The
  // window opens no earlier than the call, because last_act_cycle may still
  // hold the previous token's last beat.
  task automatic wait_act_stuck(input int quiet, input int budget, output bit stuck);
    int     waited;
    longint entered;
    waited  = 0;
    entered = cycle;
    stuck   = 1'b0;
    while (waited < budget) begin
      @(posedge clk);
      waited++;
      if (act_done())
        return;
      if (cycle - (last_act_cycle > entered ? last_act_cycle : entered) >= quiet) begin
        stuck = 1'b1;
        return;
      end
    end
  endtask

  // ================================================================
  // Idle window
  // ================================================================
  // The bound power checkers judge the block as idle once it is drained,
  // no memory test can be running and no stream port has moved for
  // IDLE_SETTLE cycles.
  localparam int IDLE_SETTLE = 32;

  bit   memory_test_window;
  logic block_idle;

  initial begin
    memory_test_window = 1'b0;
    block_idle         = 1'b0;
  end

  always @(posedge clk)
    block_idle <= model_on && rst_n && !memory_test_window && drained()
                  && cycle - last_transfer_cycle >= IDLE_SETTLE;

  // ================================================================
  // Root gate windows
  // ================================================================
  // Each flag says that one branch of the top has no work, judged from the
  // ports and the port-order model. The root gate checker samples them at
  // the falling edge, so a transfer in the current cycle counts through the
  // port signals and earlier ones through the cycle stamps below.
  localparam int BRANCH_SETTLE   = 16;
  localparam int REGISTER_SETTLE = 256;

  longint core_reset_cycle;
  longint register_cycle;
  longint test_cycle;
  longint act_take_cycle;
  longint coef_take_cycle;
  longint scale_take_cycle;
  longint out_take_cycle;
  longint out_last_cycle_seen;

  initial begin
    core_reset_cycle    = 0;
    register_cycle      = 0;
    test_cycle          = 0;
    act_take_cycle      = 0;
    coef_take_cycle     = 0;
    scale_take_cycle    = 0;
    out_take_cycle      = 0;
    out_last_cycle_seen = 0;
  end

  // The registers are sent to the core after every write and at the end
  // of either reset, and the core takes them only once drained. A write
  // therefore counts until the model has drained, and REGISTER_SETTLE
  // cycles beyond, which covers a second transfer queued behind the first.
  bit write_waiting;

  initial write_waiting = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_reset_cycle = cycle;
    if (psel && pwrite)
      write_waiting = 1'b1;
    else if (tokens_admitted == tokens_out && open_tokens == 0 && act_in_token == 0)
      write_waiting = 1'b0;
    if (rst_n !== 1'b1 || presetn !== 1'b1 || write_waiting || memory_test_window)
      register_cycle = cycle;
    if (memory_test_window)
      test_cycle = cycle;
    if (act_valid && act_ready)
      act_take_cycle = cycle;
    if (coef_valid && coef_ready)
      coef_take_cycle = cycle;
    if (scale_valid && scale_ready)
      scale_take_cycle = cycle;
    if (out_valid && out_ready)
      out_take_cycle = cycle;
    if (out_valid && out_ready && out_last)
      out_last_cycle_seen = cycle;
  end

  logic branch_common;
  logic register_quiet;
  logic act_branch_idle;
  logic coef_branch_idle;
  logic scale_branch_idle;
  logic rob_branch_idle;

  assign branch_common  = model_on && rst_n === 1'b1 && cycle - core_reset_cycle >= BRANCH_SETTLE;
  assign register_quiet = cycle - register_cycle >= REGISTER_SETTLE;

  // block_idle lags by a cycle, so a transfer in this cycle also ends it
  logic root_block_idle;

  assign root_block_idle = block_idle === 1'b1 && register_quiet
                           && !(act_valid && act_ready) && !(coef_valid && coef_ready)
                           && !(out_valid && out_ready) && !(scale_valid && scale_ready);

  assign act_branch_idle = branch_common && register_quiet && open_tokens == 0
                           && !(act_valid && act_ready)
                           && cycle - act_take_cycle >= BRANCH_SETTLE
                           && cycle - coef_take_cycle >= BRANCH_SETTLE
                           && cycle - scale_take_cycle >= BRANCH_SETTLE
                           && cycle - out_last_cycle_seen >= BRANCH_SETTLE;

  assign coef_branch_idle = branch_common && register_quiet && coef_count == 0
                            && !(coef_valid && coef_ready)
                            && !(pending_valid && act_valid && act_ready)
                            && cycle - coef_take_cycle >= BRANCH_SETTLE
                            && cycle - last_claim_cycle >= BRANCH_SETTLE;

  assign scale_branch_idle = branch_common && open_tokens == 0 && !scale_valid
                             && cycle - scale_take_cycle >= BRANCH_SETTLE;

  assign rob_branch_idle = branch_common && !memory_test_window && tokens_admitted == tokens_out
                           && !out_valid
                           && cycle - out_take_cycle >= BRANCH_SETTLE
                           && cycle - test_cycle >= BRANCH_SETTLE;

  // A drained datapath has room for the first block of every partition,
  // so the first DRAIN_BEATS beats of a token that starts from idle are
  // taken without a stall.
  localparam int DRAIN_BEATS = 32;

  bit idle_since_beat;
  int drain_beats_left;

  initial begin
    idle_since_beat  = 1'b0;
    drain_beats_left = 0;
  end

  always @(posedge clk) begin
    if (!rst_n || !model_on) begin
      idle_since_beat  <= 1'b0;
      drain_beats_left <= 0;
    end else if (act_valid && act_ready) begin
      idle_since_beat  <= 1'b0;
      drain_beats_left <= idle_since_beat ? DRAIN_BEATS - 1 : (drain_beats_left > 0 ? drain_beats_left - 1 : 0);
    end else begin
      if (block_idle)
        idle_since_beat <= 1'b1;
      if (act_valid && drain_beats_left > 0) begin
        fail($sformatf("act_ready low %0d beats into a token started from idle",
                       DRAIN_BEATS - drain_beats_left));
        drain_beats_left <= 0;
      end
    end
  end

  // ================================================================
  // Resets
  // ================================================================
  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(reset_ns + 3.71);
    rst_n   = 1'b1;
    presetn = 1'b1;
    model_on = 1'b1;
    $asserton;
    repeat (2) @(posedge pclk);
  endtask

  // Holds each source on the first beat of a fresh token or set across the
  // reset, so the first acceptance after it is visible at the port.
  task automatic reset_pulse(input bit core, input bit apb, input int act_slot, input int act_token,
                             input int act_count, input int coef_slot, input int coef_set);
    realtime start;
    start = $realtime;
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    if (core) begin
      @(posedge clk);
      act_freeze  <= 1'b1;
      coef_freeze <= 1'b1;
      if (act_slot >= 0) begin
        act_restart_index <= 32'(case_act_base[act_slot] + act_token * case_d[act_slot] / 4);
        act_limit         <= 32'(case_act_base[act_slot] + (act_token + act_count) * case_d[act_slot] / 4);
      end else begin
        act_restart_index <= act_limit;
      end
      act_restart <= 1'b1;
      if (coef_slot >= 0) begin
        coef_restart_index <= 32'(case_coef_base[coef_slot] + coef_set * SET_BEATS);
        coef_limit         <= 32'(case_coef_base[coef_slot] + (coef_set + 1) * SET_BEATS);
      end else begin
        coef_restart_index <= coef_limit;
      end
      coef_restart <= 1'b1;
      @(posedge clk);
      act_restart  <= 1'b0;
      coef_restart <= 1'b0;
    end
    #(reset_ns - ($realtime - start));
    rst_n   = 1'b1;
    presetn = 1'b1;
    if (core) begin
      @(posedge clk);
      act_freeze  <= 1'b0;
      coef_freeze <= 1'b0;
    end
  endtask

  // ================================================================
  // Tests
  // ================================================================
  // ----------------------------------------------------------------
  // Shared steps
  // ----------------------------------------------------------------
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    if (random_state == 32'd0)
      random_state = seed | 32'd1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic wait_admitted(input int count, input int budget, input string what);
    int waited;
    waited = 0;
    while (tokens_admitted < count && waited < budget) begin
      @(posedge clk);
      waited++;
    end
    check(tokens_admitted >= count, $sformatf("%s: %0d tokens admitted, expected %0d", what, tokens_admitted, count));
  endtask

  task automatic wait_bist_done(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_BIST_DONE] !== 1'b1 && polls < 800);
    check(status[STATUS_BIST_DONE] === 1'b1, $sformatf("%s: memory test not done after %0d reads", what, polls));
    check(status[STATUS_BIST_BUSY] === 1'b0, $sformatf("%s: bist_busy with bist_done", what));
    memory_test_window = 1'b0;
    memory_running     = 1'b0;
    memory_done        = status[STATUS_BIST_DONE];
  endtask

  task automatic wait_bist_started(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_BIST_BUSY] !== 1'b1 && polls < 40);
    check(status[STATUS_BIST_BUSY] === 1'b1, $sformatf("%s: bist_busy not seen (0x%08h)", what, status));
    memory_running = 1'b1;
    memory_done    = 1'b0;
  endtask

  // Loads a set and streams tokens after it, then waits for all of them
  task automatic run_tokens(input int slot, input int set, input int first, input int count, input string what);
    int budget;
    budget = count * case_d[slot] + 6000;
    coef_send(slot, set, 1);
    wait_coef_done(4000, what);
    act_send(slot, first, count);
    wait_drained(budget, what);
  endtask

  // ----------------------------------------------------------------
  // Sustained workload
  // ----------------------------------------------------------------
  task automatic test_workload();
    int     slot;
    int     lanes;
    int     count;
    longint span;
    real    mean;

    load_case("wl8192", slot);
    count = case_tokens[slot];
    power_on();

    group_begin("capabilities");
    wait_applied("reset configuration");
    read_lanes(lanes);
    group_end();

    group_begin("workload traffic");
    configure(case_d[slot], 1'b1);
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set 0");
    act_send(slot, 0, count);
    wait_admitted(1, 2000, "token 0");
    $display("FIGURE power_from_ns %.1f", $realtime);
    coef_send(slot, 1, 1);
    wait_act_done(count * case_d[slot] + 4000, "workload input");
    $display("FIGURE power_to_ns %.1f", $realtime);
    wait_drained(count * case_d[slot] + 8000, "workload");
    wait_coef_done(100, "set 1");
    check(tokens_out == count, $sformatf("%0d of %0d tokens left", tokens_out, count));
    check(sets_completed == 2, $sformatf("%0d sets completed", sets_completed));
    for (int token = 0; token < count && token < MAX_TOKENS; token++)
      $display("  token %0d: set %0d, first beat at cycle %0d, last word at cycle %0d",
               token, first_beat_set[token], first_beat_cycle[token], out_last_cycle[token]);
    group_end();

    group_begin("throughput");
    if (lanes == 0)
      lanes = 16;
    span = out_last_cycle[count - 1] - out_last_cycle[0];
    mean = real'(span) / real'(count - 1);
    check(mean <= real'(8 * case_d[slot] / lanes),
          $sformatf("mean token interval %.2f cycles, limit %0d", mean, 8 * case_d[slot] / lanes));
    group_end();

    if (span % (count - 1) == 0)
      $display("FIGURE token_cycles %0d", span / (count - 1));
    else
      $display("FIGURE token_cycles %.3f", mean);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ----------------------------------------------------------------
  // Quarter rate
  // ----------------------------------------------------------------
  // One beat every 8 cycles gives a token every 2d cycles, a quarter of
  // the rate of one token every d/2 cycles.
  task automatic test_quarter();
    int slot;
    int count;

    load_case("quarter", slot);
    count = case_tokens[slot];
    power_on();

    group_begin("quarter-rate traffic");
    configure(case_d[slot], 1'b1);
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set 0");
    act_pace <= 8'd8;
    act_send(slot, 0, count);
    wait_admitted(1, 2000, "token 0");
    $display("FIGURE power_from_ns %.1f", $realtime);
    wait_act_done(count * 2 * case_d[slot] + 4000, "quarter-rate input");
    $display("FIGURE power_to_ns %.1f", $realtime);
    wait_drained(count * 2 * case_d[slot] + 6000, "quarter rate");
    check(tokens_out == count, $sformatf("%0d of %0d tokens left", tokens_out, count));
    if (count > 1)
      $display("  mean token interval %0d cycles",
               (out_last_cycle[count - 1] - out_last_cycle[0]) / (count - 1));
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Idle with live registers
  // ----------------------------------------------------------------
  task automatic test_idle();
    int          slot;
    longint      start;
    real         start_ns;
    int          rounds;

    load_case("quarter", slot);
    power_on();

    group_begin("tokens before idle");
    configure(case_d[slot], 1'b1);
    run_tokens(slot, 0, 0, 2, "two tokens");
    check(tokens_out == 2, $sformatf("%0d of 2 tokens left", tokens_out));
    group_end();

    group_begin("idle stream, registers live");
    start    = cycle;
    start_ns = $realtime;
    rounds   = 0;
    while (cycle - start < 4500) begin
      apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID in idle");
      apb_expect(ADDR_STATUS, 32'h0000_0005, 32'h0000_003F, 1'b0, "STATUS in idle");
      apb_write(ADDR_CTRL, 32'd1, 4'hF, 1'b0, "CTRL rewrite in idle");
      apb_expect(ADDR_HIDDEN, 32'(case_d[slot]), 32'h0000_3FFF, 1'b0, "HIDDEN in idle");
      apb_write(ADDR_HIDDEN, 32'd1024, 4'hF, 1'b1, "HIDDEN write while enabled");
      apb_write(ADDR_ERROR, 32'd0, 4'hF, 1'b0, "ERROR write of zero");
      apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, "ERROR in idle");
      rounds++;
    end
    check(tokens_out == 2 && out_queue.size() == 0, "no output during idle");
    $display("  idle window %.1f ns to %.1f ns, %0d cycles, %0d register rounds",
             start_ns, $realtime, cycle - start, rounds);
    $display("FIGURE power_from_ns %.1f", start_ns);
    $display("FIGURE power_to_ns %.1f", $realtime);
    group_end();

    group_begin("token after idle");
    act_send(slot, 2, 1);
    wait_drained(3 * case_d[slot] + 4000, "token after idle");
    check(tokens_out == 3, $sformatf("%0d of 3 tokens left", tokens_out));
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------
  task automatic randomize_gaps();
    act_gap   <= 10'(next_random() % 450);
    coef_gap  <= 10'(next_random() % 450);
    out_gap   <= 10'(next_random() % 400);
    scale_gap <= 10'(next_random() % 400);
  endtask

  task automatic test_random();
    string names [3];
    int    slots [3];
    int     count_before;
    int     waited;
    int     budget;
    longint entered;

    names[0] = "rnd1024";
    names[1] = "rnd2944";
    names[2] = "rnd8192";
    for (int index = 0; index < 3; index++)
      load_case(names[index], slots[index]);
    power_on();
    $display("  random seed %0d", seed);

    for (int index = 0; index < 3; index++) begin
      int slot;
      slot = slots[index];
      group_begin($sformatf("random traffic %s", names[index]));
      if (index > 0) begin
        apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable");
        wait_applied("disable");
        wait_status(STATUS_IDLE, 1'b1, 100, "drained before a new hidden size");
      end
      configure(case_d[slot], 1'b1);
      count_before = tokens_out;
      randomize_gaps();
      coef_send(slot, 0, case_sets[slot]);

      // Tokens wait for the first set of their own case, which the expected files assume.
      waited = 0;
      while (coef_index < case_coef_base[slot] + SET_BEATS && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      act_send(slot, 0, case_tokens[slot]);

      budget = 8 * case_tokens[slot] * case_d[slot] + 30000;
      waited = 0;
      entered = cycle;
      while (!(drained() && coef_done()) && waited < budget && !quiet_since(entered)) begin
        @(posedge clk);
        waited++;
        if (waited % 1500 == 0)
          randomize_gaps();
      end
      check(drained() && coef_done(), $sformatf("traffic not finished after %0d cycles", waited));
      check(tokens_out - count_before == case_tokens[slot],
            $sformatf("%0d of %0d tokens left", tokens_out - count_before, case_tokens[slot]));
      group_end();
    end
    act_gap   <= 10'd0;
    coef_gap  <= 10'd0;
    out_gap   <= 10'd0;
    scale_gap <= 10'd0;
  endtask

  // ----------------------------------------------------------------
  // Special values and the sticky flag
  // ----------------------------------------------------------------
  task automatic special_tokens(input int slot);
    int flagged;
    int count_before;

    flagged      = 0;
    count_before = tokens_out;
    for (int token = 0; token < case_tokens[slot]; token++) begin
      logic expected;
      expected = case_special[slot][token];
      act_send(slot, token, 1);
      wait_drained(3 * case_d[slot] + 4000, $sformatf("%s token %0d", case_name[slot], token));
      repeat (8) @(posedge pclk);
      apb_expect(ADDR_ERROR, {31'd0, expected}, 32'h0000_0001, 1'b0,
                 $sformatf("ERROR.special after %s token %0d", case_name[slot], token));
      if (expected) begin
        flagged++;
        apb_write(ADDR_ERROR, 32'd1, 4'b1110, 1'b0, "ERROR.special write without pstrb[0]");
        apb_expect(ADDR_ERROR, 32'd1, 32'h0000_0001, 1'b0, "ERROR.special kept without pstrb[0]");
        apb_write(ADDR_ERROR, 32'd1, 4'b0001, 1'b0, "ERROR.special clear");
        apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0001, 1'b0,
                   $sformatf("ERROR.special cleared after %s token %0d", case_name[slot], token));
      end
    end
    check(flagged > 0, $sformatf("bench: case %s flags no Inf or NaN token", case_name[slot]));
    check(tokens_out - count_before == case_tokens[slot],
          $sformatf("%0d of %0d tokens left", tokens_out - count_before, case_tokens[slot]));
  endtask

  task automatic test_special();
    int slot;
    int position_slot;
    int edge_slot;
    int inert_slot;

    load_case("special", slot);
    load_case("position", position_slot);
    load_case("edges", edge_slot);
    load_case("inert", inert_slot);
    case_link[position_slot] = slot;
    power_on();

    group_begin("special values");
    configure(case_d[slot], 1'b1);
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set 0");
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0001, 1'b0, "ERROR.special before traffic");
    special_tokens(slot);
    group_end();

    // One Inf or NaN a token, in each partition and beat position, with the same set
    group_begin("special input per position");
    special_tokens(position_slot);
    group_end();

    // Inert Inf channels, exponents near 254 and 247, small leading-one
    // positions and rounding carries below the normal range, at d = 1,152
    group_begin("edge values");
    apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable");
    wait_applied("disable");
    wait_status(STATUS_IDLE, 1'b1, 100, "drained before a new hidden size");
    configure(case_d[edge_slot], 1'b1);
    coef_send(edge_slot, 0, 1);
    wait_coef_done(4000, "edge set");
    special_tokens(edge_slot);
    group_end();

    // Inf and NaN in weightless channels 1 to 3, with a tie that a block
    // exponent one too high rounds the other way
    group_begin("inert beat positions");
    coef_send(inert_slot, 0, 1);
    wait_coef_done(4000, "inert set");
    special_tokens(inert_slot);
    group_end();
  endtask

  // Every run ends with no Inf or NaN outstanding, because the special run
  // clears each flag it expects and the other cases hold only finite values.
  // ERROR.zero must follow the expected scales.
  task automatic check_error_end();
    logic [31:0] data;
    logic        error;
    group_begin("ERROR at the end");
    repeat (8) @(posedge pclk);
    apb_read(ADDR_ERROR, data, error);
    check(!error && data[ERROR_SPECIAL] === 1'b0, $sformatf("ERROR.special after the last token (0x%08h)", data));
    if (zero_unknown)
      $display("  ERROR.zero not predicted, a reset met a scale of 0");
    else
      check(data[ERROR_ZERO] === zero_expected,
            $sformatf("ERROR.zero %b after the last token, expected %b", data[ERROR_ZERO], zero_expected));
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // Every register of the map against the value the interface gives it.
  // STATUS is judged once the resent pair has been taken, and ERROR under
  // a mask, because an event caught in its crossing may be lost.
  task automatic check_registers(input string what, input logic enable, input int hidden,
                                 input logic [2:0] error, input logic [2:0] error_mask);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] caps;
    logic        failed;
    int          polls;

    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_APPLIED] !== 1'b1 && polls < 200);
    expected = {26'd0, memory_done, memory_done, memory_running, active_valid || pending_valid, !enable, 1'b1};
    check(status === expected, $sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));

    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, {what, ": ID"});
    apb_read(ADDR_CAPS, caps, failed);
    check(!failed && caps[31:8] === 24'h000044 && (caps[7:0] === 8'd16 || caps[7:0] === 8'd8),
          $sformatf("%s: CAPS 0x%08h", what, caps));
    apb_expect(ADDR_CTRL, {31'd0, enable}, 32'hFFFF_FFFF, 1'b0, {what, ": CTRL"});
    apb_expect(ADDR_HIDDEN, 32'(hidden), 32'hFFFF_FFFF, 1'b0, {what, ": HIDDEN"});
    apb_expect(ADDR_ERROR, {29'd0, error}, {29'h1FFF_FFFF, error_mask}, 1'b0, {what, ": ERROR"});
    apb_expect(ADDR_BIST_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, {what, ": BIST_CTRL"});
    apb_expect(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, 1'b0, {what, ": BIST_FAIL"});
  endtask

  task automatic check_after_reset(input string what, input logic enable, input int hidden);
    check_registers(what, enable, hidden, 3'b000, 3'b111);
  endtask

  // ----------------------------------------------------------------
  // Crossings against each reset
  // ----------------------------------------------------------------
  // Resets of the settled sweep start at 16 points 0.625 ns apart after a
  // pclk rise.
  localparam int  OFFSET_STEPS   = 16;
  localparam real OFFSET_STEP_NS = PCLK_PERIOD / OFFSET_STEPS;
  localparam real OFFSET_LEAD_NS = 0.31;

  // Reset starts in clk cycles from the cycle in which the scale of the
  // token with the event leaves, so that they cover the toggle flip and
  // the two synchronizer stages behind it.
  localparam int TOGGLE_FIRST = -13;
  localparam int TOGGLE_STEPS = 20;

  // Reset starts in clk cycles from the pclk rise that raises the
  // memory-test request, up to the return of its acknowledge to 0
  localparam int START_FIRST    = -4;
  localparam int START_STEPS    = 64;
  localparam int ACCEPTED_PITCH = 3;

  // Reset starts in clk cycles from the end of a memory test
  localparam int END_FIRST = -8;
  localparam int END_STEPS = 8;
  localparam int END_PITCH = 6;

  // A running test is used for a refused start only while it has this many
  // cycles behind it, so that it cannot end during the step.
  localparam int TEST_REUSE_CYCLES = 900;

  // Tokens of the special case: two with a scale of 0, then two with an
  // infinity or NaN
  localparam int ZERO_TOKEN    = 0;
  localparam int SPECIAL_TOKEN = 2;

  function automatic string reset_name(input int kind);
    return kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both resets");
  endfunction

  // The sources are idle here, so the reset leaves them alone. The task
  // returns as the reset ends, and an access called then starts in the
  // first pclk cycle after it.
  task automatic pulse_reset(input int kind);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      presetn = 1'b0;
    #(reset_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic clear_errors(input string what);
    apb_write(ADDR_ERROR, 32'h0000_0007, 4'b0001, 1'b0, what);
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, {what, ", read back"});
    zero_expected = 1'b0;
  endtask

  task automatic event_set_ready(input int slot);
    if ((active_valid && active_slot == slot) || (pending_valid && pending_slot == slot))
      return;
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set of the event tokens");
  endtask

  task automatic memory_test(input string what);
    logic [31:0] status;
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, what);
    wait_bist_started(what);
    model_discard_sets();
    wait_bist_done(what, status);
    check(status[STATUS_BIST_PASS] === 1'b1, $sformatf("%s: STATUS.pass 0 (0x%08h)", what, status));
  endtask

  // ERROR read in the first pclk cycle after the reset. The full check
  // reads it again more than 20 pclk periods later.
  task automatic error_after_reset(input string what, input logic [2:0] expected, input logic [2:0] mask,
                                   output logic [2:0] seen);
    logic [31:0] data;
    logic        failed;
    apb_read(ADDR_ERROR, data, failed);
    seen = data[2:0];
    check(!failed && data[31:3] === 29'd0 && (data[2:0] & mask) === (expected & mask),
          $sformatf("%s: first access read ERROR 0x%08h, expected 0x%0h under mask 0x%0h", what, data, expected, mask));
  endtask

  // ----------------------------------------------------------------
  // Settled crossings at 16 offsets
  // ----------------------------------------------------------------
  // Before each reset both toggles have flipped once (odd) or twice
  // (even), a memory-test start has been refused, and a set is active.
  // The odd case clears ERROR first, so any bit after rst_n alone is a
  // false event, and the even case keeps all three bits, which rst_n alone
  // must not clear.
  task automatic offset_step(input int slot, input int kind, input int offset, input bit odd);
    string      what;
    logic [2:0] expected;
    logic [2:0] seen;
    int         admitted;

    what = $sformatf("%s at offset %0d, %s events", reset_name(kind), offset, odd ? "odd" : "even");
    event_set_ready(slot);
    admitted = tokens_admitted;
    act_send(slot, odd ? ZERO_TOKEN + 1 : ZERO_TOKEN, odd ? 2 : 4);
    wait_admitted(admitted + 1, 4000, what);
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": start while busy"});
    wait_drained(6 * case_d[slot] + 4000, what);
    repeat (8) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'h0000_0007, 32'hFFFF_FFFF, 1'b0, {what, ": ERROR before the reset"});
    memory_test_window = 1'b0;
    if (odd)
      clear_errors({what, ": clear before the reset"});
    expected = (kind == 0 && !odd) ? 3'b111 : 3'b000;

    @(posedge pclk);
    #(OFFSET_LEAD_NS + offset * OFFSET_STEP_NS);
    pulse_reset(kind);
    error_after_reset(what, expected, 3'b111, seen);
    check_registers(what, kind == 0, kind == 0 ? case_d[slot] : HIDDEN_RESET, expected, 3'b111);
    if (expected != 3'b000)
      clear_errors({what, ": clear after the reset"});
    if (kind != 0)
      configure(case_d[slot], 1'b1);
  endtask

  task automatic offset_sweep(input int slot, input int kind);
    group_begin($sformatf("%s at %0d offsets, crossings settled", reset_name(kind), OFFSET_STEPS));
    memory_test("memory test before the offsets");
    for (int offset = 0; offset < OFFSET_STEPS; offset++) begin
      offset_step(slot, kind, offset, 1'b1);
      offset_step(slot, kind, offset, 1'b0);
    end
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Event toggles in flight
  // ----------------------------------------------------------------
  // Even steps send one event token, so the toggle rises in flight. Odd
  // steps send two, the first settled, cleared and judged, so the toggle
  // falls in flight. After rst_n alone the flag may hold either value,
  // because an event that reaches the pclk side with the reset is dropped
  // with it, and which one arrives first depends on the phase of the two
  // clocks. The flag must then hold still, and the other two bits stay 0.
  // presetn clears the flag, and an event lost to the core's handshake
  // reset never reappears.
  task automatic toggle_sweep(input int slot, input int kind, input bit special);
    string      name;
    string      what;
    int         flag;
    int         token;
    int         lead [2];
    int         kept [2];
    int         lost [2];
    string      pattern [2];
    int         taken;
    int         count;
    longint     target;
    real        scale_time;
    logic [2:0] seen;
    logic [2:0] mask;

    name  = special ? "ERROR.special" : "ERROR.zero";
    flag  = special ? ERROR_SPECIAL : ERROR_ZERO;
    token = special ? SPECIAL_TOKEN + 1 : ZERO_TOKEN + 1;
    group_begin($sformatf("%s across the %s toggle", reset_name(kind), special ? "special" : "zero"));

    // Scale of the last token after its last beat, with no reset
    for (int pair = 0; pair < 2; pair++) begin
      event_set_ready(slot);
      act_send(slot, token - pair, 1 + pair);
      wait_drained(4 * case_d[slot] + 4000, "calibration tokens");
      lead[pair] = int'(last_scale_cycle - last_act_cycle);
      kept[pair]    = 0;
      lost[pair]    = 0;
      pattern[pair] = "";
      repeat (8) @(posedge pclk);
      apb_expect(ADDR_ERROR, 32'(1 << flag), 32'hFFFF_FFFF, 1'b0, {name, " after the calibration tokens"});
      clear_errors("clear after the calibration tokens");
    end
    $display("  scale leaves %0d and %0d cycles after the last beat", lead[0], lead[1]);

    for (int step = 0; step < TOGGLE_STEPS; step++) begin
      int pair;
      int offset;
      pair   = step % 2;
      offset = TOGGLE_FIRST + step;
      what   = $sformatf("%s %0d cycles from the scale, %s in flight", reset_name(kind), offset,
                         pair ? "second event" : "first event");
      event_set_ready(slot);
      taken = scales_out;
      act_send(slot, token - pair, 1 + pair);
      if (pair) begin
        wait (scales_out != taken);
        scale_time = $realtime;
        repeat (8) @(posedge pclk);
        apb_expect(ADDR_ERROR, 32'(1 << flag), 32'hFFFF_FFFF, 1'b0, {what, ": first event"});
        clear_errors({what, ": clear of the first event"});
      end
      wait_act_done(2 * case_d[slot] + 4000, what);
      target = last_act_cycle + lead[pair] + offset;
      check(cycle < target, $sformatf("bench: %s reached at cycle %0d, after its target %0d", what, cycle, target));
      while (cycle < target)
        @(posedge clk);
      if (offset > 0)
        check(last_scale_cycle == last_act_cycle + lead[pair],
              $sformatf("bench: %s, scale left %0d cycles after the last beat", what, last_scale_cycle - last_act_cycle));
      #0.13;
      pulse_reset(kind);

      mask = kind == 0 ? ~3'(1 << flag) : 3'b111;
      error_after_reset(what, 3'b000, mask, seen);
      if (seen[flag] === 1'b1)
        kept[pair]++;
      else
        lost[pair]++;
      pattern[pair] = {pattern[pair], seen[flag] === 1'b1 ? "1" : "0"};
      check_registers(what, kind == 0, kind == 0 ? case_d[slot] : HIDDEN_RESET, seen, 3'b111);
      if (seen != 3'b000)
        clear_errors({what, ": clear after the reset"});
      if (kind != 0)
        configure(case_d[slot], 1'b1);
    end

    // A last event crosses whole after the sweep
    event_set_ready(slot);
    act_send(slot, token, 1);
    wait_drained(3 * case_d[slot] + 4000, "token after the sweep");
    repeat (8) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'(1 << flag), 32'hFFFF_FFFF, 1'b0, {name, " after the sweep"});
    clear_errors("clear after the sweep");
    $display("  %s from %0d cycles in steps of 2: first event %s, second event %s",
             name, TOGGLE_FIRST, pattern[0], pattern[1]);
    // The first starts reset the core before the event and the last come
    // after the toggle has crossed, so both outcomes must appear.
    if (kind == 0) begin
      check(lost[0] > 0 && lost[1] > 0, "case not reached: no reset start came before the event");
      check(kept[0] > 0 && kept[1] > 0,
            $sformatf("%s of an event lost by every reset start up to %0d cycles after its scale left",
                      name, TOGGLE_FIRST + TOGGLE_STEPS - 1));
    end
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Memory-test start in flight
  // ----------------------------------------------------------------
  // A refused start meets a test that is still running, an accepted one
  // an idle core. The registers stay at CTRL = 0 and HIDDEN = 4096, the
  // values presetn gives them. After rst_n alone ERROR.refused may hold
  // either value, because the core reset clears the acknowledge and the
  // result it holds while they cross.
  longint test_cycle_started;

  task automatic start_step(input int kind, input bit refused, input int offset, inout string pattern);
    string       what;
    real         raised;
    logic [2:0]  seen;
    logic [2:0]  mask;
    logic [31:0] status;

    what = $sformatf("%s %0d cycles from a %s start", reset_name(kind), offset, refused ? "refused" : "accepted");
    if (memory_running && (!refused || cycle - test_cycle_started > TEST_REUSE_CYCLES))
      wait_bist_done({what, ": earlier test"}, status);
    if (refused && !memory_running) begin
      apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": test to refuse against"});
      wait_bist_started({what, ": test to refuse against"});
      model_discard_sets();
      test_cycle_started = cycle;
    end

    // The design takes the write at the third pclk rise of the access
    @(posedge pclk);
    raised = $realtime + 3.0 * PCLK_PERIOD;
    fork
      apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": start"});
      begin
        #(raised - $realtime + offset * period_ns + 0.13);
        pulse_reset(kind);
      end
    join

    mask = (kind == 0 && refused) ? 3'b101 : 3'b111;
    error_after_reset(what, 3'b000, mask, seen);
    pattern = {pattern, seen[ERROR_REFUSED] === 1'b1 ? "1" : "0"};

    // presetn alone leaves the core running, and an accepted start that
    // reached it runs a test
    if (kind == 1 && !memory_running) begin
      repeat (4) @(posedge pclk);
      read_status(status);
      if (status[STATUS_BIST_BUSY] === 1'b1) begin
        memory_running = 1'b1;
        memory_done    = 1'b0;
      end
    end
    if (!memory_running)
      memory_test_window = 1'b0;

    check_registers(what, 1'b0, HIDDEN_RESET, seen, 3'b111);
    if (seen != 3'b000)
      clear_errors({what, ": clear after the reset"});
  endtask

  task automatic start_sweep(input int kind, input bit refused);
    string pattern;
    pattern = "";
    group_begin($sformatf("%s across a %s memory-test start", reset_name(kind), refused ? "refused" : "accepted"));
    for (int offset = START_FIRST; offset < START_FIRST + START_STEPS; offset += refused ? 1 : ACCEPTED_PITCH)
      start_step(kind, refused, offset, pattern);
    $display("  ERROR.refused from %0d cycles: %s", START_FIRST, pattern);
    if (kind == 0 && refused)
      check(pattern[0] == "0" && pattern[pattern.len() - 1] == "1",
            "case not reached: the sweep does not span the whole handshake");
    if (memory_running) begin
      logic [31:0] status;
      wait_bist_done("test after the sweep", status);
    end
    group_end();
  endtask

  // ----------------------------------------------------------------
  // End of a memory test in flight
  // ----------------------------------------------------------------
  // The end is taken from the rise of coef_ready, which the test holds
  // low. presetn alone lets the test finish, and the done bit and the fail
  // bits are taken again from the core after it.
  task automatic end_sweep(input int kind);
    longint      written;
    int          length;
    logic [31:0] status;
    logic [2:0]  seen;

    group_begin($sformatf("%s across the end of a memory test", reset_name(kind)));
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, "calibration test");
    written = cycle;
    wait_bist_started("calibration test");
    model_discard_sets();
    wait_bist_done("calibration test", status);
    length = int'(coef_ready_rise_cycle - written);
    $display("  coef_ready rises %0d cycles after the start is written", length);

    for (int step = 0; step < END_STEPS; step++) begin
      string what;
      int    offset;
      offset = END_FIRST + step * END_PITCH;
      what   = $sformatf("%s %0d cycles from the end of a test", reset_name(kind), offset);
      apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, {what, ": start"});
      written = cycle;
      wait_bist_started(what);
      model_discard_sets();
      while (cycle < written + length + offset)
        @(posedge clk);
      #0.13;
      pulse_reset(kind);
      error_after_reset(what, 3'b000, 3'b111, seen);
      if (kind == 1)
        wait_bist_done({what, ": test over presetn"}, status);
      else
        memory_test_window = 1'b0;
      check_registers(what, 1'b0, HIDDEN_RESET, 3'b000, 3'b111);
    end
    group_end();
  endtask

  task automatic test_resets();
    int          slot;
    int          length;
    int          count_before;
    logic [31:0] status;
    int          polls;
    realtime     reset_start;
    string       kinds [3];
    int          event_slot;

    load_case("resets", slot);
    load_case("special", event_slot);
    length = case_d[slot] / 4;
    power_on();
    configure(case_d[slot], 1'b1);

    // core reset alone
    group_begin("rst_n alone in traffic");
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set 0");
    act_send(slot, 0, case_tokens[slot]);
    wait_admitted(2, 4000, "tokens before rst_n");
    wait_cycles(137);
    coef_send(slot, 1, 1);
    wait_cycles(211);
    #0.37;
    reset_pulse(1'b1, 1'b0, slot, 2, 4, slot, 1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_APPLIED] !== 1'b1 && polls < 200);
    check(status[STATUS_APPLIED] === 1'b1, "configuration resent after rst_n");
    check(status[STATUS_SET_ACTIVE] === 1'b0, "no set active after rst_n");
    apb_expect(ADDR_CTRL, 32'd1, 32'h0000_0001, 1'b0, "CTRL kept over rst_n");
    apb_expect(ADDR_HIDDEN, 32'(case_d[slot]), 32'h0000_3FFF, 1'b0, "HIDDEN kept over rst_n");
    wait_coef_done(5000, "new set after rst_n");
    wait_drained(4 * case_d[slot] + 6000, "tokens after rst_n");
    check(tokens_out == 4, $sformatf("%0d of 4 tokens left after rst_n", tokens_out));
    group_end();

    // APB reset alone
    group_begin("presetn alone in traffic");
    count_before = tokens_admitted;
    coef_send(slot, 0, 1);
    act_send(slot, 0, 3);
    wait_admitted(count_before + 2, 4000, "tokens before presetn");
    wait_cycles(100);
    #0.41;
    presetn = 1'b0;
    reset_start = $realtime;
    @(posedge clk);
    begin
      int offset;
      offset = int'(act_index) - case_act_base[slot];
      if (act_valid)
        offset++;
      act_limit <= 32'(case_act_base[slot] + ((offset + length - 1) / length) * length);
    end
    #(reset_ns - ($realtime - reset_start));
    presetn = 1'b1;
    apb_expect(ADDR_HIDDEN, 32'(HIDDEN_RESET), 32'h0000_3FFF, 1'b0, "first access after presetn");
    apb_expect(ADDR_CTRL, 32'd0, 32'h0000_0001, 1'b0, "CTRL after presetn");
    wait_applied("reset values taken after presetn");
    wait_status(STATUS_IDLE, 1'b1, 200, "core disabled after presetn");
    wait_drained(4 * case_d[slot] + 6000, "tokens in flight over presetn");
    configure(case_d[slot], 1'b1);
    act_send(slot, 3, 3);
    wait_coef_done(5000, "set loaded over presetn");
    wait_drained(4 * case_d[slot] + 6000, "tokens after presetn");
    check(tokens_out == tokens_admitted, $sformatf("%0d of %0d tokens left", tokens_out, tokens_admitted));
    group_end();

    // both resets
    group_begin("both resets in traffic");
    count_before = tokens_admitted;
    coef_send(slot, 1, 1);
    act_send(slot, 0, case_tokens[slot]);
    wait_admitted(count_before + 2, 4000, "tokens before both resets");
    wait_cycles(77);
    #0.29;
    reset_pulse(1'b1, 1'b1, slot, 4, 2, slot, 1);
    apb_expect(ADDR_CTRL, 32'd0, 32'h0000_0001, 1'b0, "first access after both resets");
    apb_expect(ADDR_HIDDEN, 32'(HIDDEN_RESET), 32'h0000_3FFF, 1'b0, "HIDDEN after both resets");
    configure(case_d[slot], 1'b1);
    wait_coef_done(5000, "new set after both resets");
    wait_drained(3 * case_d[slot] + 6000, "tokens after both resets");
    check(tokens_out == 2, $sformatf("%0d of 2 tokens left after both resets", tokens_out));
    group_end();

    // Reset start swept over one configuration transfer in steps of one
    // clk period. A transfer takes about three pclk periods, and the sweep
    // covers a little over six.
    kinds[0] = "rst_n";
    kinds[1] = "presetn";
    kinds[2] = "both resets";
    for (int kind = 0; kind < 3; kind++) begin
      logic core;
      logic apb;
      core = (kind != 1);
      apb  = (kind != 0);
      group_begin($sformatf("%s across a transfer", kinds[kind]));
      apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable");
      wait_applied("disable");
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        apb_write(ADDR_CTRL, 32'd1, 4'hF, 1'b0, "enable");
        wait_cycles(step);
        #0.13;
        reset_pulse(core, apb, -1, 0, 0, -1, 0);
        check_after_reset($sformatf("%s at cycle %0d of the transfer", kinds[kind], step), !apb,
                          apb ? HIDDEN_RESET : case_d[slot]);
        if (apb)
          apb_write(ADDR_HIDDEN, 32'(case_d[slot]), 4'hF, 1'b0, "restore HIDDEN");
        apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable");
        wait_applied("disable");
      end
      count_before = tokens_out;
      configure(case_d[slot], 1'b1);
      run_tokens(slot, kind % 2, kind, 1, "token after the sweep");
      check(tokens_out == count_before + 1, $sformatf("%s sweep: token did not leave", kinds[kind]));
      group_end();
    end

    // Every crossing between clk and pclk against each reset
    check(case_d[event_slot] == case_d[slot] && case_special[event_slot][3:0] == 4'b1100
          && scale_mem[case_scale_base[event_slot] + ZERO_TOKEN] == 16'h0000
          && scale_mem[case_scale_base[event_slot] + ZERO_TOKEN + 1] == 16'h0000,
          "bench: special case without two scales of 0 and then two Inf or NaN tokens");
    for (int kind = 0; kind < 3; kind++)
      offset_sweep(event_slot, kind);
    for (int kind = 0; kind < 3; kind++) begin
      toggle_sweep(event_slot, kind, 1'b1);
      toggle_sweep(event_slot, kind, 1'b0);
    end

    apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable before the memory-test sweeps");
    wait_applied("disable before the memory-test sweeps");
    apb_write(ADDR_HIDDEN, 32'(HIDDEN_RESET), 4'hF, 1'b0, "HIDDEN reset value");
    wait_applied("HIDDEN reset value");
    for (int kind = 0; kind < 3; kind++) begin
      start_sweep(kind, 1'b1);
      start_sweep(kind, 1'b0);
      end_sweep(kind);
    end

    // No scale of 0 is left in flight, so ERROR.zero is predicted again
    clear_errors("clear at the end of the sweeps");
    zero_unknown = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Registers and a hidden-size change
  // ----------------------------------------------------------------
  task automatic test_apb();
    int          long_case;
    int          short_case;
    int          lanes;
    bit          stuck;
    logic [31:0] data;
    logic        error;
    int          illegal [6];

    load_case("hid4096", long_case);
    load_case("hid2048", short_case);
    case_link[short_case] = long_case;
    power_on();

    group_begin("reset values");
    wait_applied("reset configuration");
    read_lanes(lanes);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
    apb_expect(ADDR_ID, 32'(ID_REVISION), 32'h0000_00FF, 1'b0, "ID metal revision");
    apb_expect(ADDR_CAPS, {16'd0, 4'd4, 4'd4, 8'(lanes)}, 32'hFFFF_FFFF, 1'b0, "CAPS");
    apb_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, "CTRL");
    apb_expect(ADDR_HIDDEN, 32'(HIDDEN_RESET), 32'hFFFF_FFFF, 1'b0, "HIDDEN");
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'hFFFF_FFFF, 1'b0, "STATUS");
    apb_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERROR");
    apb_expect(ADDR_BIST_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, "BIST_CTRL");
    apb_expect(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, 1'b0, "BIST_FAIL");
    group_end();

    group_begin("refused accesses");
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, 1'b1, "write to ID");
    apb_write(ADDR_CAPS, 32'hFFFF_FFFF, 4'hF, 1'b1, "write to CAPS");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1, "write to STATUS");
    apb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 4'hF, 1'b1, "write to BIST_FAIL");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID after write");
    apb_expect(ADDR_CAPS, {16'd0, 4'd4, 4'd4, 8'(lanes)}, 32'hFFFF_FFFF, 1'b0, "CAPS after write");
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'hFFFF_FFFF, 1'b0, "STATUS after write");
    apb_expect(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, 1'b0, "BIST_FAIL after write");
    apb_expect(ADDR_UNMAPPED, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped read 0x020");
    apb_expect(12'h024, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped read 0x024");
    apb_expect(12'h100, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped read 0x100");
    apb_expect(12'hFFC, 32'd0, 32'hFFFF_FFFF, 1'b1, "unmapped read 0xFFC");
    apb_write(ADDR_UNMAPPED, 32'd1, 4'hF, 1'b1, "unmapped write 0x020");
    apb_write(12'h800, 32'd1, 4'hF, 1'b1, "unmapped write 0x800");
    apb_write(12'h009, 32'd1, 4'hF, 1'b1, "misaligned write 0x009");
    apb_write(12'h00E, 32'd2048, 4'hF, 1'b1, "misaligned write 0x00E");
    apb_expect(12'h00A, 32'd0, 32'hFFFF_FFFF, 1'b1, "misaligned read 0x00A");
    apb_expect(12'h001, 32'd0, 32'hFFFF_FFFF, 1'b1, "misaligned read 0x001");
    apb_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, "CTRL after misaligned write");
    apb_expect(ADDR_HIDDEN, 32'(HIDDEN_RESET), 32'hFFFF_FFFF, 1'b0, "HIDDEN after misaligned write");
    group_end();

    group_begin("HIDDEN values and byte strobes");
    illegal[0] = 1000;
    illegal[1] = 896;
    illegal[2] = 0;
    illegal[3] = 8320;
    illegal[4] = 1088;
    illegal[5] = 8191;
    foreach (illegal[index]) begin
      apb_write(ADDR_HIDDEN, 32'(illegal[index]), 4'hF, 1'b1, $sformatf("HIDDEN %0d", illegal[index]));
      apb_expect(ADDR_HIDDEN, 32'(HIDDEN_RESET), 32'h0000_3FFF, 1'b0, $sformatf("HIDDEN after %0d", illegal[index]));
    end
    apb_write(ADDR_HIDDEN, 32'd1024, 4'hF, 1'b0, "HIDDEN 1024");
    apb_expect(ADDR_HIDDEN, 32'd1024, 32'h0000_3FFF, 1'b0, "HIDDEN 1024");
    apb_write(ADDR_HIDDEN, 32'd8192, 4'hF, 1'b0, "HIDDEN 8192");
    apb_expect(ADDR_HIDDEN, 32'd8192, 32'h0000_3FFF, 1'b0, "HIDDEN 8192");
    apb_write(ADDR_HIDDEN, 32'hFFFF_C800, 4'hF, 1'b0, "HIDDEN 2048 with unused bits set");
    apb_expect(ADDR_HIDDEN, 32'h0000_0800, 32'hFFFF_FFFF, 1'b0, "HIDDEN unused bits");
    apb_write(ADDR_HIDDEN, 32'h0000_1000, 4'hF, 1'b0, "HIDDEN 4096");
    apb_write(ADDR_HIDDEN, 32'h0000_0880, 4'b0001, 1'b0, "HIDDEN low byte");
    apb_expect(ADDR_HIDDEN, 32'h0000_1080, 32'h0000_3FFF, 1'b0, "HIDDEN after low byte");
    apb_write(ADDR_HIDDEN, 32'h0000_0C00, 4'b0010, 1'b0, "HIDDEN second byte");
    apb_expect(ADDR_HIDDEN, 32'h0000_0C80, 32'h0000_3FFF, 1'b0, "HIDDEN after second byte");
    apb_write(ADDR_HIDDEN, 32'h0000_0005, 4'b0001, 1'b1, "HIDDEN strobe to an illegal value");
    apb_expect(ADDR_HIDDEN, 32'h0000_0C80, 32'h0000_3FFF, 1'b0, "HIDDEN after refused strobe");
    apb_write(ADDR_CTRL, 32'd1, 4'b1110, 1'b0, "CTRL upper strobes");
    apb_expect(ADDR_CTRL, 32'd0, 32'h0000_0001, 1'b0, "CTRL after upper strobes");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001, 1'b0, "CTRL enable");
    apb_expect(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF, 1'b0, "CTRL enabled");
    wait_applied("enable");
    wait_status(STATUS_IDLE, 1'b0, 20, "STATUS.idle clear when enabled");
    apb_write(ADDR_HIDDEN, 32'd2048, 4'hF, 1'b1, "HIDDEN while enabled");
    apb_expect(ADDR_HIDDEN, 32'h0000_0C80, 32'h0000_3FFF, 1'b0, "HIDDEN after refused write");
    apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "CTRL disable");
    wait_applied("disable");
    wait_status(STATUS_IDLE, 1'b1, 20, "STATUS.idle when disabled");
    apb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE, 4'hF, 1'b0, "BIST_CTRL write without start");
    repeat (10) @(posedge pclk);
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'hFFFF_FFFF, 1'b0, "no test without start");
    apb_write(ADDR_ERROR, 32'h0000_0003, 4'hF, 1'b0, "ERROR clear with nothing set");
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0003, 1'b0, "ERROR after clear");
    group_end();

    group_begin("hidden size change, output stalled");
    configure(case_d[long_case], 1'b1);
    coef_send(long_case, 0, 1);
    wait_coef_done(4000, "set 0");
    out_stall <= 1'b1;
    act_send(long_case, 0, case_tokens[long_case]);
    wait_act_stuck(1500, 30000, stuck);
    if (stuck) begin
      $display("  input blocked by the stalled output, releasing it until the last %0d-channel token is in", case_d[long_case]);
      out_stall <= 1'b0;
      wait_act_done(30000, "tokens of 4096");
      out_stall <= 1'b1;
    end
    apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable between layers");
    wait_applied("disable between layers");
    apb_write(ADDR_HIDDEN, 32'(case_d[short_case]), 4'hF, 1'b0, "new hidden size");
    apb_write(ADDR_CTRL, 32'd1, 4'hF, 1'b0, "enable for the new layer");
    check(out_queue.size() > 0, "bench: output drained before the change");
    apb_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_0001, 1'b0, "new size not applied before the drain");
    act_send(short_case, 0, case_tokens[short_case]);
    wait_cycles(2000);
    check(tokens_admitted == case_tokens[long_case],
          $sformatf("%0d tokens admitted before the drain, expected %0d", tokens_admitted, case_tokens[long_case]));
    out_stall <= 1'b0;
    wait_applied("new hidden size");
    wait_drained(8 * case_d[long_case] + 10000, "both layers");
    check(tokens_out == case_tokens[long_case] + case_tokens[short_case],
          $sformatf("%0d of %0d tokens left", tokens_out, case_tokens[long_case] + case_tokens[short_case]));
    group_end();

    // A new pair waits while a token is partly accepted
    group_begin("configuration taken at a token boundary");
    act_send(short_case, 0, 1);
    act_limit <= 32'(case_act_base[short_case] + case_d[short_case] / 8);
    wait_act_done(2000, "first half of a token");
    apb_write(ADDR_CTRL, 32'd0, 4'hF, 1'b0, "disable inside a token");
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_0003, 1'b0, "pair not taken inside a token");
    act_limit <= 32'(case_act_base[short_case] + case_d[short_case] / 4);
    @(posedge clk);
    wait_act_done(2000, "second half of the token");
    wait_applied("disable after the token");
    wait_drained(2 * case_d[short_case] + 4000, "token around the disable");
    wait_status(STATUS_IDLE, 1'b1, 20, "idle after the disable");
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Memory test
  // ----------------------------------------------------------------
  // ----------------------------------------------------------------
  // Memory-test start around a reset
  // ----------------------------------------------------------------
  // A start written as the first access after a reset ends runs like any
  // start of an empty core. One written while rst_n alone is asserted may
  // be refused at the port, run after the reset or be refused by the core,
  // but the write must not be taken and dropped.
  task automatic start_after_reset(input int kind, input real lead);
    string       what;
    logic [31:0] status;
    int          polls;
    what = $sformatf("start as the first access after %s, %.2f ns after a pclk rise", reset_name(kind), lead);
    @(posedge pclk);
    #(lead);
    pulse_reset(kind);
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'h1, 1'b0, what);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_BIST_BUSY] !== 1'b1 && polls < 40);
    check(status[STATUS_BIST_BUSY] === 1'b1, $sformatf("%s: bist_busy not seen (0x%08h)", what, status));
    if (status[STATUS_BIST_BUSY] === 1'b1) begin
      memory_running = 1'b1;
      memory_done    = 1'b0;
      model_discard_sets();
      wait_bist_done(what, status);
      check(status[STATUS_BIST_PASS] === 1'b1, $sformatf("%s: STATUS.pass 0 (0x%08h)", what, status));
    end else begin
      memory_test_window = 1'b0;
    end
  endtask

  task automatic start_during_core_reset();
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] error_bits;
    logic        error;
    logic        completed;
    int          polls;
    rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    memory_test_window = 1'b1;
    u_apb.access(1'b1, ADDR_BIST_CTRL, 32'd1, 4'h1, unused, error, completed);
    check(completed, "start during rst_n: write got no pready");
    #(reset_ns);
    rst_n = 1'b1;
    if (error) begin
      memory_test_window = 1'b0;
      return;
    end
    polls = 0;
    do begin
      read_status(status);
      apb_read(ADDR_ERROR, error_bits, error);
      polls++;
    end while (status[STATUS_BIST_BUSY] !== 1'b1 && error_bits[ERROR_REFUSED] !== 1'b1 && polls < 40);
    check(status[STATUS_BIST_BUSY] === 1'b1 || error_bits[ERROR_REFUSED] === 1'b1,
          $sformatf("start during rst_n taken without pslverr, then neither run nor refused (STATUS 0x%08h)", status));
    if (status[STATUS_BIST_BUSY] === 1'b1) begin
      memory_running = 1'b1;
      memory_done    = 1'b0;
      model_discard_sets();
      wait_bist_done("start during rst_n", status);
    end else begin
      memory_test_window = 1'b0;
      clear_errors("refusal of a start during rst_n");
    end
  endtask

  task automatic test_bist();
    int          slot;
    longint      started;
    logic [31:0] status;
    int          count_before;

    load_case("bist", slot);
    power_on();
    configure(case_d[slot], 1'b1);

    group_begin("memory test refused while busy");
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set 0");
    act_send(slot, 0, 2);
    wait_admitted(1, 2000, "token 0");
    wait_cycles(50);
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'hF, 1'b0, "start while busy");
    wait_drained(3 * case_d[slot] + 4000, "tokens around the refused start");
    repeat (10) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'd2, 32'h0000_0002, 1'b0, "ERROR.bist_refused");
    read_status(status);
    check(status[STATUS_BIST_BUSY] === 1'b0 && status[STATUS_BIST_DONE] === 1'b0,
          $sformatf("no test after a refused start (STATUS 0x%08h)", status));
    apb_write(ADDR_ERROR, 32'd2, 4'hF, 1'b0, "clear bist_refused");
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0002, 1'b0, "ERROR.bist_refused cleared");
    check(tokens_out == 2, $sformatf("%0d of 2 tokens left", tokens_out));
    group_end();

    group_begin("memory test while idle");
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'hF, 1'b0, "start while idle");
    wait_bist_started("start while idle");
    started = cycle;
    model_discard_sets();
    coef_send(slot, 1, 1);
    act_send(slot, 2, 2);
    wait_cycles(2000);
    check(last_coef_cycle < started && last_act_cycle < started, "beat accepted during the memory test");
    wait_bist_done("test while idle", status);
    check(status[STATUS_BIST_PASS] === 1'b1, $sformatf("bist_pass not set (STATUS 0x%08h)", status));
    check(status[STATUS_SET_ACTIVE] === 1'b0, "set active after the memory test");
    apb_expect(ADDR_BIST_FAIL, 32'd0, 32'h0003_FFFF, 1'b0, "BIST_FAIL after a clean test");
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0002, 1'b0, "no refusal for an idle start");
    group_end();

    group_begin("traffic after the memory test");
    wait_coef_done(6000, "set 1 after the test");
    wait_drained(3 * case_d[slot] + 6000, "tokens after the test");
    check(tokens_out == 4, $sformatf("%0d of 4 tokens left", tokens_out));
    group_end();

    group_begin("memory test with a set pending");
    count_before = tokens_out;
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "pending set");
    read_status(status);
    check(status[STATUS_SET_ACTIVE] === 1'b1, "set active before the test");
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'hF, 1'b0, "start with a set pending");
    wait_bist_started("start with a set pending");
    model_discard_sets();
    wait_bist_done("test with a set pending", status);
    check(status[STATUS_BIST_PASS] === 1'b1, "bist_pass with a set pending");
    check(status[STATUS_SET_ACTIVE] === 1'b0, "pending set discarded by the test");
    coef_send(slot, 1, 1);
    wait_coef_done(5000, "whole new set after the test");
    act_send(slot, 0, 2);
    wait_drained(3 * case_d[slot] + 6000, "tokens with the new set");
    check(tokens_out == count_before + 2, $sformatf("%0d of 2 tokens left", tokens_out - count_before));
    group_end();

    group_begin("test result cleared by rst_n");
    reset_pulse(1'b1, 1'b0, -1, 0, 0, -1, 0);
    check_after_reset("rst_n after a memory test", 1'b1, case_d[slot]);
    read_status(status);
    check(status[STATUS_BIST_DONE] === 1'b0, $sformatf("STATUS.done kept through rst_n (0x%08h)", status));
    group_end();

    // rst_n released at eight points over one pclk period, then presetn
    group_begin("memory-test start as the first access after each reset");
    for (int step = 0; step < 8; step++)
      start_after_reset(0, 0.37 + step * 1.25);
    start_after_reset(1, 0.37);
    start_after_reset(1, 5.37);
    group_end();

    group_begin("memory-test start written during rst_n alone");
    start_during_core_reset();
    group_end();
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    logic [31:0] fails;
    logic        error;

    power_on();
    group_begin("memory test with a stuck bit");
    wait_applied("reset configuration");
    apb_write(ADDR_BIST_CTRL, 32'd1, 4'hF, 1'b0, "start");
    wait_bist_done("faulty memories", status);
    check(status[STATUS_BIST_PASS] === 1'b0, "bist_pass set with a stuck bit");
    apb_read(ADDR_BIST_FAIL, fails, error);
    check(!error && fails[17:0] == 18'h3FFFF, $sformatf("BIST_FAIL 0x%08h, not every macro failing with a stuck bit", fails));
    $display("  BIST_FAIL 0x%05h", fails[17:0]);
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Output stalls
  // ----------------------------------------------------------------
  bit sender_done;

  // scale_ready follows scale_stall through a register, so this gives one
  // cycle of scale_ready, one cycle after the call
  task automatic scale_take();
    scale_stall <= 1'b0;
    @(posedge clk);
    scale_stall <= 1'b1;
  endtask

  task automatic stall_phase(input bit stall_out, input bit stall_scale, input int length);
    out_stall   <= stall_out;
    scale_stall <= stall_scale;
    wait_cycles(length);
    out_stall   <= 1'b0;
    scale_stall <= 1'b0;
  endtask

  task automatic test_stall();
    int slot;
    int count;
    int full_before;
    int count_before;

    load_case("stall", slot);
    count = case_tokens[slot];
    power_on();
    configure(case_d[slot], 1'b1);
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set 0");

    sender_done = 1'b0;
    fork
      begin
        act_send(slot, 0, count);
        wait_act_done(200000, "first pass");
        act_send(slot, 0, count);
        wait_act_done(200000, "second pass");
        sender_done = 1'b1;
      end
    join_none

    group_begin("out_ready low alone");
    wait_cycles(300);
    stall_phase(1'b1, 1'b0, 2500);
    wait_cycles(400);
    group_end();

    group_begin("scale_ready low alone");
    full_before = full_stall_cycles;
    stall_phase(1'b0, 1'b1, 2500);
    check(open_max <= OPEN_LIMIT, $sformatf("%0d tokens open", open_max));
    check(full_stall_cycles - full_before >= 100,
          $sformatf("act_ready low with four tokens open for %0d cycles", full_stall_cycles - full_before));
    wait_cycles(400);
    group_end();

    group_begin("both outputs low");
    stall_phase(1'b1, 1'b1, 2500);
    wait_cycles(400);
    group_end();

    group_begin("scales taken after words");
    scale_after_words <= 1'b1;
    out_gap           <= 10'd300;
    wait (sender_done);
    wait_drained(8 * count * case_d[slot] + 10000, "all tokens");
    check(tokens_out == 2 * count, $sformatf("%0d of %0d tokens left", tokens_out, 2 * count));
    check(scales_out == 2 * count, $sformatf("%0d of %0d scales taken", scales_out, 2 * count));
    check(open_max <= OPEN_LIMIT, $sformatf("%0d tokens open", open_max));
    group_end();
    out_gap           <= 10'd0;
    scale_after_words <= 1'b0;

    // With the FIFO full, each scale taken admits one token, whose scale
    // then joins three held ones. The next scale is taken at a delay after
    // that token's last input beat that grows by one cycle a token, so one
    // take falls in each cycle around the entry of the new scale.
    group_begin("scale FIFO full, takes swept");
    count_before = tokens_out;
    scale_stall <= 1'b1;
    act_send(slot, 0, OPEN_LIMIT);
    wait_act_done(4 * case_d[slot] + 4000, "tokens that fill the scale FIFO");
    wait_cycles(2000);
    check(open_tokens == OPEN_LIMIT, $sformatf("%0d tokens open with scale_ready low", open_tokens));
    scale_take();
    for (int step = 0; step < SCALE_SWEEP_STEPS; step++) begin
      longint take_cycle;
      act_send(slot, (OPEN_LIMIT + step) % count, 1);
      wait_act_done(2 * case_d[slot] + 2000, $sformatf("token of sweep step %0d", step));
      take_cycle = last_act_cycle + SCALE_SWEEP_FIRST + step;
      while (cycle < take_cycle)
        @(posedge clk);
      scale_take();
    end
    scale_stall <= 1'b0;
    wait_drained(8 * case_d[slot] + 6000, "tokens of the sweep");
    check(tokens_out - count_before == OPEN_LIMIT + SCALE_SWEEP_STEPS,
          $sformatf("%0d of %0d tokens left", tokens_out - count_before, OPEN_LIMIT + SCALE_SWEEP_STEPS));
    check(open_max <= OPEN_LIMIT, $sformatf("%0d tokens open", open_max));
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Single token after reset
  // ----------------------------------------------------------------
  task automatic test_single();
    int slot;
    int count_before;

    load_case("single", slot);
    power_on();
    for (int round = 0; round < 3; round++) begin
      group_begin($sformatf("single token, round %0d", round));
      if (round == 0) begin
        configure(case_d[slot], 1'b1);
      end else if (round == 1) begin
        reset_pulse(1'b1, 1'b0, -1, 0, 0, -1, 0);
        wait_applied("resend after rst_n");
      end else begin
        reset_pulse(1'b1, 1'b1, -1, 0, 0, -1, 0);
        configure(case_d[slot], 1'b1);
      end
      count_before = tokens_out;
      coef_send(slot, 0, 1);
      act_send(slot, 0, 1);
      wait_coef_done(4000, "first set");
      wait_drained(3000, "single token in an idle stream");
      check(tokens_out == count_before + 1 && scales_out == tokens_out, "single token left completely");
      wait_cycles(500);
      check(tokens_out == count_before + 1, "nothing after the single token");
      group_end();
    end
  endtask

  // ----------------------------------------------------------------
  // Set tagging by port order
  // ----------------------------------------------------------------
  task automatic wait_ready_pair(input int budget, input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(act_ready && coef_ready) && waited < budget);
    check(act_ready && coef_ready, $sformatf("%s: both ports never ready together", what));
  endtask

  task automatic test_order();
    int     slot;
    int     length;
    int     token;
    int     held;
    bit     stuck;
    longint set_cycle;

    load_case("order", slot);
    length = case_d[slot] / 4;
    power_on();
    configure(case_d[slot], 1'b1);

    group_begin("first set and token");
    run_tokens(slot, 0, 0, 1, "token 0");
    group_end();

    group_begin("last set beat with a token start");
    coef_send(slot, 1, 1);
    coef_limit <= 32'(case_coef_base[slot] + 2 * SET_BEATS - 1);
    act_send(slot, 1, 0);
    wait_coef_done(4000, "set 1 but its last beat");
    wait_ready_pair(2000, "same cycle");
    coef_limit <= 32'(case_coef_base[slot] + 2 * SET_BEATS);
    act_limit  <= 32'(case_act_base[slot] + 2 * length);
    @(posedge clk);
    wait_drained(3000, "token 1");
    check(last_set_cycle == first_beat_cycle[1],
          $sformatf("case not reached: set done at %0d, token 1 at %0d", last_set_cycle, first_beat_cycle[1]));
    check(first_beat_set[1] == 0, "bench: token 1 should use set 0");
    act_send(slot, 2, 1);
    wait_drained(3000, "token 2");
    check(first_beat_set[2] == 1, "bench: token 2 should use set 1");
    group_end();

    group_begin("token start a cycle after the set");
    coef_send(slot, 2, 1);
    coef_limit <= 32'(case_coef_base[slot] + 3 * SET_BEATS - 1);
    act_send(slot, 3, 0);
    wait_coef_done(4000, "set 2 but its last beat");
    wait_ready_pair(2000, "one cycle apart");
    coef_limit <= 32'(case_coef_base[slot] + 3 * SET_BEATS);
    @(posedge clk);
    act_limit  <= 32'(case_act_base[slot] + 4 * length);
    @(posedge clk);
    wait_drained(3000, "token 3");
    check(last_set_cycle + 1 == first_beat_cycle[3],
          $sformatf("case not reached: set done at %0d, token 3 at %0d", last_set_cycle, first_beat_cycle[3]));
    check(first_beat_set[3] == 2, "bench: token 3 should use set 2");
    group_end();

    // Stall the output until the input backs up inside a token, then let
    // the set complete. That token started first, so it keeps the old set.
    group_begin("token held by a stalled output");
    coef_send(slot, 0, 1);
    coef_limit <= 32'(case_coef_base[slot] + SET_BEATS - 1);
    wait_coef_done(4000, "set 0 again but its last beat");
    out_stall <= 1'b1;
    held  = -1;
    token = 4;
    for (int sent = 0; sent < 12; sent++) begin
      act_send(slot, token, 1);
      wait_act_stuck(400, 8000, stuck);
      if (stuck) begin
        if (act_in_token != 0)
          held = tokens_admitted - 1;
        break;
      end
      token = (token + 1) % case_tokens[slot];
    end
    check(held >= 0, "case not reached: the input never backed up inside a token");
    coef_limit <= 32'(case_coef_base[slot] + SET_BEATS);
    @(posedge clk);
    wait_coef_done(2000, "last beat of the set");
    set_cycle = last_set_cycle;
    wait_cycles(200);
    out_stall <= 1'b0;
    wait_act_done(20000, "rest of the held token");
    act_send(slot, (token + 1) % case_tokens[slot], 1);
    wait_drained(20000, "tokens around the held one");
    if (held >= 0) begin
      check(first_beat_cycle[held] < set_cycle, "bench: held token started after the set");
      check(first_beat_set[held] == 2, $sformatf("bench: held token %0d should use set 2", held));
      check(first_beat_set[held + 1] == 0, "bench: token after the held one should use set 0");
      $display("  admitted token %0d held from cycle %0d, set done at cycle %0d", held, first_beat_cycle[held], set_cycle);
    end
    group_end();

    // each set waits for a token to claim it, so tokens outlast both sets
    group_begin("two sets with tokens between");
    coef_send(slot, 1, 2);
    act_send(slot, 0, case_tokens[slot]);
    wait_coef_done(20000, "two sets");
    wait_drained(20000, "tokens between sets");
    check(tokens_out == tokens_admitted, $sformatf("%0d of %0d tokens left", tokens_out, tokens_admitted));
    group_end();
  endtask

  // ----------------------------------------------------------------
  // Scales of 0 and ERROR.zero
  // ----------------------------------------------------------------
  // Sweep of the clear against the event. Each token of a scale of 0 takes
  // one access in the third or fourth pclk rise after the scale has left,
  // a read or a clear, and the start of each group of four tokens moves by
  // two clk cycles, so the lead of the next pclk rise over the scale covers
  // a whole pclk period.
  localparam int ZERO_GROUPS = 6;
  localparam int ZERO_ROLES  = 4;
  localparam int ZERO_STEPS  = ZERO_GROUPS * ZERO_ROLES;

  bit  sweep_write  [ZERO_STEPS];
  int  sweep_rise   [ZERO_STEPS];
  real sweep_lead   [ZERO_STEPS];
  bit  sweep_result [ZERO_STEPS];

  // Sends one token and returns once its scale has been taken
  task automatic zero_token_scale(input int slot, input int token, output real scale_time);
    int taken;
    taken = scales_out;
    act_send(slot, token, 1);
    wait (scales_out != taken);
    scale_time = $realtime;
  endtask

  task automatic zero_flag_after(input real scale_time, input logic expected, input string what);
    logic [31:0] data;
    real         sampled;
    apb_access_at(scale_time + ZERO_LATENCY_NS, 1'b0, ADDR_ERROR, 32'd0, 4'd0, data, sampled, what);
    check(data[ERROR_ZERO] === expected,
          $sformatf("%s: ERROR.zero %b %.1f ns after the scale left, expected %b",
                    what, data[ERROR_ZERO], sampled - scale_time, expected));
  endtask

  task automatic zero_clear(input string what);
    apb_write(ADDR_ERROR, 32'h0000_0004, 4'b0001, 1'b0, what);
    zero_expected = 1'b0;
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, {what, ", read back"});
  endtask

  task automatic test_zero();
    int          slot;
    int          zero_tokens [$];
    int          nonzero;
    int          coincident;
    real         scale_time;
    real         sampled;
    logic [31:0] data;

    load_case("zero", slot);
    power_on();

    group_begin("ID and ERROR after reset");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
    apb_expect(ADDR_ID, 32'(ID_REVISION), 32'h0000_00FF, 1'b0, "ID metal revision");
    apb_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, 1'b0, "ERROR after reset");
    configure(case_d[slot], 1'b1);
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set 0");
    group_end();

    // Each token alone, its flag read 8 pclk periods after its scale left
    group_begin("scales of 0 and nonzero scales");
    nonzero = 0;
    for (int token = 0; token < case_tokens[slot]; token++) begin
      logic zero;
      zero = scale_mem[case_scale_base[slot] + token] == 16'h0000;
      zero_token_scale(slot, token, scale_time);
      zero_flag_after(scale_time, zero,
                      $sformatf("token %0d, scale 0x%04h", token, scale_mem[case_scale_base[slot] + token]));
      if (zero) begin
        zero_tokens.push_back(token);
        apb_write(ADDR_ERROR, 32'h0000_0004, 4'b1110, 1'b0, "ERROR.zero clear without pstrb[0]");
        apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "ERROR.zero kept without pstrb[0]");
        apb_write(ADDR_ERROR, 32'h0000_0003, 4'b0001, 1'b0, "clear of the other ERROR bits");
        apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "ERROR.zero kept by the other clears");
        zero_clear($sformatf("ERROR.zero clear after token %0d", token));
      end else begin
        nonzero++;
      end
      wait_drained(3 * case_d[slot] + 4000, $sformatf("token %0d", token));
    end
    check(zero_tokens.size() >= 3 && nonzero >= 3,
          $sformatf("bench: case has %0d tokens with a scale of 0 and %0d without", zero_tokens.size(), nonzero));
    group_end();

    // The access samples ERROR.zero at rise 3 or 4 after the scale left. A
    // read there gives 1 only if the event came at an earlier rise, and the
    // event comes no earlier for a smaller lead, so two reads bracket the
    // event of a clear between them in lead. A clear with a read at its own
    // rise that gave 0 at a larger lead, and a read at the next rise that
    // gave 1 at a smaller lead, met its event in the same cycle.
    group_begin("event and clear in the same cycle");
    zero_clear("ERROR.zero clear before the sweep");
    for (int step = 0; step < ZERO_STEPS; step++) begin
      int role;
      real rise;
      role               = step % ZERO_ROLES;
      sweep_write[step]  = role % 2;
      sweep_rise[step]   = 3 + role / 2;
      wait_cycles(2 * (step / ZERO_ROLES));
      zero_token_scale(slot, zero_tokens[step % zero_tokens.size()], scale_time);
      rise              = next_pclk_rise(scale_time);
      sweep_lead[step]  = rise - scale_time;
      rise             += (sweep_rise[step] - 1) * PCLK_PERIOD;
      apb_access_at(rise, sweep_write[step], ADDR_ERROR, 32'h0000_0004, {3'd0, sweep_write[step]},
                    data, sampled, $sformatf("sweep step %0d", step));
      check(sampled > rise - 0.01 && sampled < rise + 0.01,
            $sformatf("bench: sweep step %0d sampled at %.3f ns, not at rise %0d", step, sampled, sweep_rise[step]));
      sweep_result[step] = data[ERROR_ZERO];
      apb_access_at(scale_time + ZERO_LATENCY_NS, 1'b0, ADDR_ERROR, 32'd0, 4'd0, data, sampled, "flag after the sweep step");
      if (sweep_write[step])
        sweep_result[step] = data[ERROR_ZERO];
      else
        check(data[ERROR_ZERO] === 1'b1, $sformatf("sweep step %0d: ERROR.zero %b %.1f ns after the scale left",
                                                   step, data[ERROR_ZERO], sampled - scale_time));
      zero_clear($sformatf("ERROR.zero clear after sweep step %0d", step));
      wait_drained(3 * case_d[slot] + 4000, $sformatf("sweep step %0d", step));
    end

    coincident = 0;
    for (int step = 0; step < ZERO_STEPS; step++) begin
      int lowest;
      int highest;
      if (!sweep_write[step])
        continue;
      lowest  = 0;
      highest = 99;
      for (int other = 0; other < ZERO_STEPS; other++) begin
        if (sweep_write[other])
          continue;
        if (sweep_lead[other] >= sweep_lead[step] && !sweep_result[other] && sweep_rise[other] > lowest)
          lowest = sweep_rise[other];
        if (sweep_lead[other] <= sweep_lead[step] && sweep_result[other] && sweep_rise[other] - 1 < highest)
          highest = sweep_rise[other] - 1;
      end
      check(lowest <= highest, $sformatf("bench: sweep step %0d, event not later for a smaller lead", step));
      if (lowest >= sweep_rise[step])
        check(sweep_result[step] === 1'b1,
              $sformatf("sweep step %0d: clear at rise %0d, at or before its event at rise %0d or later, left ERROR.zero 0",
                        step, sweep_rise[step], lowest));
      else if (highest < sweep_rise[step])
        check(sweep_result[step] === 1'b0,
              $sformatf("sweep step %0d: clear at rise %0d, after its event at rise %0d or earlier, left ERROR.zero 1",
                        step, sweep_rise[step], highest));
      if (lowest == sweep_rise[step] && highest == sweep_rise[step])
        coincident++;
      $display("  sweep step %2d: clear at rise %0d, lead %.3f ns, event at rise %0d to %0d, ERROR.zero %b",
               step, sweep_rise[step], sweep_lead[step], lowest, highest, sweep_result[step]);
    end
    check(coincident > 0, "case not reached: no clear shown in the cycle of its event");
    $display("  %0d clears shown in the cycle of their event", coincident);
    group_end();

    // presetn alone clears the flag, and the next event sets it again
    group_begin("presetn alone");
    zero_token_scale(slot, zero_tokens[0], scale_time);
    zero_flag_after(scale_time, 1'b1, "zero token before presetn");
    wait_drained(3 * case_d[slot] + 4000, "zero token before presetn");
    reset_pulse(1'b0, 1'b1, -1, 0, 0, -1, 0);
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, "first access after presetn");
    configure(case_d[slot], 1'b1);
    apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, "ERROR after presetn and the resent pair");
    zero_token_scale(slot, zero_tokens[1], scale_time);
    zero_flag_after(scale_time, 1'b1, "zero token after presetn");
    wait_drained(3 * case_d[slot] + 4000, "zero token after presetn");
    group_end();

    // rst_n alone keeps a set flag
    group_begin("rst_n alone keeps ERROR.zero");
    reset_pulse(1'b1, 1'b0, -1, 0, 0, -1, 0);
    apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "first access after rst_n");
    wait_applied("pair resent after rst_n");
    repeat (16) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0007, 1'b0, "ERROR.zero kept over rst_n");
    zero_clear("ERROR.zero clear after rst_n");
    group_end();

    // rst_n alone clears the core's toggle after one event. The pclk side
    // sees that change about when it sees the reset, and three reset starts
    // a third of a pclk period apart put the two in the same rise at least
    // twice.
    group_begin("rst_n alone after one event");
    for (int start = 0; start < 3; start++) begin
      coef_send(slot, 0, 1);
      wait_coef_done(4000, "set after rst_n");
      zero_token_scale(slot, zero_tokens[start + 1], scale_time);
      zero_flag_after(scale_time, 1'b1, "zero token before rst_n");
      zero_clear("ERROR.zero clear before rst_n");
      wait_drained(3 * case_d[slot] + 4000, "zero token before rst_n");
      @(posedge pclk);
      #(0.61 + start * PCLK_PERIOD / 3.0);
      reset_pulse(1'b1, 1'b0, -1, 0, 0, -1, 0);
      apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, $sformatf("first access after rst_n start %0d", start));
      wait_applied("pair resent after rst_n");
      repeat (16) @(posedge pclk);
      apb_expect(ADDR_ERROR, 32'd0, 32'h0000_0007, 1'b0, $sformatf("ERROR.zero after rst_n start %0d", start));
    end
    coef_send(slot, 0, 1);
    wait_coef_done(4000, "set after the last rst_n");
    zero_token_scale(slot, case_tokens[slot] - 1, scale_time);
    zero_flag_after(scale_time, 1'b0, "nonzero token after rst_n");
    wait_drained(3 * case_d[slot] + 4000, "nonzero token after rst_n");
    group_end();
  endtask

  // ================================================================
  // Main
  // ================================================================
  initial begin
    int seed_value;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = 32'(seed_value);
    random_state = 32'd0;
    if (test_name == "resets")
      watchdog_us = 2000.0;
    else if (test_name == "random")
      watchdog_us = 200.0;
    else
      watchdog_us = 120.0;
    #0.1;
    reset_ns = 40.0;
    if (8.0 * period_ns > reset_ns)
      reset_ns = 8.0 * period_ns;
    $display("test %s, seed %0d, clk period %.4f ns, reset length %.1f ns", test_name, seed_value, period_ns, reset_ns);

    case (test_name)
      "workload":   test_workload();
      "quarter":    test_quarter();
      "idle":       test_idle();
      "random":     test_random();
      "special":    test_special();
      "resets":     test_resets();
      "apb":        test_apb();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "stall":      test_stall();
      "single":     test_single();
      "order":      test_order();
      "zero":       test_zero();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    check_error_end();
    finish_bench();
  end

endmodule
