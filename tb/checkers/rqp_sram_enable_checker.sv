// ------------------------------------------------------------------
// rqp_sram_enable_checker.sv  SRAM enable only with a request
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_sram_enable_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic ce,
  input  logic test_active,
  input  logic test_ce,
  input  logic macro_ce
);

  localparam int REPORT_LIMIT = 4;

  logic        request;
  bit          reset_seen;
  longint      enabled_cycles;
  longint      unrequested_cycles;

  assign request = test_active ? test_ce : ce;

  // An unknown enable counts as enabled, and an unknown request as none.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && macro_ce !== 1'b0) begin
      enabled_cycles <= enabled_cycles + 1;
      if (request !== 1'b1) begin
        unrequested_cycles <= unrequested_cycles + 1;
        if (unrequested_cycles < REPORT_LIMIT) begin
          $error("%m: macro enabled at %0t ns without a request", $realtime);
        end
      end
    end
  end

  final begin
    $display("SRAM_ENABLE %m enabled %0d unrequested %0d", enabled_cycles, unrequested_cycles);
  end

endmodule
