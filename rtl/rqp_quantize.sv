// ---------------------------------------------------------------------------
// rqp_quantize.sv
// Per-token INT4 quantizer with output queue
// ---------------------------------------------------------------------------

module rqp_quantize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  recip_scale,
  input  logic [15:0]  recip_sig,
  input  logic         recip_valid,

  input  logic [1:0]   token_complete,
  input  logic [7:0]   token_last_addr [2],
  output logic         read_enable,
  output logic         read_sel,
  output logic [7:0]   read_addr,
  input  logic [127:0] read_data [2],
  output logic         release_token,
  output logic         release_sel,

  output logic [31:0]  quant_data,
  output logic         quant_valid,
  input  logic         quant_ready
);

  localparam int QUEUE_DEPTH = 5;
  localparam int CAPACITY    = QUEUE_DEPTH + 1;

  // ---- Datapath clock -------------------------------------------------------

  logic       running;
  logic       fetch_valid;
  logic       word_valid;
  logic       product_valid;
  logic       shift_valid;
  logic [2:0] queue_count;
  logic       start;
  logic       take;
  logic       gclk;

  assign take = quant_valid & quant_ready;

  rqp_clock_gate u_gate (
    .clk     (clk),
    .enable  (~rst_n | recip_valid | start | running | fetch_valid | word_valid | product_valid |
              shift_valid | (queue_count != '0) | take),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---- Reciprocal entries ---------------------------------------------------

  logic [15:0] entry_scale [2];
  logic [15:0] entry_sig [2];
  logic [1:0]  entry_valid;
  logic        entry_write_sel;

  always_ff @(posedge gclk) begin
    if (recip_valid) begin
      entry_scale[entry_write_sel] <= recip_scale;
      entry_sig[entry_write_sel]   <= recip_sig;
    end
  end

  // ---- Read sequence --------------------------------------------------------

  logic [2:0] occupancy;
  logic       token_sel;

  assign start         = ~running & token_complete[token_sel] & entry_valid[token_sel];
  assign read_enable   = running & (occupancy < 3'(CAPACITY));
  assign read_sel      = token_sel;
  assign release_token = read_enable & (read_addr == token_last_addr[token_sel]);
  assign release_sel   = token_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_write_sel <= 1'b0;
      token_sel       <= 1'b0;
      running         <= 1'b0;
      occupancy       <= '0;
    end else begin
      if (recip_valid) begin
        entry_valid[entry_write_sel] <= 1'b1;
        entry_write_sel              <= ~entry_write_sel;
      end
      if (release_token) begin
        entry_valid[token_sel] <= 1'b0;
        token_sel              <= ~token_sel;
        running                <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      occupancy <= occupancy + {2'd0, read_enable} - {2'd0, take};
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      read_addr <= '0;
    end else if (read_enable) begin
      read_addr <= read_addr + 8'd1;
    end
  end

  // ---- Read data ------------------------------------------------------------

  logic         fetch_sel;
  logic [127:0] word;
  logic [15:0]  scale;
  logic [15:0]  reciprocal;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      word_valid    <= 1'b0;
      product_valid <= 1'b0;
      shift_valid   <= 1'b0;
    end else begin
      fetch_valid   <= read_enable;
      word_valid    <= fetch_valid;
      product_valid <= word_valid;
      shift_valid   <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_enable) begin
      fetch_sel <= token_sel;
    end
    // The token's scale travels with its words, so an entry can take the
    // next reciprocal while the last words are still in flight.
    if (fetch_valid) begin
      word       <= read_data[fetch_sel];
      scale      <= entry_scale[fetch_sel];
      reciprocal <= entry_sig[fetch_sel];
    end
  end

  // ---- Multiply -------------------------------------------------------------

  logic              scale_adjust;
  logic [23:0]       product [8];
  logic signed [9:0] shift [8];
  logic [7:0]        product_sign;
  logic [7:0]        product_zero;

  assign scale_adjust = (scale[6:0] == 7'd0);

  always_ff @(posedge gclk) begin
    if (word_valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [15:0] value;
        value               = word[16*lane +: 16];
        product[lane]      <= {1'b1, value[6:0]} * reciprocal;
        shift[lane]        <= 10'sd23 + 10'(scale[14:7]) - 10'(scale_adjust) - 10'(value[14:7]);
        product_sign[lane] <= value[15];
        product_zero[lane] <= (value[14:7] == 8'd0) | (scale == 16'd0);
      end
    end
  end

  // ---- Shift and round bits -------------------------------------------------

  logic [7:0] above_range;
  logic [2:0] low [8];
  logic [7:0] round_bit;
  logic [7:0] sticky;
  logic [7:0] value_sign;

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [47:0] shifted;
        shifted = {product[lane], 24'd0} >> shift[lane][4:0];
        value_sign[lane] <= product_sign[lane];
        if (product_zero[lane] || shift[lane] >= 10'sd25) begin
          above_range[lane]     <= 1'b0;
          low[lane]       <= '0;
          round_bit[lane] <= 1'b0;
          sticky[lane]    <= 1'b0;
        end else if (shift[lane] <= 10'sd0) begin
          above_range[lane]     <= 1'b1;
          low[lane]       <= '0;
          round_bit[lane] <= 1'b0;
          sticky[lane]    <= 1'b0;
        end else begin
          above_range[lane]     <= |shifted[47:27];
          low[lane]       <= shifted[26:24];
          round_bit[lane] <= shifted[23];
          sticky[lane]    <= |shifted[22:0];
        end
      end
    end
  end

  // ---- Clamp ----------------------------------------------------------------

  logic [31:0] clamped;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] magnitude;
      logic [2:0] limited;
      magnitude = {1'b0, low[lane]} + {3'd0, round_bit[lane] & (sticky[lane] | low[lane][0])};
      limited   = (above_range[lane] || magnitude[3]) ? 3'd7 : magnitude[2:0];
      clamped[4*lane +: 4] = value_sign[lane] ? -{1'b0, limited} : {1'b0, limited};
    end
  end

  // ---- Output queue ---------------------------------------------------------

  logic [31:0] queue [QUEUE_DEPTH];
  logic [31:0] queue_word;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        output_free;
  logic        pop;
  logic        push;

  // Reads are issued only while the queue, the output register and the
  // words in flight together stay within CAPACITY, so a word is never lost
  // when quant_ready falls.
  always_comb begin
    queue_word = queue[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (queue_head == 3'(entry)) begin
        queue_word = queue[entry];
      end
    end
  end

  assign output_free = ~quant_valid | take;
  assign pop         = output_free & (queue_count != '0);
  assign push        = shift_valid & ~(output_free & (queue_count == '0));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      quant_valid <= 1'b0;
      quant_data  <= '0;
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      if (output_free) begin
        if (pop) begin
          quant_data  <= queue_word;
          quant_valid <= 1'b1;
        end else if (shift_valid) begin
          quant_data  <= clamped;
          quant_valid <= 1'b1;
        end else begin
          quant_valid <= 1'b0;
        end
      end
      if (pop) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (push) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      queue[queue_tail] <= clamped;
    end
  end

  // ---- Checks ---------------------------------------------------------------

  recip_entry_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    recip_valid |-> !entry_valid[entry_write_sel])
    else $error("reciprocal arrived for a token whose entry is still in use");

  queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_count <= 3'(QUEUE_DEPTH))
    else $error("output queue overflow");

endmodule
