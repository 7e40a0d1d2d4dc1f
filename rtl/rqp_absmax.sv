// ---------------------------------------------------------------------------
// rqp_absmax.sv
// Running absolute maximum of a token
// ---------------------------------------------------------------------------

module rqp_absmax (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [14:0] value,
  input  logic        value_valid,
  input  logic        value_first,
  input  logic        value_last,
  input  logic        value_special,

  output logic [15:0] max_data,
  output logic        max_special,
  output logic        max_valid
);

  logic        gclk;
  logic [14:0] max_magnitude;
  logic [14:0] running_max;
  logic        running_special;
  logic [14:0] candidate;
  logic        candidate_special;

  rqp_clock_gate u_gate (
    .clk     (clk),
    .enable  (~rst_n | value_valid | max_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_comb begin
    if (value_first) begin
      candidate         = value;
      candidate_special = value_special;
    end else begin
      candidate         = (value > running_max) ? value : running_max;
      candidate_special = running_special | value_special;
    end
  end

  always_ff @(posedge gclk) begin
    if (value_valid) begin
      running_max     <= candidate;
      running_special <= candidate_special;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      max_valid     <= 1'b0;
      max_magnitude <= '0;
      max_special   <= 1'b0;
    end else begin
      max_valid <= value_valid & value_last;
      if (value_valid && value_last) begin
        max_magnitude <= candidate;
        max_special   <= candidate_special;
      end
    end
  end

  assign max_data = {1'b0, max_magnitude};

endmodule
