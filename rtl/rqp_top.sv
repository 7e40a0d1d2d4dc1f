// ---------------------------------------------------------------------------
// rqp_top.sv
// Obernai-RQP top with four rotation partitions
// ---------------------------------------------------------------------------

module rqp_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic [63:0]  act_data,
  input  logic         act_valid,
  output logic         act_ready,

  input  logic [127:0] coef_data,
  input  logic         coef_valid,
  output logic         coef_ready,

  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,

  output logic [15:0]  scale_data,
  output logic         scale_valid,
  input  logic         scale_ready,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // ---- Resets --------------------------------------------------------------

  logic       rst_sync_n;
  logic       rst_core_n;
  logic       rst_core_late_n;
  logic       rst_apb_n;
  logic [3:0] rst_part_n;
  logic       branch_reset;

  rqp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  rqp_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (rst_apb_n)
  );

  // The ready flops at the ports see the synchronizer output, one edge ahead
  // of the logic reset, so no beat is accepted in a reset cycle.
  always_ff @(posedge clk) begin
    rst_core_n      <= rst_sync_n;
    rst_core_late_n <= rst_core_n;
    rst_part_n      <= {4{rst_core_n}};
  end

  // Ready flops take their first value in the cycle after the reset ends,
  // so the branch clocks run through the reset and one cycle beyond it.
  assign branch_reset = ~rst_core_n | ~rst_core_late_n;

  // ---- Branch root gates ---------------------------------------------------

  logic clk_act;
  logic clk_coef;
  logic clk_scale;
  logic clk_rob;
  logic act_branch_enable;
  logic coef_branch_enable;
  logic scale_branch_enable;
  logic rob_branch_enable;
  logic act_root_enable;
  logic coef_root_enable;
  logic scale_root_enable;
  logic rob_root_enable;

  rqp_clock_gate u_root_act (
    .clk     (clk),
    .enable  (act_root_enable),
    .scan_en (scan_en),
    .gclk    (clk_act)
  );

  rqp_clock_gate u_root_coef (
    .clk     (clk),
    .enable  (coef_root_enable),
    .scan_en (scan_en),
    .gclk    (clk_coef)
  );

  rqp_clock_gate u_root_scale (
    .clk     (clk),
    .enable  (scale_root_enable),
    .scan_en (scan_en),
    .gclk    (clk_scale)
  );

  rqp_clock_gate u_root_rob (
    .clk     (clk),
    .enable  (rob_root_enable),
    .scan_en (scan_en),
    .gclk    (clk_rob)
  );

  // ---- Branch gates --------------------------------------------------------

  logic gclk_act;
  logic gclk_coef;
  logic gclk_scale;
  logic gclk_rob_write;
  logic gclk_rob_read;
  logic gclk_mbist;
  logic gpclk_regs;
  logic act_gate_enable;
  logic coef_gate_enable;
  logic scale_gate_enable;
  logic rob_write_enable;
  logic rob_read_enable;
  logic mbist_gate_enable;
  logic regs_gate_enable;

  rqp_clock_gate u_gate_act (
    .clk     (clk_act),
    .enable  (act_gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk_act)
  );

  rqp_clock_gate u_gate_coef (
    .clk     (clk_coef),
    .enable  (coef_gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk_coef)
  );

  rqp_clock_gate u_gate_scale (
    .clk     (clk_scale),
    .enable  (scale_gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk_scale)
  );

  rqp_clock_gate u_gate_rob_write (
    .clk     (clk_rob),
    .enable  (rob_write_enable),
    .scan_en (scan_en),
    .gclk    (gclk_rob_write)
  );

  rqp_clock_gate u_gate_rob_read (
    .clk     (clk_rob),
    .enable  (rob_read_enable),
    .scan_en (scan_en),
    .gclk    (gclk_rob_read)
  );

  rqp_clock_gate u_gate_mbist (
    .clk     (clk),
    .enable  (mbist_gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk_mbist)
  );

  rqp_clock_gate u_gate_regs (
    .clk     (pclk),
    .enable  (regs_gate_enable),
    .scan_en (scan_en),
    .gclk    (gpclk_regs)
  );

  // ---- Core control --------------------------------------------------------

  logic        enable;
  logic [13:0] hidden;
  logic        config_seen;
  logic        config_pending;
  logic        part_enable;
  logic        bist_request;
  logic        bist_answer;
  logic        bist_refused;
  logic        bist_started;
  logic        bist_done;
  logic [17:0] bist_fail;
  logic [17:0] bist_fail_in;
  logic        set_pending;
  logic        set_available;
  logic        set_taken;
  logic        token_started;
  logic        beat_idle;
  logic        open_empty;
  logic        loader_empty;
  logic        rob_empty;
  logic        special_event;
  logic        zero_event;
  logic        scale_accept;
  logic        out_token_done;
  logic [3:0]  tokens_in_flight;
  logic        drained;
  logic        start_allowed;
  logic        load_allowed;
  logic        ports_quiet;
  logic        act_quiet;
  logic        coef_quiet;

  logic        test_active;
  logic        test_ce;
  logic        test_we;
  logic [7:0]  test_addr;
  logic        test_wdata;
  logic        test_cmp;
  logic        test_expect;
  logic        test_clear;

  // Handshakes at the east ports are registered before they reach the
  // counters, because out_ready and scale_ready arrive late in the cycle.
  always_ff @(posedge clk_scale) begin
    if (!rst_core_n) begin
      scale_accept <= 1'b0;
    end else begin
      scale_accept <= scale_valid & scale_ready;
    end
  end

  always_ff @(posedge clk_rob) begin
    if (!rst_core_n) begin
      out_token_done <= 1'b0;
    end else begin
      out_token_done <= out_valid & out_ready & out_last;
    end
  end

  // Tokens in flight
  always_ff @(posedge clk_act) begin
    if (!rst_core_n) begin
      tokens_in_flight <= '0;
    end else begin
      tokens_in_flight <= tokens_in_flight + {3'd0, token_started} - {3'd0, out_token_done};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(token_started && tokens_in_flight == 4'd15))
        else $error("tokens in flight overflow");
    end
  end

  assign drained = open_empty & (tokens_in_flight == 4'd0) & ~token_started & beat_idle;

  // The partitions see a new enable only once nothing is in flight.
  always_ff @(posedge clk_act) begin
    if (!rst_core_n) begin
      part_enable <= 1'b0;
    end else if (drained) begin
      part_enable <= enable;
    end
  end

  // A pending configuration or memory-test request closes admission at the
  // next token boundary, so either is taken with both ports quiet.
  assign start_allowed = config_seen & enable & part_enable & set_available & ~test_active
                       & ~config_pending & ~bist_request;
  assign load_allowed  = rst_sync_n & config_seen & ~test_active & ~bist_request;
  assign ports_quiet   = act_quiet & coef_quiet;

  // ---- Root gate enables ---------------------------------------------------

  // The admission count and part_enable run on the distributor's clock,
  // scale_accept on the scale path's and out_token_done on the reorder
  // buffer's, so each root also opens for the flops that it adds here.
  // Every term is registered: the input ports' handshakes and port
  // registers sit outside the roots (rqp_port_in).
  assign act_root_enable   = branch_reset | act_branch_enable | out_token_done
                           | (drained & (part_enable != enable));
  assign coef_root_enable  = branch_reset | coef_branch_enable;
  assign scale_root_enable = branch_reset | scale_branch_enable | scale_accept;
  assign rob_root_enable   = branch_reset | rob_branch_enable | out_token_done;

  // ---- Activation input and distributor ------------------------------------

  logic [63:0] part_in_data;
  logic [3:0]  part_in_valid;
  logic [3:0]  part_in_ready;
  logic        part_in_start;
  logic        part_in_swap;
  logic [6:0]  part_in_blocks;

  rqp_act_in u_act_in (
    .core_clk      (clk),
    .clk           (clk_act),
    .gclk          (gclk_act),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .act_data      (act_data),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .hidden        (hidden[13:2]),
    .port_open     (rst_sync_n),
    .start_allowed (start_allowed),
    .set_pending   (set_pending),
    .set_taken     (set_taken),
    .token_started (token_started),
    .scale_accept  (scale_accept),
    .beat_idle     (beat_idle),
    .port_quiet    (act_quiet),
    .open_empty    (open_empty),
    .gate_enable   (act_gate_enable),
    .branch_enable (act_branch_enable),
    .part_data     (part_in_data),
    .part_valid    (part_in_valid),
    .part_ready    (part_in_ready),
    .part_start    (part_in_start),
    .part_swap     (part_in_swap),
    .part_blocks   (part_in_blocks)
  );

  // ---- Coefficient input and loader ----------------------------------------

  logic [127:0] part_coef_data;
  logic [7:0]   part_coef_addr;
  logic [3:0]   part_coef_valid;
  logic [3:0]   part_coef_ready;

  rqp_coef_in u_coef_in (
    .core_clk        (clk),
    .clk             (clk_coef),
    .gclk            (gclk_coef),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .coef_data       (coef_data),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .load_allowed    (load_allowed),
    .discard         (bist_started),
    .set_taken       (set_taken),
    .set_pending     (set_pending),
    .set_available   (set_available),
    .loader_empty    (loader_empty),
    .port_quiet      (coef_quiet),
    .gate_enable     (coef_gate_enable),
    .branch_enable   (coef_branch_enable),
    .part_coef_data  (part_coef_data),
    .part_coef_addr  (part_coef_addr),
    .part_coef_valid (part_coef_valid),
    .part_coef_ready (part_coef_ready)
  );

  // ---- Scale loop ----------------------------------------------------------

  logic [3:0][15:0] max_data;
  logic [3:0]       max_special;
  logic [3:0]       max_valid;
  logic [15:0]      recip_scale;
  logic [15:0]      recip_sig;
  logic             recip_valid;

  rqp_scale u_scale (
    .clk           (clk_scale),
    .gclk          (gclk_scale),
    .rst_n         (rst_core_n),
    .max_data      (max_data),
    .max_special   (max_special),
    .max_valid     (max_valid),
    .recip_scale   (recip_scale),
    .recip_sig     (recip_sig),
    .recip_valid   (recip_valid),
    .scale_data    (scale_data),
    .scale_valid   (scale_valid),
    .scale_ready   (scale_ready),
    .special_event (special_event),
    .zero_event    (zero_event),
    .gate_enable   (scale_gate_enable),
    .branch_enable (scale_branch_enable)
  );

  // ---- Reorder buffer ------------------------------------------------------

  logic [3:0][31:0] quant_data;
  logic [3:0]       quant_valid;
  logic [3:0]       quant_ready;
  logic [1:0]       rob_fail;

  rqp_rob u_rob (
    .clk           (clk_rob),
    .gclk_write    (gclk_rob_write),
    .gclk_read     (gclk_rob_read),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .hidden        (hidden[13:5]),
    .quant_data    (quant_data),
    .quant_valid   (quant_valid),
    .quant_ready   (quant_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .test_active   (test_active),
    .test_ce       (test_ce),
    .test_we       (test_we),
    .test_addr     (test_addr),
    .test_wdata    (test_wdata),
    .test_cmp      (test_cmp),
    .test_expect   (test_expect),
    .test_clear    (test_clear),
    .test_fail     (rob_fail),
    .empty         (rob_empty),
    .write_enable  (rob_write_enable),
    .read_enable   (rob_read_enable),
    .branch_enable (rob_branch_enable)
  );

  // ---- Memory test ---------------------------------------------------------

  logic [3:0][3:0] part_fail;

  assign bist_fail_in = {rob_fail, part_fail[3], part_fail[2], part_fail[1], part_fail[0]};

  rqp_mbist u_mbist (
    .gclk           (gclk_mbist),
    .rst_n          (rst_core_n),
    .request        (bist_request),
    .decide         (ports_quiet | ~beat_idle),
    .datapath_empty (drained & loader_empty & rob_empty),
    .answer         (bist_answer),
    .refused        (bist_refused),
    .started        (bist_started),
    .test_active    (test_active),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_wdata     (test_wdata),
    .test_cmp       (test_cmp),
    .test_expect    (test_expect),
    .test_clear     (test_clear),
    .fail_in        (bist_fail_in),
    .fail_bits      (bist_fail),
    .done           (bist_done),
    .gate_enable    (mbist_gate_enable)
  );

  // ---- Registers -----------------------------------------------------------

  rqp_apb_regs u_regs (
    .pclk              (pclk),
    .gpclk             (gpclk_regs),
    .prst_sync_n       (rst_apb_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .hidden            (hidden),
    .config_seen       (config_seen),
    .config_pending    (config_pending),
    .token_boundary    (act_quiet & beat_idle),
    .drained           (drained),
    .bist_request      (bist_request),
    .bist_answer       (bist_answer),
    .bist_refused      (bist_refused),
    .special_event     (special_event),
    .zero_event        (zero_event),
    .status_idle       (~enable & drained),
    .status_set_active (set_available),
    .status_bist_busy  (test_active),
    .status_bist_done  (bist_done),
    .bist_fail         (bist_fail),
    .gate_enable       (regs_gate_enable)
  );

  // ---- Partitions ----------------------------------------------------------

  rqp_part u_part0 (
    .clk          (clk),
    .rst_n        (rst_part_n[0]),
    .in_data      (part_in_data),
    .in_valid     (part_in_valid[0]),
    .in_ready     (part_in_ready[0]),
    .in_start     (part_in_start),
    .in_swap      (part_in_swap),
    .in_blocks    (part_in_blocks),
    .coef_data    (part_coef_data),
    .coef_addr    (part_coef_addr),
    .coef_valid   (part_coef_valid[0]),
    .coef_ready   (part_coef_ready[0]),
    .max_data     (max_data[0]),
    .max_special  (max_special[0]),
    .max_valid    (max_valid[0]),
    .recip_scale  (recip_scale),
    .recip_sig    (recip_sig),
    .recip_valid  (recip_valid),
    .quant_data   (quant_data[0]),
    .quant_valid  (quant_valid[0]),
    .quant_ready  (quant_ready[0]),
    .bist_active  (test_active),
    .bist_ce      (test_ce),
    .bist_we      (test_we),
    .bist_addr    (test_addr),
    .bist_wdata   (test_wdata),
    .bist_cmp     (test_cmp),
    .bist_expect  (test_expect),
    .bist_fail    (part_fail[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  rqp_part u_part1 (
    .clk          (clk),
    .rst_n        (rst_part_n[1]),
    .in_data      (part_in_data),
    .in_valid     (part_in_valid[1]),
    .in_ready     (part_in_ready[1]),
    .in_start     (part_in_start),
    .in_swap      (part_in_swap),
    .in_blocks    (part_in_blocks),
    .coef_data    (part_coef_data),
    .coef_addr    (part_coef_addr),
    .coef_valid   (part_coef_valid[1]),
    .coef_ready   (part_coef_ready[1]),
    .max_data     (max_data[1]),
    .max_special  (max_special[1]),
    .max_valid    (max_valid[1]),
    .recip_scale  (recip_scale),
    .recip_sig    (recip_sig),
    .recip_valid  (recip_valid),
    .quant_data   (quant_data[1]),
    .quant_valid  (quant_valid[1]),
    .quant_ready  (quant_ready[1]),
    .bist_active  (test_active),
    .bist_ce      (test_ce),
    .bist_we      (test_we),
    .bist_addr    (test_addr),
    .bist_wdata   (test_wdata),
    .bist_cmp     (test_cmp),
    .bist_expect  (test_expect),
    .bist_fail    (part_fail[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  rqp_part u_part2 (
    .clk          (clk),
    .rst_n        (rst_part_n[2]),
    .in_data      (part_in_data),
    .in_valid     (part_in_valid[2]),
    .in_ready     (part_in_ready[2]),
    .in_start     (part_in_start),
    .in_swap      (part_in_swap),
    .in_blocks    (part_in_blocks),
    .coef_data    (part_coef_data),
    .coef_addr    (part_coef_addr),
    .coef_valid   (part_coef_valid[2]),
    .coef_ready   (part_coef_ready[2]),
    .max_data     (max_data[2]),
    .max_special  (max_special[2]),
    .max_valid    (max_valid[2]),
    .recip_scale  (recip_scale),
    .recip_sig    (recip_sig),
    .recip_valid  (recip_valid),
    .quant_data   (quant_data[2]),
    .quant_valid  (quant_valid[2]),
    .quant_ready  (quant_ready[2]),
    .bist_active  (test_active),
    .bist_ce      (test_ce),
    .bist_we      (test_we),
    .bist_addr    (test_addr),
    .bist_wdata   (test_wdata),
    .bist_cmp     (test_cmp),
    .bist_expect  (test_expect),
    .bist_fail    (part_fail[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  rqp_part u_part3 (
    .clk          (clk),
    .rst_n        (rst_part_n[3]),
    .in_data      (part_in_data),
    .in_valid     (part_in_valid[3]),
    .in_ready     (part_in_ready[3]),
    .in_start     (part_in_start),
    .in_swap      (part_in_swap),
    .in_blocks    (part_in_blocks),
    .coef_data    (part_coef_data),
    .coef_addr    (part_coef_addr),
    .coef_valid   (part_coef_valid[3]),
    .coef_ready   (part_coef_ready[3]),
    .max_data     (max_data[3]),
    .max_special  (max_special[3]),
    .max_valid    (max_valid[3]),
    .recip_scale  (recip_scale),
    .recip_sig    (recip_sig),
    .recip_valid  (recip_valid),
    .quant_data   (quant_data[3]),
    .quant_valid  (quant_valid[3]),
    .quant_ready  (quant_ready[3]),
    .bist_active  (test_active),
    .bist_ce      (test_ce),
    .bist_we      (test_we),
    .bist_addr    (test_addr),
    .bist_wdata   (test_wdata),
    .bist_cmp     (test_cmp),
    .bist_expect  (test_expect),
    .bist_fail    (part_fail[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );
  assign scan_out[39:32] = '0;

endmodule
