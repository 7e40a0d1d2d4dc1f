// ------------------------------------------------------------------
// rqp_array_model.sv  Array-side sink for the INT4 and scale streams
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_array_model (
  input  logic        clk,
  input  logic        clear,
  input  logic [31:0] seed,
  input  logic        out_stall,
  input  logic        scale_stall,
  input  logic [9:0]  out_gap_permille,
  input  logic [9:0]  scale_gap_permille,
  input  logic        scale_after_words,
  input  logic        out_valid,
  input  logic        out_last,
  input  logic        scale_valid,
  output logic        out_ready,
  output logic        scale_ready
);

  logic [31:0] state;
  logic [31:0] tokens_taken;
  logic [31:0] scales_taken;

  initial begin
    state        = 32'd0;
    tokens_taken = 32'd0;
    scales_taken = 32'd0;
    out_ready    = 1'b0;
    scale_ready  = 1'b0;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  // ----------------------------------------------------------------
  // Ready generation
  // ----------------------------------------------------------------
  // With scale_after_words set, a scale is taken only once every word of
  // its token has been taken, as an array that loads the scale last does.
  // The counts restart while the core is in reset, because the streams
  // carry no tokens from before it.
  always @(posedge clk) begin
    logic [31:0] tokens_next;
    logic [31:0] scales_next;
    logic        out_gap;
    logic        scale_gap;

    if (state == 32'd0)
      state <= seed | 32'd1;
    else
      state <= xorshift(state);

    tokens_next = clear ? 32'd0 : tokens_taken + ((out_valid && out_ready && out_last) ? 32'd1 : 32'd0);
    scales_next = clear ? 32'd0 : scales_taken + ((scale_valid && scale_ready) ? 32'd1 : 32'd0);
    out_gap     = (state % 32'd1000) < 32'(out_gap_permille);
    scale_gap   = ((state >> 12) % 32'd1000) < 32'(scale_gap_permille);

    tokens_taken <= tokens_next;
    scales_taken <= scales_next;
    out_ready    <= !out_stall && !out_gap;
    scale_ready  <= !scale_stall && !scale_gap && (!scale_after_words || tokens_next > scales_next);
  end

endmodule
