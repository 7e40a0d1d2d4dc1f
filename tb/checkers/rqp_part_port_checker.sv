// ------------------------------------------------------------------
// rqp_part_port_checker.sv  Partition ports idle in reset and test
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rqp_part_port_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_active,
  input  logic in_ready,
  input  logic coef_ready,
  input  logic quant_valid,
  input  logic max_valid
);

  localparam int REPORT_LIMIT = 4;

  logic reset_last;
  logic reset_before;
  logic test_last;
  logic test_before;
  bit   reset_seen;
  int   faults;

  initial begin
    reset_last   = 1'b1;
    reset_before = 1'b1;
    test_last    = 1'b0;
    test_before  = 1'b0;
    reset_seen   = 1'b0;
    faults       = 0;
  end

  function automatic void fault(input string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $error("%s at %.3f ns", message, $realtime);
    end
  endfunction

  // Both readies take the port reset directly and fall in the first cycle
  // of a reset, the valids one cycle later with the partition's own reset.
  // The test input is judged only after the first reset, because a netlist
  // run may start with any state in the top's memory-test flops.
  always @(posedge clk) begin
    if (reset_last === 1'b0 && (in_ready !== 1'b0 || coef_ready !== 1'b0)) begin
      fault("partition ready during its reset");
    end
    if (reset_last === 1'b0 && reset_before === 1'b0 && (quant_valid !== 1'b0 || max_valid !== 1'b0)) begin
      fault("partition output valid during its reset");
    end
    if (reset_seen && test_last === 1'b1 && test_before === 1'b1
        && (in_ready !== 1'b0 || coef_ready !== 1'b0)) begin
      fault("partition ready during a memory test");
    end

    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    reset_before = reset_last;
    reset_last   = rst_n;
    test_before  = test_last;
    test_last    = bist_active;
  end

endmodule
