// ------------------------------------------------------------------
// rqp_rob_macro_checker.sv  Reorder-buffer SRAM enabled only when clocked
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_rob_macro_checker (
  input  logic clk,
  input  logic core_clk,
  input  logic ce,
  input  logic armed
);

  localparam int REPORT_LIMIT = 4;

  string path;
  bit    in_rob;
  bit    enabled;
  bit    pulsed;
  int    faults;

  initial begin
    path    = $sformatf("%m");
    in_rob  = 1'b0;
    enabled = 1'b0;
    pulsed  = 1'b0;
    faults  = 0;
    for (int index = 0; index + 6 <= path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_rob0" || path.substr(index, index + 5) == "u_rob1") begin
        in_rob = 1'b1;
      end
    end
  end

  // The macro clock comes from u_root_rob, so a core edge without a macro
  // edge is a cycle in which that root's enable was low.
  always @(posedge clk) begin
    pulsed = 1'b1;
  end

  // The enable is sampled half a cycle ahead of the edge that takes it
  always @(negedge core_clk) begin
    if (in_rob && armed === 1'b1 && enabled && !pulsed) begin
      faults++;
      if (faults <= REPORT_LIMIT) begin
        $error("reorder-buffer macro enabled at %.3f ns with its root gate closed", $realtime);
      end
    end
    enabled = ce !== 1'b0;
    pulsed  = 1'b0;
  end

endmodule
