// ---------------------------------------------------------------------------
// rqp_bfp.sv
// BF16 to block floating point converter
// ---------------------------------------------------------------------------

module rqp_bfp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_start,
  input  logic        in_swap,
  input  logic [6:0]  in_blocks,
  input  logic        hold_input,

  output logic [1:0]  block_ready,
  output logic [7:0]  block_exponent [2],
  output logic [1:0]  block_first,
  output logic [1:0]  block_last,
  output logic [1:0]  block_swap,
  output logic [1:0]  block_special,
  input  logic        block_release,
  input  logic        block_release_sel,

  input  logic        x_read,
  input  logic        x_sel,
  input  logic [4:0]  x_index,
  output logic [11:0] x_data
);

  localparam int RAW_BEATS = 8;
  localparam int CAPACITY  = 2 * RAW_BEATS;

  // Infinity and NaN take the largest finite exponent.
  function automatic logic [7:0] treated_exponent(input logic [7:0] field);
    return (field == 8'hff) ? 8'hfe : field;
  endfunction

  function automatic logic [7:0] max_exponent(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // ---- Datapath clock -------------------------------------------------------

  logic accept;
  logic beat_valid;
  logic exponent_valid;
  logic convert_start;
  logic convert_active;
  logic gclk;

  assign accept = in_valid & in_ready;

  rqp_clock_gate u_gate (
    .clk     (clk),
    .enable  (~rst_n | accept | beat_valid | exponent_valid | convert_start | convert_active | x_read),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---- Input register -------------------------------------------------------

  logic [63:0] beat_data;
  logic        beat_start;
  logic        beat_swap;
  logic [6:0]  beat_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      beat_data   <= in_data;
      beat_start  <= in_start;
      beat_swap   <= in_swap;
      beat_blocks <= in_blocks;
    end
  end

  // ---- Buffer space and ready -----------------------------------------------

  logic [4:0] reserved;
  logic [4:0] reserved_next;
  logic       raw_release;

  assign reserved_next = reserved + {4'd0, accept} - (raw_release ? 5'd8 : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      in_ready <= 1'b0;
    end else begin
      reserved <= reserved_next;
      in_ready <= port_rst_n & ~hold_input & (reserved_next < 5'(CAPACITY));
    end
  end

  // ---- Raw block buffers ----------------------------------------------------

  logic [63:0] raw_beat [2][RAW_BEATS];
  logic        raw_write_sel;
  logic [2:0]  raw_write_beat;
  logic [6:0]  blocks_left;
  logic [6:0]  blocks_now;
  logic [1:0]  raw_first;
  logic [1:0]  raw_swap;
  logic [1:0]  raw_last;

  assign blocks_now = beat_start ? beat_blocks : blocks_left;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      raw_write_sel  <= 1'b0;
      raw_write_beat <= '0;
      blocks_left    <= '0;
    end else if (beat_valid) begin
      raw_write_beat <= raw_write_beat + 3'd1;
      if (raw_write_beat == 3'd7) begin
        raw_write_sel <= ~raw_write_sel;
      end
      if (raw_write_beat == 3'd0) begin
        blocks_left <= blocks_now - 7'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid) begin
      raw_beat[raw_write_sel][raw_write_beat] <= beat_data;
    end
    if (beat_valid && raw_write_beat == 3'd0) begin
      raw_first[raw_write_sel] <= beat_start;
      raw_swap[raw_write_sel]  <= beat_start & beat_swap;
      raw_last[raw_write_sel]  <= (blocks_now == 7'd1);
    end
  end

  // ---- Block exponent -------------------------------------------------------

  logic [7:0] beat_exponent;
  logic       beat_special;
  logic       exponent_sel;
  logic       exponent_first;
  logic       exponent_last;
  logic [7:0] raw_exponent [2];
  logic [1:0] raw_special;
  logic [1:0] raw_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= beat_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid) begin
      beat_exponent <= max_exponent(max_exponent(treated_exponent(beat_data[14:7]),
                                                  treated_exponent(beat_data[30:23])),
                                    max_exponent(treated_exponent(beat_data[46:39]),
                                                  treated_exponent(beat_data[62:55])));
      beat_special  <= (beat_data[14:7] == 8'hff) | (beat_data[30:23] == 8'hff) |
                       (beat_data[46:39] == 8'hff) | (beat_data[62:55] == 8'hff);
      exponent_sel   <= raw_write_sel;
      exponent_first <= (raw_write_beat == 3'd0);
      exponent_last  <= (raw_write_beat == 3'd7);
    end
    if (exponent_valid) begin
      if (exponent_first) begin
        raw_exponent[exponent_sel] <= beat_exponent;
        raw_special[exponent_sel]  <= beat_special;
      end else begin
        raw_exponent[exponent_sel] <= max_exponent(raw_exponent[exponent_sel], beat_exponent);
        raw_special[exponent_sel]  <= raw_special[exponent_sel] | beat_special;
      end
    end
  end

  // ---- Conversion control ---------------------------------------------------

  logic       raw_read_sel;
  logic [3:0] convert_count;
  logic       mantissa_write_sel;
  logic [1:0] mantissa_ready;
  logic       stage_valid;
  logic [2:0] stage_beat;
  logic       convert_done;

  assign convert_start = ~convert_active & raw_full[raw_read_sel] & ~mantissa_ready[mantissa_write_sel];
  assign raw_release   = convert_active & (convert_count == 4'd7);
  assign convert_done  = stage_valid & (stage_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_full           <= '0;
      raw_read_sel       <= 1'b0;
      convert_active     <= 1'b0;
      convert_count      <= '0;
      mantissa_write_sel <= 1'b0;
      mantissa_ready     <= '0;
    end else begin
      if (exponent_valid && exponent_last) begin
        raw_full[exponent_sel] <= 1'b1;
      end
      if (raw_release) begin
        raw_full[raw_read_sel] <= 1'b0;
        raw_read_sel           <= ~raw_read_sel;
      end

      if (convert_start) begin
        convert_active <= 1'b1;
        convert_count  <= '0;
      end else if (convert_active) begin
        convert_count <= convert_count + 4'd1;
        if (convert_done) begin
          convert_active <= 1'b0;
        end
      end

      if (convert_done) begin
        mantissa_ready[mantissa_write_sel] <= 1'b1;
        mantissa_write_sel                 <= ~mantissa_write_sel;
      end
      if (block_release) begin
        mantissa_ready[block_release_sel] <= 1'b0;
      end
    end
  end

  // ---- Conversion datapath --------------------------------------------------

  logic [7:0]  convert_exponent;
  logic [63:0] convert_beat;
  logic [3:0]  stage_sign;
  logic [7:0]  stage_significand [4];
  logic [3:0]  stage_shift [4];
  logic [11:0] mantissa [2][32];
  logic [10:0] magnitude [4];

  assign convert_beat = raw_beat[raw_read_sel][convert_count[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= convert_active & ~convert_count[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (convert_start) begin
      convert_exponent                   <= raw_exponent[raw_read_sel];
      block_exponent[mantissa_write_sel] <= raw_exponent[raw_read_sel];
      block_first[mantissa_write_sel]    <= raw_first[raw_read_sel];
      block_last[mantissa_write_sel]     <= raw_last[raw_read_sel];
      block_swap[mantissa_write_sel]     <= raw_swap[raw_read_sel];
      block_special[mantissa_write_sel]  <= raw_special[raw_read_sel];
    end

    // A difference of 11 or more shifts every bit out, so it saturates there.
    if (convert_active && !convert_count[3]) begin
      stage_beat <= convert_count[2:0];
      for (int channel = 0; channel < 4; channel++) begin
        logic [15:0] value;
        logic [7:0]  exponent;
        logic [7:0]  difference;
        value      = convert_beat[16*channel +: 16];
        exponent   = treated_exponent(value[14:7]);
        difference = convert_exponent - exponent;
        stage_sign[channel]        <= value[15];
        stage_significand[channel] <= (value[14:7] == 8'h00) ? 8'h00 :
                                      (value[14:7] == 8'hff) ? 8'hff : {1'b1, value[6:0]};
        stage_shift[channel]       <= (difference > 8'd11) ? 4'd11 : difference[3:0];
      end
    end

    if (stage_valid) begin
      for (int channel = 0; channel < 4; channel++) begin
        mantissa[mantissa_write_sel][4*stage_beat + channel] <=
          stage_sign[channel] ? -{1'b0, magnitude[channel]} : {1'b0, magnitude[channel]};
      end
    end

    if (x_read) begin
      x_data <= mantissa[x_sel][x_index];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      magnitude[channel] = {stage_significand[channel], 3'b000} >> stage_shift[channel];
    end
  end

  assign block_ready = mantissa_ready;

  // ---- Checks ---------------------------------------------------------------

  raw_buffer_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    beat_valid |-> !raw_full[raw_write_sel])
    else $error("beat written into a full raw block buffer");

endmodule
