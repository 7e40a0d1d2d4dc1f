// ---------------------------------------------------------------------------
// rqp_coef_store.sv
// Active and loading coefficient sets with weight feed
// ---------------------------------------------------------------------------

module rqp_coef_store #(
  parameter int LANES = rqp_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,

  input  logic [127:0]       coef_data,
  input  logic [7:0]         coef_addr,
  input  logic               coef_valid,
  output logic               coef_ready,
  input  logic               discard,

  input  logic               read_enable,
  input  logic [7:0]         read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               read_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               swap,
  output logic               set_pending,
  output logic [8*LANES-1:0] weight,

  input  logic               test_active,
  input  logic               test_ce,
  input  logic               test_we,
  input  logic [7:0]         test_addr,
  input  logic               test_wdata,
  input  logic               test_cmp,
  input  logic               test_expect,
  input  logic               test_clear,
  output logic [1:0]         test_fail
);

  localparam int SET_WORDS = 256;

  // ---- Datapath clock -------------------------------------------------------

  logic       accept;
  logic       write_valid;
  logic [1:0] read_valid;
  logic       weight_load;
  logic       gclk;

  assign accept = coef_valid & coef_ready;

  rqp_clock_gate u_gate (
    .clk     (clk),
    .enable  (~rst_n | accept | write_valid | read_enable | (|read_valid) | weight_load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---- Load side ------------------------------------------------------------

  logic [127:0] write_data;
  logic [7:0]   write_addr;
  logic         write_last;
  logic [8:0]   load_count;
  logic [8:0]   load_count_next;
  logic         active_sel;

  always_comb begin
    if (discard || swap) begin
      load_count_next = '0;
    end else begin
      load_count_next = load_count + {8'd0, accept};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      load_count  <= '0;
      coef_ready  <= 1'b0;
      set_pending <= 1'b0;
      active_sel  <= 1'b0;
    end else begin
      write_valid <= accept;
      load_count  <= load_count_next;
      coef_ready  <= port_rst_n & ~discard & (load_count_next < 9'(SET_WORDS));
      if (discard) begin
        set_pending <= 1'b0;
        active_sel  <= 1'b0;
      end else if (swap) begin
        set_pending <= 1'b0;
        active_sel  <= ~active_sel;
      end else if (write_valid && write_last) begin
        set_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      write_data <= coef_data;
      write_addr <= coef_addr;
      write_last <= (load_count == 9'(SET_WORDS - 1));
    end
  end

  // ---- Memories -------------------------------------------------------------

  logic [127:0] ram_rdata [2];
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (active_sel == bank[0]) begin
        ram_ce[bank]   = read_enable;
        ram_we[bank]   = 1'b0;
        ram_addr[bank] = read_addr;
      end else begin
        ram_ce[bank]   = write_valid;
        ram_we[bank]   = 1'b1;
        ram_addr[bank] = write_addr;
      end
    end
  end

  rqp_sram_256x128 u_coef0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr[0]),
    .wdata       (write_data),
    .rdata       (ram_rdata[0]),
    .scan_en     (scan_en),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .test_cmp    (test_cmp),
    .test_expect (test_expect),
    .test_clear  (test_clear),
    .test_fail   (test_fail[0])
  );

  rqp_sram_256x128 u_coef1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr[1]),
    .wdata       (write_data),
    .rdata       (ram_rdata[1]),
    .scan_en     (scan_en),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .test_cmp    (test_cmp),
    .test_expect (test_expect),
    .test_clear  (test_clear),
    .test_fail   (test_fail[1])
  );

  // ---- Weight feed ----------------------------------------------------------

  logic [127:0]       read_word [2];
  logic               read_sel;
  logic               weight_sel;
  logic [8*LANES-1:0] weight_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= '0;
      weight_load <= 1'b0;
    end else begin
      read_valid[0] <= read_enable & ~active_sel;
      read_valid[1] <= read_enable & active_sel;
      weight_load   <= |read_valid;
    end
  end

  // Each bank's read data lands in its own register beside the macro, with
  // no logic in front, and the bank select is applied one stage later.
  always_ff @(posedge gclk) begin
    if (read_enable) begin
      read_sel <= active_sel;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (read_valid[bank]) begin
        read_word[bank] <= ram_rdata[bank];
      end
    end
    if (|read_valid) begin
      weight_sel <= read_sel;
    end
    if (weight_load) begin
      weight <= weight_word;
    end
  end

  // At eight lanes a pass takes half of the word.
  generate
    if (LANES == 16) begin : g_full_word
      assign weight_word = read_word[weight_sel];
    end else begin : g_half_word
      logic read_half_d1;
      logic read_half_d2;

      always_ff @(posedge gclk) begin
        if (read_enable) begin
          read_half_d1 <= read_half;
        end
        if (|read_valid) begin
          read_half_d2 <= read_half_d1;
        end
      end

      assign weight_word = read_half_d2 ? read_word[weight_sel][127:64] : read_word[weight_sel][63:0];
    end
  endgenerate

  // ---- Checks ---------------------------------------------------------------

  swap_complete_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    swap |-> set_pending && !write_valid)
    else $error("set swap before the loading set is complete");

endmodule
