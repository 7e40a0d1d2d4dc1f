// ---------------------------------------------------------------------------
// rqp_normalize.sv
// Accumulator sums to BF16, one value a cycle
// ---------------------------------------------------------------------------

module rqp_normalize #(
  parameter int LANES = rqp_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [24*LANES-1:0] sum_hold,
  input  logic                hold_valid,
  input  logic [7:0]          pass_exponent,
  input  logic                pass_first,
  input  logic                pass_last,
  input  logic                pass_special,
  input  logic                pass_token_sel,

  output logic [15:0]         value,
  output logic                value_valid,
  output logic                value_first,
  output logic                value_last,
  output logic                value_special,
  output logic                value_token_sel
);

  localparam int INDEX_WIDTH = (LANES > 8) ? 4 : 3;

  // ---- Datapath clock -------------------------------------------------------

  logic                   running;
  logic [3:0]             stage_valid;
  logic                   gclk;

  rqp_clock_gate u_gate (
    .clk     (clk),
    .enable  (~rst_n | hold_valid | running | (|stage_valid) | value_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---- Pass context ---------------------------------------------------------

  logic [INDEX_WIDTH-1:0] index;
  logic [7:0]             exponent;
  logic                   first_pass;
  logic                   last_pass;
  logic                   special;
  logic                   token_sel;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      index   <= '0;
    end else if (hold_valid) begin
      running <= 1'b1;
      index   <= '0;
    end else if (running) begin
      index <= index + 1'b1;
      if (index == INDEX_WIDTH'(LANES - 1)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (hold_valid) begin
      exponent   <= pass_exponent;
      first_pass <= pass_first;
      last_pass  <= pass_last;
      special    <= pass_special;
      token_sel  <= pass_token_sel;
    end
  end

  // ---- Stage flags ----------------------------------------------------------

  logic [3:0] stage_first;
  logic [3:0] stage_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      value_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], running};
      value_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge gclk) begin
    stage_first <= {stage_first[2:0], first_pass & (index == '0)};
    stage_last  <= {stage_last[2:0], last_pass & (index == INDEX_WIDTH'(LANES - 1))};
  end

  // ---- Select and magnitude -------------------------------------------------

  logic [23:0] selected;
  logic [22:0] magnitude;
  logic        sign_1;

  always_ff @(posedge gclk) begin
    if (running) begin
      selected <= sum_hold[24*index +: 24];
    end
    if (stage_valid[0]) begin
      sign_1    <= selected[23];
      magnitude <= selected[23] ? 23'(-selected) : selected[22:0];
    end
  end

  // ---- Leading one ----------------------------------------------------------

  logic [4:0]  leading;
  logic [4:0]  leading_2;
  logic [22:0] magnitude_2;
  logic        sign_2;
  logic        zero_2;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[1]) begin
      leading_2   <= leading;
      magnitude_2 <= magnitude;
      sign_2      <= sign_1;
      zero_2      <= (magnitude == '0) | (exponent == '0);
    end
  end

  // ---- Align and exponent ---------------------------------------------------

  logic [21:0]       aligned;
  logic signed [9:0] biased;
  logic [6:0]        fraction_3;
  logic              guard_3;
  logic              sticky_3;
  logic [7:0]        exponent_3;
  logic              overflow_3;
  logic              overflow_carry_3;
  logic              underflow_3;
  logic              underflow_carry_3;
  logic              sign_3;
  logic              zero_3;

  assign aligned = 22'(magnitude_2 << (5'd22 - leading_2));
  assign biased  = 10'(leading_2) + 10'(exponent) - 10'sd17;

  // Both exponent outcomes of the rounding carry are prepared here, so the
  // last stage only selects between them.
  always_ff @(posedge gclk) begin
    if (stage_valid[2]) begin
      fraction_3        <= aligned[21:15];
      guard_3           <= aligned[14];
      sticky_3          <= |aligned[13:0];
      exponent_3        <= biased[7:0];
      overflow_3        <= (biased >= 10'sd255);
      overflow_carry_3  <= (biased >= 10'sd254);
      underflow_3       <= (biased <= 10'sd0);
      underflow_carry_3 <= (biased <= -10'sd1);
      sign_3            <= sign_2;
      zero_3            <= zero_2;
    end
  end

  // ---- Round and pack -------------------------------------------------------

  logic       round_up;
  logic [7:0] rounded;
  logic       carry;
  logic       overflow;
  logic       underflow;

  // The leading one sits above the fraction, so a carry out of the
  // fraction is a carry out of the significand.
  assign round_up  = guard_3 & (sticky_3 | fraction_3[0]);
  assign rounded   = {1'b0, fraction_3} + {7'd0, round_up};
  assign carry     = rounded[7];
  assign overflow  = carry ? overflow_carry_3 : overflow_3;
  assign underflow = carry ? underflow_carry_3 : underflow_3;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (stage_valid[3]) begin
      if (zero_3 || underflow) begin
        value <= 16'h0000;
      end else if (overflow) begin
        value <= {sign_3, 15'h7f7f};
      end else if (carry) begin
        value <= {sign_3, exponent_3 + 8'd1, 7'h00};
      end else begin
        value <= {sign_3, exponent_3, rounded[6:0]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      value_first     <= stage_first[3];
      value_last      <= stage_last[3];
      value_special   <= special;
      value_token_sel <= token_sel;
    end
  end

endmodule
