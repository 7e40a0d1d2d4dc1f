// ---------------------------------------------------------------------------
// rqp_token_store.sv
// Rotated values of the current and previous token
// ---------------------------------------------------------------------------

module rqp_token_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  value,
  input  logic         value_valid,
  input  logic         value_first,
  input  logic         value_last,
  input  logic         value_token_sel,

  output logic [1:0]   token_complete,
  output logic [7:0]   token_last_addr [2],
  input  logic         read_enable,
  input  logic         read_sel,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data [2],
  input  logic         release_token,
  input  logic         release_sel,

  input  logic         test_active,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic         test_wdata,
  input  logic         test_cmp,
  input  logic         test_expect,
  input  logic         test_clear,
  output logic [1:0]   test_fail
);

  // ---- Datapath clock -------------------------------------------------------

  logic write_pending;
  logic gclk;

  rqp_clock_gate u_gate (
    .clk     (clk),
    .enable  (~rst_n | value_valid | write_pending),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---- Packing --------------------------------------------------------------

  logic [15:0]  pack [8];
  logic [2:0]   slot;
  logic [2:0]   slot_now;
  logic [7:0]   word_addr;
  logic [7:0]   write_addr;
  logic         write_sel;
  logic         write_last;
  logic [127:0] write_word;

  assign slot_now = value_first ? 3'd0 : slot;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot          <= '0;
      word_addr     <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= value_valid & (slot_now == 3'd7);
      if (value_valid) begin
        slot <= slot_now + 3'd1;
      end
      if (value_valid && value_first) begin
        word_addr <= '0;
      end else if (value_valid && slot_now == 3'd7) begin
        word_addr <= word_addr + 8'd1;
      end
    end
  end

  // Slot 0 of the next word may load in the same cycle as the write of the
  // packed word, which the macro has already sampled at that edge.
  always_ff @(posedge gclk) begin
    if (value_valid) begin
      pack[slot_now] <= value;
    end
    if (value_valid && slot_now == 3'd7) begin
      write_addr <= word_addr;
      write_sel  <= value_token_sel;
      write_last <= value_last;
    end
  end

  always_comb begin
    for (int slot_index = 0; slot_index < 8; slot_index++) begin
      write_word[16*slot_index +: 16] = pack[slot_index];
    end
  end

  // ---- Token status ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_complete <= '0;
    end else begin
      if (write_pending && write_last) begin
        token_complete[write_sel] <= 1'b1;
      end
      if (release_token) begin
        token_complete[release_sel] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (write_pending && write_last) begin
      token_last_addr[write_sel] <= write_addr;
    end
  end

  // ---- Memories -------------------------------------------------------------

  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [7:0] ram_addr [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_pending && write_sel == bank[0]) begin
        ram_ce[bank]   = 1'b1;
        ram_we[bank]   = 1'b1;
        ram_addr[bank] = write_addr;
      end else begin
        ram_ce[bank]   = read_enable & (read_sel == bank[0]);
        ram_we[bank]   = 1'b0;
        ram_addr[bank] = read_addr;
      end
    end
  end

  token_write_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_pending |-> !token_complete[write_sel])
    else $error("token buffer written before its quantization finished");

  rqp_sram_256x128 u_tok0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr[0]),
    .wdata       (write_word),
    .rdata       (read_data[0]),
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

  rqp_sram_256x128 u_tok1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr[1]),
    .wdata       (write_word),
    .rdata       (read_data[1]),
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

endmodule
