// ---------------------------------------------------------------------------
// rqp_reset_sync.sv
// Active-low reset synchronizer into one clock domain
// ---------------------------------------------------------------------------

module rqp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  // Plain flops without reset, so the clock must run while reset is asserted.
  always_ff @(posedge clk) begin
    stage     <= rst_n_in;
    rst_n_out <= stage;
  end

endmodule
