// ---------------------------------------------------------------------------
// rqp_mac_lane.sv
// 12x8 multiply and 24-bit accumulate lane
// ---------------------------------------------------------------------------

module rqp_mac_lane (
  input  logic                                 clk,
  input  logic signed [rqp_pkg::MANT_WIDTH-1:0] mantissa,
  input  logic signed [rqp_pkg::COEF_WIDTH-1:0] weight,
  input  logic                                 product_load,
  input  logic                                 sum_valid,
  input  logic                                 sum_first,
  input  logic                                 sum_last,
  output logic        [rqp_pkg::ACC_WIDTH-1:0]  sum_hold
);

  import rqp_pkg::*;

  logic signed [PROD_WIDTH-1:0] product;
  logic signed [ACC_WIDTH-1:0]  accumulator;
  logic signed [ACC_WIDTH-1:0]  sum;

  assign sum = accumulator + ACC_WIDTH'(product);

  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= mantissa * weight;
    end

    // The first product loads the accumulator, and the last sum goes
    // straight to the hold register so the next pass can start at once.
    if (sum_valid && sum_first) begin
      accumulator <= ACC_WIDTH'(product);
    end else if (sum_valid && !sum_last) begin
      accumulator <= sum;
    end
    if (sum_valid && sum_last) begin
      sum_hold <= sum;
    end
  end

endmodule
