// ------------------------------------------------------------------
// rqp_macro_quiet_checker.sv  SRAM enable low in reset and idle
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_macro_quiet_checker #(
  parameter int RESET_GRACE = 8
) (
  input  logic clk,
  input  logic ce,
  input  logic core_reset_n,
  input  logic block_idle
);

  localparam int REPORT_LIMIT = 4;

  int reset_edges;
  int faults;

  initial begin
    reset_edges = 0;
    faults      = 0;
  end

  // The reset reaches the macro's requesters through the synchronizer and
  // the reset pipeline, so the enable is judged from the eighth edge on.
  always @(posedge clk) begin
    if (core_reset_n === 1'b0) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    if (reset_edges >= RESET_GRACE && ce !== 1'b0) begin
      faults++;
      if (faults <= REPORT_LIMIT) begin
        $error("macro enabled at %.3f ns during a core reset", $realtime);
      end
    end

    if (block_idle === 1'b1 && ce !== 1'b0) begin
      faults++;
      if (faults <= REPORT_LIMIT) begin
        $error("macro enabled at %.3f ns while the block is idle", $realtime);
      end
    end
  end

endmodule
