// ------------------------------------------------------------------
// rqp_stream_source.sv  Valid/ready beat source with gaps and pacing
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_stream_source (
  input  logic        clk,
  input  logic [31:0] seed,
  input  logic        restart,
  input  logic [31:0] restart_index,
  input  logic [31:0] limit,
  input  logic        freeze,
  input  logic [9:0]  gap_permille,
  input  logic [7:0]  pace,
  input  logic        ready,
  output logic [31:0] index,
  output logic        valid
);

  logic [31:0] state;
  logic [31:0] since_raise;

  initial begin
    state       = 32'd0;
    since_raise = 32'd0;
    index       = 32'd0;
    valid       = 1'b0;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  // ----------------------------------------------------------------
  // Beat sequencing
  // ----------------------------------------------------------------
  // A presented beat stays valid until it is taken. While frozen a taken
  // beat is not counted, so the same beat is offered again after a reset.
  always @(posedge clk) begin
    logic [31:0] next_index;
    logic        taken;
    logic        gap;
    logic        raise;

    if (state == 32'd0)
      state <= seed | 32'd1;
    else
      state <= xorshift(state);

    taken      = valid && ready && !freeze;
    next_index = restart ? restart_index : index + (taken ? 32'd1 : 32'd0);
    gap        = (state % 32'd1000) < 32'(gap_permille);
    raise      = (next_index < limit) && !gap && (since_raise >= 32'(pace));

    index <= next_index;

    if (valid && !taken && !restart) begin
      valid       <= 1'b1;
      since_raise <= since_raise + 32'd1;
    end else if (raise) begin
      valid       <= 1'b1;
      since_raise <= 32'd1;
    end else begin
      valid       <= 1'b0;
      since_raise <= since_raise + 32'd1;
    end
  end

endmodule
