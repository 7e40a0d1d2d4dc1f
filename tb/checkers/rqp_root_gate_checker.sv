// ------------------------------------------------------------------
// rqp_root_gate_checker.sv  Top root clock gates off without work
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_root_gate_checker (
  input  logic clk,
  input  logic enable,
  input  logic block_idle,
  input  logic act_idle,
  input  logic coef_idle,
  input  logic scale_idle,
  input  logic rob_idle
);

  localparam int REPORT_LIMIT = 4;

  // Root gates found by name, which the RTL and a flattened netlist share
  string path;
  string branch;
  int    faults;

  function automatic bit path_has(input string name);
    for (int index = 0; index + name.len() <= path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path   = $sformatf("%m");
    branch = "";
    faults = 0;
    if (path_has("u_root_act")) begin
      branch = "act";
    end else if (path_has("u_root_coef")) begin
      branch = "coef";
    end else if (path_has("u_root_scale")) begin
      branch = "scale";
    end else if (path_has("u_root_rob")) begin
      branch = "rob";
    end
  end

  logic branch_idle;

  always_comb begin
    case (branch)
      "act":   branch_idle = act_idle;
      "coef":  branch_idle = coef_idle;
      "scale": branch_idle = scale_idle;
      "rob":   branch_idle = rob_idle;
      default: branch_idle = 1'b0;
    endcase
  end

  // The cell latches its enable while the clock is low, so the enable and
  // the idle flags are both judged at the falling edge.
  always @(negedge clk) begin
    if (branch != "" && enable !== 1'b0
        && (block_idle === 1'b1 || branch_idle === 1'b1)) begin
      faults++;
      if (faults <= REPORT_LIMIT) begin
        $error("root gate of the %s branch enabled at %.3f ns without work", branch, $realtime);
      end
    end
  end

endmodule
